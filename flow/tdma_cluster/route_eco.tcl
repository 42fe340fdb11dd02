# ECO of the routed top, ahead of fill
# Timing is taken from extracted parasitics, as sign-off takes it. Slew
# misses get a buffer each, setup is mended by resizing alone and hold by
# buffers, input ports get back a buffer of their own, and the nets of every
# new, resized or moved cell are routed again. Setup buffering moved to the
# global routes (grt_repair.tcl): here it added 1,569 buffers, the router
# left 903 faults in the crowded edge strips, and the nets it detoured cost
# up to 470 ps. Slew and load are not repaired in full here: on extracted
# parasitics repair_design resized 2,619 cells and added 3,555 buffers, and
# the incremental route of 23,765 nets overflowed.

# Cells kept out of repair
# This hook runs in a stage whose stock script sets no dont-use list, so
# without this the repair took HB*xp* delay cells and *xp* gates that the
# list excludes (release 1.1's top: 5,256 HB1xp67 at detailed placement,
# 2,133 hold cells in the routed ECO). REPAIR_DONT_USE is set by outline in
# the level's config: 1 on outline B; 0 on outline A, whose layouts stay
# those of release 1.1.
if {$::env(REPAIR_DONT_USE)} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set_propagated_clock [all_clocks]

# Extraction reaches the timer only through a SPEF file in the router.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
extract 5_3_eco_before

# Port delays count from the mean arrival of this layout, as at sign-off.
# The test inputs are left free, so that the scan paths get hold repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

proc slacks {label} {
  foreach side {max min} {
    utl::info FLW 171 [format "ECO %s: worst %s slack %.1f ps, %d endpoints below 0" $label \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]]
  }
}
slacks before

set block [ord::get_db_block]

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set nets_before [$net getName] [lsort $pins]
}

# Input ports: a port's net holds only its buffer. Repair had joined a gate
# of the reset bypass to rst_n beside the port's buffer, and sign-off's port
# check fails a port that meets logic directly.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "input*" [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    } else {
      lappend others $iterm
    }
  }
  if {$buffer eq "" || ![llength $others]} continue
  set out [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $out
    incr moved
  }
}
utl::info FLW 172 "ECO: $moved loads moved behind their input port's buffer"

# An input port whose buffer repair took out gets one again (scan_in[19]
# met its first scan flop directly after the setup repair on the global
# routes)
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {([string match BUF* $master] || [string match HB* $master]) && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$buffered || ![llength $loads]} continue
  set pins [lmap load $loads { get_pins $load }]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name eco_port -net_name eco_port
  incr port_buffers
}
utl::info FLW 176 "ECO: $port_buffers input ports given a buffer again"

# Slew: each load pin over its limit gets a buffer half way from its
# driver, which detailed placement then legalizes
report_check_types -max_slew -violators -no_line_splits > $::env(REPORTS_DIR)/5_3_eco_slew.rpt
set slew_pins {}
set report [open $::env(REPORTS_DIR)/5_3_eco_slew.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    lappend slew_pins $pin
  }
}
close $report
global_route -start_incremental -allow_congestion
set slew_buffers 0
foreach pin [lsort -unique $slew_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [regsub -all {([][])} $pin {\\\1}]]
  }
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq ""} continue
  lassign [$iterm getAvgXY] found x1 y1
  lassign [$driver getAvgXY] found x0 y0
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name eco_slew -net_name eco_slew
  incr slew_buffers
}
utl::info FLW 174 "ECO: [llength $slew_pins] pins over their slew limit, $slew_buffers buffers put before them"

# Setup and hold
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing_helper -setup -sequence "size,vt_swap" -skip_pin_swap -skip_gate_cloning
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing_helper -hold
}

# Core inputs at the partition pins
# Sign-off's extraction puts the trunk about 7 ps later against the spine at
# the fast corner than this one does, and two bank grant bits that read 4.4 ps
# of hold here missed by up to 1.6 ps at sign-off. A core input with less
# than ECO_HOLD_MARGIN_PS of hold gets a weaker driver, or failing that one
# delay cell before its partition pin, the first that reaches the margin and
# keeps setup. A delay cell alone takes about 25 ps of setup for 11 ps of
# hold. Hold repair to that margin over the whole design put 1,966 buffers
# in and did not move the grant.
set padded 0
foreach pin [get_pins -quiet {u_part*/spad_grant* u_part*/cmd_valid u_part*/cmd_data*}] {
  set hold [get_property $pin slack_min]
  if {$hold >= $::env(ECO_HOLD_MARGIN_PS)} continue
  set iterm [$block findITerm [get_full_name $pin]]

  # A weaker driver first, in finer steps than a delay cell
  set driver [$block findInst [get_full_name [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]]
  set kept [[$driver getMaster] getName]
  set best $kept
  set best_hold $hold
  if {[string match BUF* $kept]} {
    foreach cell $::env(ECO_HOLD_DRIVER_CELLS) {
      if {$cell eq $kept} continue
      replace_cell [$driver getName] $cell
      set trial [get_property $pin slack_min]
      if {[get_property $pin slack_max] >= 0 && $trial > $best_hold} {
        set best $cell
        set best_hold $trial
        if {$trial >= $::env(ECO_HOLD_MARGIN_PS)} break
      }
    }
    replace_cell [$driver getName] $best
    if {$best ne $kept} {
      utl::info FLW 177 [format "ECO: %s driven by %s for %s, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $pin] \
        $best $kept $hold [get_property $pin slack_min] [get_property $pin slack_max]]
      incr padded
    }
    if {$best_hold >= $::env(ECO_HOLD_MARGIN_PS)} continue
    set hold $best_hold
  }

  lassign [$iterm getAvgXY] found px py
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  foreach cell {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location \
      -buffer_name eco_hold -net_name eco_hold]
    set name [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]
    set reached [expr {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN_PS)}]
    set last [expr {$cell eq "BUFx2_ASAP7_75t_R"}]
    if {[get_property $pin slack_max] >= 0 && ($reached || ($last && [get_property $pin slack_min] > $hold))} {
      utl::info FLW 177 [format "ECO: %s padded by %s, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $pin] \
        $cell $hold [get_property $pin slack_min] [get_property $pin slack_max]]
      incr padded
      break
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
utl::info FLW 178 "ECO: $padded changes at core inputs for hold"
detailed_placement

# Nets of new, resized and moved cells, and nets whose pins changed, lose
# their wires
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [lsort $pins]} {
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 173 "ECO: [dict size $changed] nets routed again"

# Routing of the changed nets
global_route -end_incremental
proc drc_count {path} {
  set count 0
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $report
  return $count
}

# The router may stop with faults left where the ECO's cells crowd the
# strips (903 after its first call on the 54% outline); each further call
# goes on from there.
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set call 2} {$call <= 4 && [drc_count $drc_report] > 0} {incr call} {
  utl::info FLW 175 "ECO: [drc_count $drc_report] routing faults left, call $call of the router"
  detailed_route -output_drc $drc_report -verbose 1
}
extract 5_3_eco_after
slacks after
