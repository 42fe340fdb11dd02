# Macro placement from the data flow
# Staging and tracking arrays stand in two columns against the west (spine)
# edge, mirrored so that their pins face the pick and window logic to the
# east. The descriptor cache stands in the north-east corner with its pins
# facing west, towards command intake and the walker. The channel between
# the columns is as wide as the two row halos, so it holds no rows and only
# carries wires. Positions are whole
# multiples of the M4 pitch in y, so that the macros' M4 pins sit on tracks.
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
set channel 4.32

# West columns, centred on the core height
set column_height [expr {3 * $array_height + 2 * $array_gap}]
set first_y [on_grid [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}] $m4_pitch]
set second_x [expr {$core_left + $array_width + $channel}]
set slots [list \
  [list [lindex $staging 0] $core_left 0] \
  [list [lindex $staging 1] $core_left 1] \
  [list [lindex $staging 2] $core_left 2] \
  [list [lindex $staging 3] $second_x 0] \
  [list [lindex $tracking 0] $second_x 1]]
foreach slot $slots {
  lassign $slot inst x row
  set y [expr {$first_y + $row * ($array_height + $array_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# Descriptor cache in the north-east corner
set cache_inst [lindex $cache 0]
set cache_y [expr {floor(($core_top - 46.8) / $m4_pitch + 1e-6) * $m4_pitch}]
place_macro -macro_name [$cache_inst getName] -location [list [expr {$core_right - 33.25}] $cache_y] -orientation R0

foreach inst [concat $staging $tracking $cache] {
  $inst setPlacementStatus FIRM
  utl::info FLW 922 "macro [$inst getName] at [lmap v [$inst getLocation] { expr {double($v) / $units} }] [$inst getOrient]"
}
