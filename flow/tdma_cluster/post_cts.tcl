# Clock trunk to the partitions, spine tree delay, and repair after the tree
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# Partition clock pins by height
# Every copy has its clk pin at the same point of its spine-side edge, so
# the two partitions of a row share one height.
set rows [dict create]
foreach name $::partition_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict lappend rows $y $inst
}
if {[dict size $rows] != 2} {
  utl::error FLW 141 "clock trunk: partition clock pins at [dict size $rows] heights, not 2"
}
set lower [tcl::mathfunc::min {*}[dict keys $rows]]
set upper [tcl::mathfunc::max {*}[dict keys $rows]]
set branch_y [expr {($lower + $upper) / 2}]

proc trunk_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  return $net
}

# Trunk
# An H up the spine channel: root at the port, one repeater, the branch
# point midway between the two rows of pins, and a tap in the channel level
# with each row, which feeds the pins left and right of it. Both taps are
# the same distance from the branch point.
set ::trunk_cells {}
set port_net [[$block findBTerm clk] getNet]
set bottom [expr {[[$block getCoreArea] yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
# A trial of "Cluster closure" (run fC) leaves out the repeater
# (CLOCK_TRUNK_REPEATER = 0) and gives the root, branch point and taps other
# cells (CLOCK_TRUNK_CELLS: root, repeater, branch, tap).
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
lassign [setting CLOCK_TRUNK_CELLS {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}] \
  root_cell repeater_cell branch_cell tap_cell
if {![info exists ::env(CLOCK_TRUNK_SEGMENT_UM)] || $::env(CLOCK_TRUNK_SEGMENT_UM) eq ""} {
  set net [trunk_buffer clk_trunk_root $root_cell $centre $bottom $port_net]
  if {[setting CLOCK_TRUNK_REPEATER 1]} {
    set net [trunk_buffer clk_trunk_repeater $repeater_cell $centre [expr {($bottom + $branch_y) / 2}] $net]
  }
  set branch [trunk_buffer clk_trunk_branch $branch_cell $centre $branch_y $net]
  foreach {row y} [list lower $lower upper $upper] {
    set tap [trunk_buffer clk_trunk_tap_$row $tap_cell $centre $y $branch]
    foreach inst [dict get $rows $y] {
      [$inst findITerm clk] connect $tap
    }
  }
} else {
  # Trial of "Cluster closure", run rO: repeaters at most
  # CLOCK_TRUNK_SEGMENT_UM apart, on the way up and on each arm from the
  # branch point to its tap, so that less of the trunk's delay is wire, whose
  # delay is the same at every corner in sign-off's extraction. The trunk
  # got slower, the spine's registers had to wait for it, and the partitions'
  # gap against the spine grew from 9 to 14 ps between the slow and the fast
  # corner.
  proc trunk_segments {from to} {
    set step [expr {round($::env(CLOCK_TRUNK_SEGMENT_UM) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {max(1, int(ceil(abs(double($to - $from)) / $step)))}
  }
  set net [trunk_buffer clk_trunk_root BUFx16f_ASAP7_75t_L $centre $bottom $port_net]
  set segments [trunk_segments $bottom $branch_y]
  for {set index 1} {$index < $segments} {incr index} {
    set y [expr {$bottom + ($branch_y - $bottom) * $index / $segments}]
    set net [trunk_buffer clk_trunk_repeater_$index BUFx16f_ASAP7_75t_L $centre $y $net]
  }
  set branch [trunk_buffer clk_trunk_branch BUFx16f_ASAP7_75t_L $centre $branch_y $net]
  foreach {row y} [list lower $lower upper $upper] {
    set arm $branch
    set segments [trunk_segments $branch_y $y]
    for {set index 1} {$index < $segments} {incr index} {
      set arm [trunk_buffer clk_trunk_arm_${row}_$index BUFx16f_ASAP7_75t_L $centre \
        [expr {$branch_y + ($y - $branch_y) * $index / $segments}] $arm]
    }
    set tap [trunk_buffer clk_trunk_tap_$row BUFx12_ASAP7_75t_L $centre $y $arm]
    foreach inst [dict get $rows $y] {
      [$inst findITerm clk] connect $tap
    }
  }
}
set ::root_net $port_net
set ::common_location [list [expr {double($centre) / $units}] [expr {double($bottom) / $units}]]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latencies at the slow corner
# A partition's registers stand its own insertion behind its clk pin, so
# the spine's registers must arrive that much after the partition pins.
set scene [lindex $::env(CORNERS) 0]
proc rise_latency {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 142 "clock trunk: no clk arrival at [get_full_name $pin]"
}

# The upper output banks are clocked from the trunk below, so they stay out
# of the spine's sample.
set ::spine_sample {}
if {[info exists ::far_sinks]} {
  set ::far_set [dict create]
  foreach name $::far_sinks { dict set ::far_set $name 1 }
}
set ::bank_pins [dict create]
set index 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {[regexp {g_part\\?\[([23])\\?\]\.out_register} [get_full_name $cell] -> part]
      && [lsearch -exact $::env(CLOCK_TRUNK_BANKS) out$part] >= 0} {
    dict lappend ::bank_pins out$part $pin
    continue
  }
  if {[info exists ::far_set] && [dict exists $::far_set [string map {\\ ""} [get_full_name $cell]]]} {
    dict lappend ::bank_pins far $pin
    continue
  }
  if {[incr index] % 8 == 0} {
    lappend ::spine_sample $pin
  }
}
proc spine_mean {scene} {
  set spine 0.0
  foreach pin $::spine_sample {
    set spine [expr {$spine + [rise_latency $pin $scene]}]
  }
  expr {$spine / [llength $::spine_sample]}
}
proc mismatch {scene} {
  set pins 0.0
  foreach name $::partition_clocks {
    set pins [expr {$pins + [rise_latency [get_pins $name/clk] $scene]}]
  }
  set pins [expr {$pins / [llength $::partition_clocks]}]
  set spine 0.0
  foreach pin $::spine_sample {
    set spine [expr {$spine + [rise_latency $pin $scene]}]
  }
  set spine [expr {$spine / [llength $::spine_sample]}]
  utl::info FLW 143 [format "clock trunk: partition pins %.1f ps, partition registers %.1f ps, spine registers %.1f ps" \
    $pins [expr {$pins + $::env(PARTITION_INSERTION_PS)}] $spine]
  return [expr {$pins + $::env(PARTITION_INSERTION_PS) - $spine + $::env(CLOCK_ROUTED_SHIFT_PS)}]
}

# Delay ahead of the early side
# The gap is taken as it will be after routing: the placement estimate is
# CLOCK_ROUTED_SHIFT_PS short of the extracted gap. Buffers go one at a time
# between the clk port and the root of whichever side is early, spine tree or
# trunk. Each step tries every delay cell and keeps the one that leaves the
# smallest gap: a BUFx4 alone moved the balance by about 62 ps, since it
# also unloads the trunk's root, and the stronger cells give finer steps.
proc remove_delay_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}
proc insert_delay_buffer {cell loads location side} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name clk_${side}_delay -net_name clk_${side}_delay]
  set name [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]
  estimate_parasitics -placement
  return $name
}

proc balance_trunk {scene} {
  set block [ord::get_db_block]
  set gap [mismatch $scene]
  set side [expr {$gap > 0 ? "spine" : "trunk"}]
  set loads {}
  foreach iterm [$::root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set is_trunk [string match clk_trunk_* [[$iterm getInst] getName]]
    if {$is_trunk == ($side eq "trunk")} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set location $::common_location
  set delay_cells $::env([expr {$side eq "spine" ? "CLOCK_SPINE_DELAY_CELLS" : "CLOCK_DELAY_CELLS"}])
  set count 0
  while {$count < 20 && ($side eq "spine") == ($gap > 0)} {
    set best_cell ""
    set best_gap $gap
    foreach cell $delay_cells {
      set name [insert_delay_buffer $cell $loads $location $side]
      set trial [mismatch $scene]
      utl::info FLW 145 [format "clock trunk: %s ahead of the %s leaves %.1f ps" $cell $side $trial]
      remove_delay_buffer $name
      if {abs($trial) < abs($best_gap)} {
        set best_cell $cell
        set best_gap $trial
      }
    }
    if {$best_cell eq ""} break
    set name [insert_delay_buffer $best_cell $loads $location $side]
    set gap [mismatch $scene]
    lappend ::trunk_cells $name
    set loads [get_pins $name/A]
    incr count
  }
  utl::info FLW 144 [format "clock trunk: %d delay buffers ahead of the %s, %.1f ps left between them" $count $side $gap]
}

# Upper output banks from the trunk
# The banks in the pair channel stand beside the trunk's branch point. Fed
# by the tree builder, bank gates that far up the channel hung deep in the
# tree, their registers came 110 to 200 ps after the spine's mean, and hold
# repair took 6,500 buffers. Each gate is fed from the branch point instead,
# through delay cells chosen one at a time as ahead of the trunk, until its
# registers' mean is nearest the spine's, with the same routed shift as the
# partitions.
proc bank_gap {bank scene} {
  set sum 0.0
  set count 0
  foreach pin [dict get $::bank_pins $bank] {
    if {[incr count] % 4} continue
    set sum [expr {$sum + [rise_latency $pin $scene]}]
  }
  expr {$sum / ($count / 4) - [spine_mean $scene] + [setting CLOCK_BANK_SHIFT_PS $::env(CLOCK_ROUTED_SHIFT_PS)]}
}
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} { return }
    set input [[$driver findITerm A] getNet]
    utl::info FLW 149 "return banks: [$driver getName] left without a load, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
set gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_router\.g_part\\?\[([23])\\?\]\.u_out_gate\.} [$inst getName] -> part]} {
    dict set gates out$part $inst
  }
}
set branch_net [[[$block findInst clk_trunk_branch] findITerm Y] getNet]
set ::bank_heads [dict create]
set ::bank_locations [dict create]
# Outline A feeds the upper banks so (CLOCK_TRUNK_BANKS); in outline B they
# stand in the strip among the spine's other registers, and the tree
# builder clocks them.
set ::banks $::env(CLOCK_TRUNK_BANKS)
if {[info exists ::far_sinks]} {
  # The far sinks' buffer is fed from the branch point like a bank's gate
  dict set gates far [$block findInst clk_far_root]
  lappend ::banks far
}
foreach bank $::banks {
  if {![dict exists $gates $bank] || ![dict exists $::bank_pins $bank]} {
    utl::error FLW 146 "return banks: no clock gate or registers for $bank"
  }
  set gate_inst [dict get $gates $bank]
  set gate_pin [$gate_inst findITerm [expr {$bank eq "far" ? "A" : "CLK"}]]
  set old_net [$gate_pin getNet]
  $gate_pin disconnect
  $gate_pin connect $branch_net
  remove_unloaded_buffers $old_net
  lassign [$gate_pin getAvgXY] found gx gy
  dict set ::bank_locations $bank [list [expr {double($gx) / $units}] [expr {double($gy) / $units}]]
  set loads [get_pins [$gate_inst getName]/[expr {$bank eq "far" ? "A" : "CLK"}]]
  if {[llength $loads] != 1} {
    utl::error FLW 148 "return banks: no clock pin found for [$gate_inst getName]"
  }
  dict set ::bank_heads $bank $loads
}
estimate_parasitics -placement

# New delay cells go at the branch end of a bank's chain.
proc balance_bank {bank scene} {
  set loads [dict get $::bank_heads $bank]
  set location [dict get $::bank_locations $bank]
  set gap [bank_gap $bank $scene]
  set count 0
  while {$count < 20 && $gap < 0} {
    set best_cell ""
    set best_gap $gap
    foreach cell $::env(CLOCK_DELAY_CELLS) {
      set name [insert_delay_buffer $cell $loads $location $bank]
      set trial [bank_gap $bank $scene]
      remove_delay_buffer $name
      if {abs($trial) < abs($best_gap)} {
        set best_cell $cell
        set best_gap $trial
      }
    }
    if {$best_cell eq ""} break
    set name [insert_delay_buffer $best_cell $loads $location $bank]
    set gap [bank_gap $bank $scene]
    lappend ::trunk_cells $name
    set loads [get_pins $name/A]
    incr count
  }
  dict set ::bank_heads $bank $loads
  utl::info FLW 147 [format "return banks: %s from the trunk's branch through %d more delay cells, %.1f ps from the spine's mean" \
    $bank $count $gap]
}

# The banks' first cells load the branch, which slowed the trunk by 28 ps
# after its balance in the first route on the new partition, so the trunk is
# balanced again once they hang on it, and the banks after that.
foreach round {1 2} {
  balance_trunk $scene
  foreach bank $::banks {
    balance_bank $bank $scene
  }
}

# Fine trim, a trial of "Cluster closure" (runs rN and rO)
# A delay cell moves the balance in steps of several ps: route rM's estimate
# ended 4.2 ps past its aim. The trunk's root, repeaters and branch point and
# the delay cells ahead of the early side are resized one at a time, each to
# every size of its own list, and the one resize that brings the gap nearest
# zero is kept, until none brings it 0.1 ps nearer. The taps stay as built,
# so that the four pins keep their balance. On rN it took the estimate from
# -4.2 to 0.0 ps, and routing moved the result by more than that.
proc trim_trunk {scene} {
  set block [ord::get_db_block]
  set gap [mismatch $scene]
  set start $gap
  set resizes 0
  while {$resizes < 12 && abs($gap) > 0.5} {
    set best_name ""
    set best_gap $gap
    foreach name $::trunk_cells {
      if {[regexp {^clk_trunk_(root|repeater(_\d+)?|branch)$} $name]} {
        set sizes $::env(CLOCK_TRUNK_TRIM_CELLS)
      } elseif {[string match clk_trunk_delay* $name]} {
        set sizes $::env(CLOCK_DELAY_CELLS)
      } elseif {[string match clk_spine_delay* $name]} {
        set sizes $::env(CLOCK_SPINE_DELAY_CELLS)
      } else {
        continue
      }
      set original [[[$block findInst $name] getMaster] getName]
      foreach cell $sizes {
        if {$cell eq $original} continue
        replace_cell $name $cell
        estimate_parasitics -placement
        set trial [mismatch $scene]
        utl::info FLW 156 [format "clock trunk: %s as %s leaves %.1f ps" $name $cell $trial]
        if {abs($trial) < abs($best_gap) - 0.1} {
          set best_name $name
          set best_cell $cell
          set best_gap $trial
        }
      }
      replace_cell $name $original
      estimate_parasitics -placement
    }
    if {$best_name eq ""} break
    replace_cell $best_name $best_cell
    estimate_parasitics -placement
    set gap [mismatch $scene]
    incr resizes
  }
  utl::info FLW 157 [format "clock trunk: trimmed from %.1f to %.1f ps in %d resizes" $start $gap $resizes]
}
if {[info exists ::env(CLOCK_TRUNK_TRIM)] && $::env(CLOCK_TRUNK_TRIM)} {
  trim_trunk $scene
  foreach bank $::banks {
    balance_bank $bank $scene
  }
}
utl::info FLW 143 [format "clock trunk: %.1f ps left between partitions and spine after the banks" [mismatch $scene]]

# Trunk and delay buffers stay as built
foreach name $::trunk_cells {
  set inst [$block findInst $name]
  set_dont_touch [get_cells $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
detailed_placement

# Wide clock wires (trials of "Cluster closure", runs cA to cC; off when
# CLOCK_WIDE_WIRE_UM is empty)
# The trunk's and the tree's long nets run on M6 and M7 at the layers' least
# width, 32 nm, about 16 ohm/um in sign-off's extraction: the trunk's branch
# net reads 3.2 kOhm. The trunk's nets up to its taps, and each net of the
# spine's tree that feeds only buffers and spans at least CLOCK_WIDE_WIRE_UM
# (0: none), get the next width of the layers' width tables (five times the
# least) from CLOCK_WIDE_FROM up to M7, at the wide wires' spacing. The
# tree's nets are those above its clock gates, and the gated branches' too
# where CLOCK_WIDE_GATED is 1.
#   cA: 30 um, from M4, gated branches too: 370 routing faults
#   cB: 30 um, from M6, above the gates: the tree's balance broken (hold -99 ps)
#   cC: 0 (the trunk alone), from M6: partition pins 15 ps earlier
if {[info exists ::env(CLOCK_WIDE_WIRE_UM)] && $::env(CLOCK_WIDE_WIRE_UM) ne ""} {
  set from [expr {[info exists ::env(CLOCK_WIDE_FROM)] && $::env(CLOCK_WIDE_FROM) ne "" ? $::env(CLOCK_WIDE_FROM) : "M6"}]
  set gated [expr {[info exists ::env(CLOCK_WIDE_GATED)] && $::env(CLOCK_WIDE_GATED) eq "1"}]
  if {$from eq "M4"} {
    create_ndr -name CLOCK_WIDE -width {M2:M3 *1 M4:M7 *5} -spacing {M2:M3 *2 M4:M7 0.072}
  } elseif {$from eq "M6"} {
    create_ndr -name CLOCK_WIDE -width {M2:M5 *1 M6:M7 *5} -spacing {M2:M5 *2 M6:M7 0.072}
  } else {
    utl::error FLW 159 "wide clock wires: CLOCK_WIDE_FROM is M4 or M6, not $from"
  }
  set limit [expr {$::env(CLOCK_WIDE_WIRE_UM) * $units}]
  set wide {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf_|clk_trunk_(root|repeater(_\d+)?|branch|arm_.*)$)} $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set buffers_only 1
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set tree [expr {$gated || [string match *_clk [$net getName]]}]
    if {[string match clk_trunk_* $name] || ($limit > 0 && $tree && $buffers_only && $span >= $limit)} {
      assign_ndr -ndr CLOCK_WIDE -net [$net getName]
      lappend wide [format "%s (%.0f um)" [$net getName] [expr {double($span) / $units}]]
    }
  }
  utl::info FLW 158 "wide clock wires on [llength $wide] nets: [join $wide {, }]"
}

# Repair after the clock tree
# Port delays count from the mean clock arrival once the tree exists, so the
# constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
