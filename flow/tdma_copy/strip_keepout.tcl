# Keep-out on the tracks of the spine-side pin strips, before routing
# The pins are short while the cells are placed and routed, so that the
# router reaches each one at the west edge beside its port buffer. With full
# strips it reached some in their middle, 20 to 36 um from the buffer, and the
# ports missed their budgets by up to 39 ps. Each strip's track is kept free
# of the partition's own M6 from the short pin's end to the full length, and
# pin_strips.tcl lengthens the pins there after routing. The keep-out abuts
# the short pin, which the router's last check counts as a fault at each
# joint (1,916 of them) until the pin covers it; with a 0.3 um gap, wires of
# two other nets reached into the gap and touched the lengthened strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]
set start [expr {round($::env(PLACE_STRIP_UM) * $dbu)}]
set end [expr {round($::env(STRIP_LENGTH_UM) * $dbu)}]
set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6" || [$box xMin] != 0} continue
      odb::dbObstruction_create $block $m6 $start [$box yMin] $end [$box yMax]
      incr count
    }
  }
}
utl::info FLW 935 "pin strips: $count M6 keep-outs from [expr {double($start) / $dbu}] to [expr {double($end) / $dbu}] um"
if {$count != 479} {
  utl::error FLW 937 "pin strips: expected 479 west pins, found $count"
}
