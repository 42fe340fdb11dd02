# Flat timing of tdma_cluster with its partitions' netlists and parasitics, one mode, slow and fast corners
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tdma_cluster

# Parasitics
# Each corner reads its own extraction of each level (TOP_SPEF_SLOW,
# TOP_SPEF_FAST, PARTITION_SPEF_SLOW, PARTITION_SPEF_FAST). Each copy of the
# partition gets the partition's file, under its instance.
set partitions [lsort [lmap cell [get_cells u_part*] { get_full_name $cell }]]
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach name [list TOP_SPEF_$suffix PARTITION_SPEF_$suffix] {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "flat timing: $name is not set or not readable"
    }
  }
  read_spef -corner $corner $::env(TOP_SPEF_$suffix)
  foreach partition $partitions {
    read_spef -corner $corner -path $partition $::env(PARTITION_SPEF_$suffix)
  }
}

set ::env(FLAT_TIMING) 1
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Partition port groups and their budgets (ps) as the partition's
# constraints now hold them (constraints/tdma_copy_ports.tcl, the spine side
# rebudgeted); a group is timed through its pins on each copy.
set groups {
  spine_ret       in  700 {spine_ret_*}
  spine_trk       in  588 {spine_trk_*}
  spine_sec       out 724 {spine_sec_valid spine_sec_addr* spine_sec_tag* spine_sec_mcast spine_sec_dest* spine_sec_last spine_sec_entry*}
  spine_sec_ready in  648 {spine_sec_ready}
  spine_free      out 628 {spine_free_*}
  spine_err       out 644 {spine_err*}
  rst_n           in  760 {rst_n}
  cmd             in  460 {cmd_valid cmd_data*}
  cmd_ready       out 460 {cmd_ready}
  spad_grant      in  678 {spad_grant*}
  spad_wr         out 648 {spad_wr_*}
  bar             out 415 {bar_*}
  test            in  -   {test_mode scan_en scan_in*}
  scan_out        out -   {scan_out*}
}

# Where the worst setup path of a group crosses into or out of the copy,
# against the mean clock arrival: the time spent outside for an input, inside
# for an output. The hierarchical pin is no point of a flat path, so an input
# is read at the first cell pin inside the copy and an output at the last.
proc pin_time {pins partition direction corner} {
  set paths [find_timing_paths -through $pins -path_delay max -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  set inside {}
  foreach point [get_property [lindex $paths 0] points] {
    if {[string match $partition/* [get_full_name [get_property $point pin]]]} {
      lappend inside [get_property $point arrival]
    }
  }
  if {![llength $inside]} {
    error "flat timing: the worst path through [get_full_name [lindex $pins 0]] has no point inside $partition"
  }
  set arrival [expr {$direction eq "in" ? [lindex $inside 0] : [lindex $inside end]}]
  return [expr {$arrival - [mean_clock_arrival clk $corner]}]
}

proc worst {pins side corner} {
  set paths [find_timing_paths -through $pins -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set out [open $::env(TABLE) w]
# Time spent outside and inside a copy at the slow corner, and the rebudget,
# in the functional mode
# One budget serves all four copies, so it is taken from the longest time
# outside and the longest inside over the copies, whose sum leaves the
# combined slack. A spine-side budget splits that slack in half. A core-side
# budget is the time outside, because the core's own share is a limit of the
# specification, and the slack stays with the partition.
set share [expr {943.0 - 28.0}]
set core_groups {cmd cmd_ready spad_grant spad_wr bar}
# rst_n is held to one period by set_max_delay at the top, not to the clock,
# so its flat slack says nothing of the split and it keeps its budget.
set kept_groups {rst_n}
puts $out [join {mode group dir budget_ps instance setup_slow_ps setup_fast_ps hold_slow_ps hold_fast_ps outside_ps inside_ps} "\t"]
set summary {}
foreach {group direction budget patterns} $groups {
  set outside_max ""
  set inside_max ""
  foreach partition $partitions {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $partition/$pattern]
    }
    if {![llength $pins]} {
      error "flat timing: no pin of $partition matches $patterns"
    }
    set row [list $::env(MODE) $group $direction $budget $partition]
    foreach side {max min} {
      foreach corner $corners {
        set slack [worst $pins $side $corner]
        lappend row [expr {$slack eq "" ? "untimed" : $slack}]
      }
    }
    set slack [lindex $row 5]
    if {$budget eq "-" || $slack eq "untimed" || $::env(MODE) ne "func"} {
      lappend row - -
    } else {
      set time [pin_time $pins $partition $direction slow]
      set other [expr {$share - $time - $slack}]
      if {$direction eq "in"} {
        set outside $time
        set inside $other
      } else {
        set outside $other
        set inside $time
      }
      lappend row [format "%.1f" $outside] [format "%.1f" $inside]
      if {$outside_max eq "" || $outside > $outside_max} { set outside_max $outside }
      if {$inside_max eq "" || $inside > $inside_max} { set inside_max $inside }
    }
    puts $out [join $row "\t"]
  }
  if {$outside_max ne ""} {
    set combined [expr {$share - $outside_max - $inside_max}]
    if {$group in $kept_groups} {
      set after $budget
    } elseif {$group in $core_groups} {
      set after [expr {int(ceil($outside_max))}]
    } else {
      set after [expr {int(round($outside_max + $combined / 2.0))}]
    }
    lappend summary [format "# rebudget %s %s %s %d combined %.1f" $group $direction $budget $after $combined]
  }
}
foreach line $summary {
  puts $out $line
}

# Whole design
foreach side {max min} {
  foreach corner $corners {
    puts $out [format "# worst %s %s %.1f" $side $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
close $out

report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_checks -path_delay max -scene slow -digits 1
report_checks -path_delay min -scene fast -digits 1
