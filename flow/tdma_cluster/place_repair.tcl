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

# Scan input buffers
# The stock port buffering skips inputs under case analysis, and the
# functional constraints tie scan_in to 0, so each scan_in port gets its
# buffer here, beside its pin, as sign-off's electrical check asks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 1.0}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
}

# Scan inputs of the lower pair
# Their scan_in pins are about 175 um below the scan_in buffers at the top
# edge. Sign-off read 811 ps of slew there against 272 ps, since the repair
# below keeps constant nets as they are. Where a pin's driver is more than
# 60 um away, two repeaters in the spine channel, level with the 1/3 and 2/3
# points between them, cut the wire into three.
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set die_middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
proc scan_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set repeaters 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdma_copy"} continue
  if {[um [[$inst getBBox] yMin]] > $die_height / 2} continue
  foreach iterm [$inst getITerms] {
    if {![string match "scan_in*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [scan_driver $iterm]
    if {$driver eq ""} {
      utl::error FLW 163 "scan inputs: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]
    set span [expr {abs([um $driver_x] - $pin_x) + abs([um $driver_y] - $pin_y)}]
    if {$span <= 60.0} continue
    set x [expr {$die_middle + ($pin_x < $die_middle ? -3.0 : 3.0)}]
    set step [expr {([um $driver_y] - $pin_y) / 3}]
    set name "[$inst getName]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]"
    set lower [insert_buffer -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell BUFx4_ASAP7_75t_R -location [list $x [expr {$pin_y + $step}]] \
      -buffer_name scan_repeater_${name}_a -net_name scan_repeated_${name}_a]
    insert_buffer -load_pins [list [$lower getName]/A] \
      -buffer_cell BUFx4_ASAP7_75t_R -location [list $x [expr {$pin_y + 2 * $step}]] \
      -buffer_name scan_repeater_${name}_b -net_name scan_repeated_${name}_b
    incr repeaters 2
  }
}
utl::info FLW 161 "scan inputs: $repeaters repeaters on the lower pair's scan_in wires"

estimate_parasitics -placement
repair_design

# Setup repair after detailed placement
# The stock flow repairs only slew and load at placement, and the clock tree
# step starts from the legalized layout, which lost about 80 ps against the
# globally placed one.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
