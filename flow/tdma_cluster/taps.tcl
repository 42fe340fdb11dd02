# Well taps of tdma_cluster

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows
# The tap inserter leaves rows under 14 um beside a macro without taps or
# end caps, which is every row of the channels and edge strips. Give each
# such row a tap at both ends, so that no cell in it is more than 12 um from
# one.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set ends [list [$box xMin] [expr {[$box xMax] - [$master getWidth]}]]
  if {[$master getWidth] * 2 > [$box xMax] - [$box xMin]} {
    set ends [list [$box xMin]]
  }
  foreach x $ends {
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set tap [odb::dbInst_create $block $master "TAP_SHORT_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "added $added taps to short rows"
