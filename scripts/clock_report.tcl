# Clock insertion, skew and port-register spread of a layout, at each corner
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

if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(REPORT).spef
  read_spef $::env(REPORT).spef
} else {
  source $::env(PLATFORM_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Latency of a clock pin's rising edge at one corner, midway between early and late
proc rise_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Register clock pins, macros and clock gates apart
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $blocks} {
    lappend macros $pin
  } else {
    lappend registers [get_full_name $cell] $pin
  }
}

# Registers on port paths, test ports aside
set test_ports {clk test_mode scan_en scan_in* scan_out*}
set inputs {}
foreach port [all_inputs] {
  if {![string match -nocase "*" [get_full_name $port]]} continue
  set name [get_full_name $port]
  if {[lsearch -glob $test_ports $name] < 0 && ![string match scan_in* $name]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
}
set port_cells [dict create]
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set report [open $::env(REPORT) w]
# Latencies count from the clock source, through the port's driving cell.
# Insertion counts from the clock's arrival at the tree's root (root_ps),
# since the driving cell stands for the top's last buffer.
puts $report [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s %9s" corner registers root_ps min_ps max_ps mean_ps \
  insert_ps skew_ps port_regs port_off_ps]
foreach corner $corners {
  set all {}
  set ports {}
  foreach {name pin} $registers {
    set latency [rise_latency $pin $corner]
    if {$latency eq ""} continue
    lappend all $latency
    if {[dict exists $port_cells $name]} { lappend ports $latency }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set off 0
  foreach latency $ports {
    set off [expr {max($off, abs($latency - $mean))}]
  }
  set pin [rise_latency [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction==input"] 0] $corner]
  puts $report [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9d %9.1f" $corner [llength $all] $pin $low $high \
    $mean [expr {$high - $pin}] [expr {$high - $low}] [llength $ports] $off]
  dict set means $corner $mean
}

# Macros against the registers' mean
foreach pin $macros {
  set line [format "macro %-44s" [get_full_name $pin]]
  foreach corner $corners {
    set latency [rise_latency $pin $corner]
    append line [format " %s %+.1f" $corner [expr {$latency - [dict get $means $corner]}]]
  }
  puts $report $line
}

# Clock slew at the register and macro pins, typical corner
set slew 0
set slew_pin ""
foreach pin [concat [dict values $registers] $macros] {
  with_output_to_variable text { report_slews -scenes typical -digits 1 $pin }
  foreach value [regexp -all -inline {\d+\.\d} $text] {
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
}
puts $report [format "clock_slew_typical_ps %.1f at %s" $slew $slew_pin]

# Slack
foreach corner $corners {
  puts $report [format "slack %-8s setup_ps %7.1f tns_ps %9.1f hold_ps %7.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
close $report
