# ECO round on the routed top, timed on sign-off's own parasitics
# A trial of "Cluster closure" (runs rNe and rNf): the flow's extraction
# stands 7 to 11 ps from sign-off's on the partitions' clock, so a core input
# that the flow's ECO read at 9.8 ps of hold missed by 0.8 ps at sign-off.
# This round reads the SPEF files that a sign-off run wrote, gives each core
# input short of ECO_HOLD_MARGIN_PS of hold at the fast corner the weaker
# driver that keeps ECO_SETUP_MARGIN_PS of setup at the slow corner, upsizes
# the driver of each pin over ECO_MAX_SLEW_PS at the slow corner, legalizes,
# and routes the changed nets again.
#
# ECO_STEP picks the step. "all" times both corners in one session (run
# rNe). Port delays count from the register nearest the mean arrival, and
# with two corners loaded that is another register than in sign-off's run of
# one corner, so run rNf takes hold from a session of the fast corner alone
# ("hold", which writes its options to ECO_TABLE), setup and slew from one of
# the slow corner alone ("setup", which adds theirs), and then makes the
# changes ("apply"). ECO_PAD_CELLS adds a delay cell before the partition
# pin to the options (run rW).
set step $::env(ECO_STEP)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set corners [dict get {all {slow fast} hold fast setup slow apply {}} $step]
if {[llength $corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  # The layout's list of cells kept out, which the setup repair must keep to
  if {[info exists ::env(ECO_DONT_USE)]} {
    set_dont_use $::env(ECO_DONT_USE)
  }
  # The parasitics come first: the constraints take their port delays from
  # the register nearest the mean clock arrival as timed when they are read.
  # Read before the SPEF files, that was a register of the wire-less timing,
  # 41 ps before the mean on run rY, and the round saw the partitions'
  # scratchpad outputs 19.6 ps short, which sign-off did not, and changed
  # nothing.
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
}

proc worst {side} {
  utl::info FLW 181 [format "sign-off ECO: worst %s slack %.1f ps, %d endpoints below 0" \
    [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
proc driver_of {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $drivers]} { return "" }
  [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $drivers]]
}
proc core_inputs {} {
  get_pins -quiet {u_part*/spad_grant* u_part*/cmd_valid u_part*/cmd_data*}
}
proc slew_misses {} {
  set misses {}
  foreach pin [get_pins -quiet -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_MAX_SLEW_PS)} { lappend misses [get_full_name $pin] }
  }
  return $misses
}

# A delay cell before a partition pin (ECO_PAD_CELLS), at the pin: tried
# and taken out again in the timing sessions, and made in the database by
# the apply step, which has no timer
if {![info exists ::env(ECO_PAD_CELLS)]} { set ::env(ECO_PAD_CELLS) "" }
proc pad_insert {pin cell} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found px py
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell \
    -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] -buffer_name eco_pad -net_name eco_pad]
  expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}
}
proc pad_remove {pin name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc pad_apply {pin_name cell} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  set input [$iterm getNet]
  set index [incr ::pad_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_pad_$index]
  set output [odb::dbNet_create $block eco_pad_net_$index]
  $iterm disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $iterm connect $output
  lassign [$iterm getAvgXY] found px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}
set ::pad_count 0

# Options: {kind pin driver cell figure}, one line each
proc record {kind pin driver cell figure} {
  puts $::table [list $kind $pin $driver $cell $figure]
}

if {$step eq "hold"} {
  worst min
  set ::table [open $::env(ECO_TABLE) w]
  foreach pin [core_inputs] {
    set hold [get_property $pin slack_min]
    if {$hold >= $::env(ECO_HOLD_MARGIN_PS)} continue
    set driver [driver_of $pin]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set kept [[$driver getMaster] getName]
    foreach cell [concat $kept $::env(ECO_HOLD_DRIVER_CELLS)] {
      replace_cell [$driver getName] $cell
      record hold [get_full_name $pin] [$driver getName] $cell [get_property $pin slack_min]
    }
    replace_cell [$driver getName] $kept
    foreach cell $::env(ECO_PAD_CELLS) {
      set pad [pad_insert $pin $cell]
      record hold [get_full_name $pin] [$driver getName] pad:$cell [get_property $pin slack_min]
      pad_remove $pin $pad
    }
  }
  close $::table
  exit
}

if {$step eq "setup"} {
  worst max
  set options [split [string trim [read [set file [open $::env(ECO_TABLE)]]]] "\n"]
  close $file
  set ::table [open $::env(ECO_TABLE) a]
  foreach line $options {
    lassign $line kind name driver cell
    if {$kind ne "hold"} continue
    set inst [$block findInst $driver]
    set kept [[$inst getMaster] getName]
    if {[string match pad:* $cell]} {
      set pad [pad_insert [get_pins $name] [string range $cell 4 end]]
      record setup $name $driver $cell [get_property [get_pins $name] slack_max]
      pad_remove [get_pins $name] $pad
      continue
    }
    replace_cell $driver $cell
    record setup $name $driver $cell [get_property [get_pins $name] slack_max]
    replace_cell $driver $kept
  }
  foreach name [slew_misses] {
    set pin [get_pins $name]
    set driver [driver_of $pin]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set kept [[$driver getMaster] getName]
    foreach cell [concat $kept $::env(ECO_SLEW_DRIVER_CELLS)] {
      replace_cell [$driver getName] $cell
      record slew $name [$driver getName] $cell [get_property $pin slew_max]
    }
    replace_cell [$driver getName] $kept
  }
  # Pins that sign-off read over their slew limit (ECO_SLEW_REPORT, its
  # max_slew report): the router's timer reads some long nets' slew far
  # lower than sign-off's (209 ps against 328 ps on rW's net19005), so their
  # BUF drivers take the strongest of ECO_SLEW_DRIVER_CELLS.
  if {[info exists ::env(ECO_SLEW_REPORT)] && $::env(ECO_SLEW_REPORT) ne ""} {
    set report [open $::env(ECO_SLEW_REPORT)]
    set listed {}
    foreach line [split [read $report] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        if {[lsearch -exact $listed $name] < 0} { lappend listed $name }
      }
    }
    close $report
    foreach name $listed {
      set driver [driver_of [get_pins $name]]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::warn FLW 187 "sign-off ECO: no buffer drives $name, left"
        continue
      }
      record signoff_slew $name [$driver getName] [lindex $::env(ECO_SLEW_DRIVER_CELLS) end] ""
    }
  }
  # Setup: cells resized on sign-off's parasitics at the slow corner until
  # every end keeps ECO_SETUP_MARGIN_PS (ECO_SETUP_REPAIR = 1); the apply
  # step makes the same resizes
  if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
    # Paths from and to the ports are left out of this repair (run rY2):
    # the router's timer puts the clock at the ports' reference register tens
    # of ps from sign-off's (on rY 387.8 ps against 451.6 ps at the same
    # register, with the same SPEF file and reference), so it read the
    # partitions' scratchpad outputs 10.8 ps short where sign-off reads
    # 53.2 ps to spare, and spent the round on them. The false paths hold in
    # this session only; sign-off times the ports.
    if {![info exists ::env(ECO_SETUP_PORTS)] || !$::env(ECO_SETUP_PORTS)} {
      set data_inputs {}
      foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk hclk}} { lappend data_inputs $port }
      }
      set_false_path -setup -from $data_inputs
      set_false_path -setup -to [all_outputs]
      worst max
    }
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence "size" -skip_pin_swap -skip_gate_cloning
    worst max
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        record size "" $name [[$inst getMaster] getName] [dict get $masters $name]
      }
    }
  }
  close $::table
  exit
}

if {$step eq "all"} {
  worst max
  worst min
  set choices {}
  foreach pin [core_inputs] {
    set hold [get_property $pin slack_min]
    if {$hold >= $::env(ECO_HOLD_MARGIN_PS)} continue
    set driver [driver_of $pin]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set kept [[$driver getMaster] getName]
    set best $kept
    set best_hold $hold
    foreach cell $::env(ECO_HOLD_DRIVER_CELLS) {
      replace_cell [$driver getName] $cell
      set trial [get_property $pin slack_min]
      if {[get_property $pin slack_max] >= $::env(ECO_SETUP_MARGIN_PS) && $trial > $best_hold} {
        set best $cell
        set best_hold $trial
      }
    }
    replace_cell [$driver getName] $kept
    if {$best ne $kept} { lappend choices [list [get_full_name $pin] [$driver getName] $best $kept $hold $best_hold] }
  }
} else {
  # Hold options from the fast corner, setup from the slow one
  set lines [split [string trim [read [set file [open $::env(ECO_TABLE)]]]] "\n"]
  close $file
  set figures [dict create]
  foreach line $lines {
    lassign $line kind name driver cell figure
    dict set figures $name $cell $kind $figure
    dict set figures $name driver $driver
  }
  set choices {}
  dict for {name cells} $figures {
    set driver [dict get $cells driver]
    set kept [[[$block findInst $driver] getMaster] getName]
    if {![dict exists $cells $kept hold]} continue
    set hold [dict get $cells $kept hold]
    set best $kept
    set best_hold $hold
    dict for {cell kinds} $cells {
      if {$cell eq "driver" || ![dict exists $kinds hold] || ![dict exists $kinds setup]} continue
      if {[dict get $kinds setup] >= $::env(ECO_SETUP_MARGIN_PS) && [dict get $kinds hold] > $best_hold} {
        set best $cell
        set best_hold [dict get $kinds hold]
      }
    }
    # With delay cells among the options (ECO_PAD_CELLS), of those that
    # reach the hold margin and keep the setup margin the one that keeps the
    # most setup
    if {[llength $::env(ECO_PAD_CELLS)] && $best_hold >= $::env(ECO_HOLD_MARGIN_PS)} {
      set best_setup -1e9
      dict for {cell kinds} $cells {
        if {$cell eq "driver" || ![dict exists $kinds hold] || ![dict exists $kinds setup]} continue
        set cell_setup [dict get $kinds setup]
        if {$cell_setup >= $::env(ECO_SETUP_MARGIN_PS) && [dict get $kinds hold] >= $::env(ECO_HOLD_MARGIN_PS) \
            && $cell_setup > $best_setup} {
          set best $cell
          set best_hold [dict get $kinds hold]
          set best_setup $cell_setup
        }
      }
    }
    if {$best ne $kept} { lappend choices [list $name $driver $best $kept $hold $best_hold] }
  }
  # Slew: the smallest cell whose slew is within the limit, else the one
  # with the least
  set slews [dict create]
  foreach line $lines {
    lassign $line kind name driver cell figure
    if {$kind eq "slew"} { dict lappend slews "$name $driver" [list $cell $figure] }
  }
  set slew_choices {}
  dict for {key options} $slews {
    lassign $key name driver
    lassign [lindex $options 0] kept kept_slew
    set best ""
    foreach option [lrange $options 1 end] {
      lassign $option cell slew
      if {$slew <= $::env(ECO_MAX_SLEW_PS)} { set best $cell; break }
    }
    if {$best eq ""} {
      set best [lindex [lsort -real -index 1 $options] 0 0]
    }
    if {$best ne $kept} { lappend slew_choices [list $name $driver $best $kept $kept_slew] }
  }
}

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The apply step has no timer loaded, so it swaps the masters in the database
proc resize {name cell} {
  if {$::step eq "apply"} {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $cell]
  } else {
    replace_cell $name $cell
  }
}
set changes 0
foreach choice $choices {
  lassign $choice name driver best kept hold best_hold
  if {[string match pad:* $best]} {
    pad_apply $name [string range $best 4 end]
    utl::info FLW 186 [format "sign-off ECO: %s padded by %s, hold %.1f to %.1f ps" $name [string range $best 4 end] $hold $best_hold]
    incr changes
    continue
  }
  resize $driver $best
  utl::info FLW 182 [format "sign-off ECO: %s driven by %s for %s, hold %.1f to %.1f ps" $name $best $kept $hold $best_hold]
  incr changes
}
if {$step eq "apply"} {
  foreach choice $slew_choices {
    lassign $choice name driver best kept slew
    resize $driver $best
    utl::info FLW 183 [format "sign-off ECO: %s's driver %s for %s, slew %.1f ps before" $name $best $kept $slew]
    incr changes
  }
}
if {$step eq "apply"} {
  foreach line $lines {
    lassign $line kind name driver cell figure
    if {$kind ni {signoff_slew size}} continue
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} continue
    set was [[$inst getMaster] getName]
    if {$was eq $cell} continue
    resize $driver $cell
    if {$kind eq "size"} {
      utl::info FLW 188 "sign-off ECO: $driver resized from $was to $cell for setup"
    } else {
      utl::info FLW 188 "sign-off ECO: $name's driver $driver resized from $was to $cell for sign-off's slew"
    }
    incr changes
  }
}
utl::info FLW 184 "sign-off ECO: $changes cells changed"
if {$step eq "all"} {
  worst max
  worst min
}

# Legalize and route the changed nets again
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
detailed_placement
set changed [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 185 "sign-off ECO: [dict size $changed] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORT_DIR)/signoff_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(DATABASE_OUT)
write_def $::env(DEF_OUT)
