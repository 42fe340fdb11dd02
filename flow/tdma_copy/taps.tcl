# Tap cells
# The kit needs a tap within 30 um of every cell, so taps go every 25 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows
# The inserter leaves rows under 14 um beside a macro without a tap, so each
# such row gets one at its west end.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend taps [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= 14 * $units} continue
  set covered 0
  foreach {x y} $taps {
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
utl::info FLW 941 "taps: $added short rows got a tap of their own"
