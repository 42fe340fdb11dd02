# ECO round on the routed top, timed on sign-off's own parasitics
# A trial of "Cluster closure" (run rNe): the flow's extraction stands 7 to
# 11 ps from sign-off's on the partitions' clock, so a core input that the
# flow's ECO read at 9.8 ps of hold missed by 0.8 ps at sign-off. This round
# reads the SPEF files that a sign-off run wrote for each corner, gives each
# core input short of ECO_HOLD_MARGIN_PS of hold at the fast corner the
# weaker driver that keeps ECO_SETUP_MARGIN_PS of setup at the slow corner,
# upsizes the driver of each pin over its slew limit, legalizes, and routes
# the changed nets again.
read_db $::env(DATABASE)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set block [ord::get_db_block]
proc worst {side} {
  utl::info FLW 181 [format "sign-off ECO: worst %s slack %.1f ps, %d endpoints below 0" \
    [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
worst max
worst min

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Core inputs short of hold
set changes 0
foreach pin [get_pins -quiet {u_part*/spad_grant* u_part*/cmd_valid u_part*/cmd_data*}] {
  set hold [get_property $pin slack_min]
  if {$hold >= $::env(ECO_HOLD_MARGIN_PS)} continue
  set driver [$block findInst [get_full_name [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]]
  set kept [[$driver getMaster] getName]
  if {![string match BUF* $kept]} continue
  set best $kept
  set best_hold $hold
  foreach cell $::env(ECO_HOLD_DRIVER_CELLS) {
    if {$cell eq $kept} continue
    replace_cell [$driver getName] $cell
    set trial [get_property $pin slack_min]
    if {[get_property $pin slack_max] >= $::env(ECO_SETUP_MARGIN_PS) && $trial > $best_hold} {
      set best $cell
      set best_hold $trial
    }
  }
  replace_cell [$driver getName] $best
  if {$best ne $kept} {
    utl::info FLW 182 [format "sign-off ECO: %s driven by %s for %s, hold %.1f to %.1f ps, setup %.1f ps" \
      [get_full_name $pin] $best $kept $hold [get_property $pin slack_min] [get_property $pin slack_max]]
    incr changes
  }
}

# Pins over their slew limit: the driver one size up, while it helps
report_check_types -max_slew -violators -no_line_splits > $::env(REPORT_DIR)/signoff_eco_slew.rpt
set report [open $::env(REPORT_DIR)/signoff_eco_slew.rpt]
set slew_pins {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $report
foreach name [lsort -unique $slew_pins] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $drivers]} continue
  set driver [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
  set kept [[$driver getMaster] getName]
  set best $kept
  set best_slack [get_property $pin slew_slack_max]
  foreach cell $::env(ECO_SLEW_DRIVER_CELLS) {
    if {$cell eq $kept} continue
    replace_cell [$driver getName] $cell
    set trial [get_property $pin slew_slack_max]
    if {$trial > $best_slack} {
      set best $cell
      set best_slack $trial
    }
  }
  replace_cell [$driver getName] $best
  if {$best ne $kept} {
    utl::info FLW 183 [format "sign-off ECO: %s's driver %s for %s, slew slack %.1f ps" $name $best $kept [expr {$best_slack * 1e12}]]
    incr changes
  }
}
utl::info FLW 184 "sign-off ECO: $changes cells changed"
worst max
worst min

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
