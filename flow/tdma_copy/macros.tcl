# Macro placement from the data flow
# The four staging arrays stand in one column against the west (spine) edge,
# mirrored so that their pins face the pick and window logic to the east.
# With a second column, the first column's wires crossed it on M6, the only
# horizontal layer over a macro, under the spine-side pin strips, and the
# router did not close. The tracking table stands on the south edge 60 um in,
# clear of the strips' ends, with its pins facing west. The descriptor cache
# stands in the north-east corner with its pins facing west, towards command
# intake and the walker. Positions are whole multiples of the M4 pitch in y,
# so that the macros' M4 pins sit on tracks.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

set staging {}
set tracking {}
set cache {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    if {[string match *u_track* [$inst getName]]} {
      lappend tracking $inst
    } else {
      lappend staging $inst
    }
  } elseif {$master eq "fakeram7_64x256"} {
    lappend cache $inst
  }
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
if {[llength $staging] != 4 || [llength $tracking] != 1 || [llength $cache] != 1} {
  utl::error FLW 921 "macro placement: expected 4 staging, 1 tracking and 1 cache macro"
}

set m4_pitch 0.048
set array_width 8.36
set array_height 33.6
set array_gap 1.056

# Staging column against the west edge, centred on the core height
set column_height [expr {4 * $array_height + 3 * $array_gap}]
set first_y [on_grid [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}] $m4_pitch]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$first_y + $row * ($array_height + $array_gap)}]
  place_macro -macro_name [[lindex $staging $row] getName] -location [list $core_left $y] -orientation MY
}

# Tracking table on the south edge, pins facing west
set tracking_x [on_grid [expr {$core_left + $::env(TRACKING_X)}] 0.054]
place_macro -macro_name [[lindex $tracking 0] getName] -location [list $tracking_x $core_bottom] -orientation R0

# Descriptor cache in the north-east corner
set cache_inst [lindex $cache 0]
set cache_y [expr {floor(($core_top - 46.8) / $m4_pitch + 1e-6) * $m4_pitch}]
place_macro -macro_name [$cache_inst getName] -location [list [expr {$core_right - 33.25}] $cache_y] -orientation R0

foreach inst [concat $staging $tracking $cache] {
  $inst setPlacementStatus FIRM
  utl::info FLW 922 "macro [$inst getName] at [lmap v [$inst getLocation] { expr {double($v) / $units} }] [$inst getOrient]"
}
