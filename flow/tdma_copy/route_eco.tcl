# ECO on the routed database, ahead of fill
# Timing is taken from extracted parasitics. Whatever setup or hold misses
# remain are repaired, and the nets of every new, resized or moved cell are
# routed again.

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
# The spine-side pin strips at their full length, now that the partition's
# own wires are in. Each strip adds about 20 fF to its port's net, which the
# timing below must see: with the strips lengthened after the repair, ports
# that it had left 28 ps of slack missed by 19 ps.
source [file join [file dirname $::env(PRE_FILLCELL_TCL)] pin_strips.tcl]

extract 5_3_eco_before

# Port delays count from the mean arrival of this layout, as at sign-off
set ::clock_tree_built 1
source $::env(COPY_SDC)

proc slacks {label} {
  foreach side {max min} {
    utl::info FLW 961 [format "ECO %s: worst %s slack %.1f ps, %d endpoints below 0" $label \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]]
  }
}
slacks before

set block [ord::get_db_block]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  utl::info FLW 962 "ECO: nothing to repair"
} else {
  # Cells as they stand
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair
  # Setup repair is held to sizing and buffering, so that it changes few cells
  # and the router has little to redo.
  global_route -start_incremental
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing_helper -setup -sequence "size,buffer,vt_swap" -skip_pin_swap -skip_gate_cloning
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing_helper -hold
  }
  detailed_placement

  # Nets of new, resized and moved cells lose their wires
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
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 963 "ECO: [dict size $changed] nets routed again"

  # Routing of the changed nets
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
  extract 5_3_eco_after
  slacks after
}

