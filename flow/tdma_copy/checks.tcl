# Checks of a placed partition, its timing at the slow corner and its DEF
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 0
source $::env(COPY_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set failed 0
proc result {name ok detail} {
  upvar report report failed failed
  puts $report [format "check %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { set failed 1 }
}

# Constraints that match nothing
set misses {}
foreach file [glob [file join [file dirname $::env(COPY_SDC)] tdma_copy_*]] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach {all kind patterns} [regexp -all -inline {\[(get_ports|get_lib_cells) \{?([^\]\}]*)\}?\]} $text] {
    foreach pattern $patterns {
      if {[string index $pattern 0] eq "\$"} continue
      if {![llength [$kind -quiet $pattern]]} { lappend misses $pattern }
    }
  }
}
result constraints_match [expr {![llength $misses]}] [join $misses]

# Unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [llength [regexp -all -inline -line {^  \S+} $text]]
result unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained endpoints"

# Macros: placed, inside the core, R0 or MY, on the grid, apart
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $box
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend problems "$name not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  set grid [expr {$units / 1000}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "macros $i and $j overlap"
    }
  }
}
result macros [expr {![llength $problems]}] "[llength $macros] macros [join $problems {, }]"

# Supplies: every supply pin on its net, and each net whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} { incr open }
  }
}
result supply_pins [expr {$open == 0}] "$open supply pins on no supply net"
# Before legalization the cells' rails are not on the rows yet, so only the
# grid itself is checked then.
set legal [expr {[catch { check_placement } message] == 0}]
set grid_args [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set ok [expr {![catch { check_power_grid -net $net {*}$grid_args } message]}]
  result "grid_$net" $ok [expr {$ok ? "" : $message}]
}

# Pins clear of the supply straps
set clashes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne [$pin_box getTechLayer]} continue
            if {[$wire xMin] < [$pin_box xMax] && [$pin_box xMin] < [$wire xMax] && \
                [$wire yMin] < [$pin_box yMax] && [$pin_box yMin] < [$wire yMax]} {
              incr clashes
            }
          }
        }
      }
    }
  }
}
result pins_clear [expr {$clashes == 0}] "$clashes pin shapes on a strap"

# Timing at the slow corner, and area
estimate_parasitics -placement
puts $report [format "timing wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "timing tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "timing hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts $report [format "area cells %d cell_um2 %.0f macro_um2 %.0f core_um2 %.0f utilization_pct %.1f" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -format end }
puts $paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1

write_def $::env(DEF_OUT)
if {$failed} {
  puts "placement checks failed, see $::env(REPORT)"
  exit 1
}
