# Clock arrival at the top: each partition clock pin, the spine registers and port registers, by corner
read_db $::env(DATABASE)
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "spef"} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
} elseif {$::env(PARASITICS) eq "extracted"} {
  # The timer sees an extraction only through a SPEF file.
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(REPORT).spef
  read_spef $::env(REPORT).spef
} elseif {$::env(PARASITICS) eq "global_routing"} {
  source $::env(PLATFORM_RC)
  source $::env(LAYER_RC)
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc rise_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Partition insertion per corner, the mean register latency behind its clk pin
set insertion [dict create slow $::env(INSERTION_SLOW) typical $::env(INSERTION_TYPICAL) fast $::env(INSERTION_FAST)]

# Spine registers of clk, and those on port paths
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  lappend registers [get_full_name $cell] $pin
}
set functional {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp {^(clk|hclk|test_mode|scan_en|scan_in.*|rst_n|hresetn|ahb_.*)$} $name]} { lappend functional $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan_out|ahb_)} [get_full_name $port]]} { lappend outputs $port }
}
set port_cells [dict create]
foreach cell [get_fanout -from $functional -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s %8s %8s %8s %8s %8s %9s %9s %10s %10s" corner port_ps pins_ps pin_skew \
  spine_min spine_max spine_mean partition port_regs port_off_ps]
foreach corner $corners {
  set port [rise_latency [get_ports clk] $corner]
  set pins {}
  foreach cell [get_cells u_part*] {
    lappend pins [rise_latency [get_pins [get_full_name $cell]/clk] $corner]
  }
  set all {}
  set ports {}
  foreach {name pin} $registers {
    set latency [rise_latency $pin $corner]
    if {$latency eq ""} continue
    lappend all $latency
    if {[dict exists $port_cells $name]} { lappend ports $latency }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set off 0.0
  foreach latency $ports {
    set off [expr {max($off, abs($latency - $mean))}]
  }
  puts $report [format "%-8s %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f %10d %10.1f" $corner $port $pin_mean \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] $mean [expr {$pin_mean + [dict get $insertion $corner]}] [llength $ports] $off]
}

# Each partition pin, from the clk port
foreach cell [get_cells u_part*] {
  set line [format "pin %-12s" [get_full_name $cell]/clk]
  foreach corner $corners {
    append line [format " %s %6.1f" $corner [expr {[rise_latency [get_pins [get_full_name $cell]/clk] $corner] \
      - [rise_latency [get_ports clk] $corner]}]]
  }
  puts $report $line
}

# hclk registers
foreach corner $corners {
  set all {}
  foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend all [expr {($early + $late) / 2}]
    }
  }
  puts $report [format "hclk %-8s registers %d min_ps %.1f max_ps %.1f" $corner [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
close $report

report_checks -path_delay min -to [lindex $registers 1] -format full_clock_expanded -digits 1
