# Placed tdma_cluster: worst paths by clock, and the spine's cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

foreach group {clk hclk} {
  foreach side {max min} {
    foreach path [find_timing_paths -path_group $group -path_delay $side -group_path_count 1] {
      puts [format "slack %s %s %.1f %s" $group $side [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach path [find_timing_paths -path_delay max -group_path_count 3 -sort_by_slack] {
  puts [format "worst %.1f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_tns
report_wns

set cells 0
set area 0.0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tdma_copy"} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d area %.1f taps %d" $cells $area $taps]
