# Cell area of the top's spine by unit and by floorplan region: PARTITION_LEF, DEF
# The buffers that the layout flow adds are split into the clock tree, the
# port buffers and repair, and repair's delay cells are counted by master.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] unit_map.tcl]

set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Floorplan regions from the partitions' places: the band below the lower
# row, the band above the upper row, the pair channel between the rows, the
# spine between the columns, and the strips outside the columns
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdma_copy"} continue
  set box [$inst getBBox]
  lappend xs [list [$box xMin] [$box xMax]]
  lappend ys [list [$box yMin] [$box yMax]]
}
if {[llength $xs] != 4} {
  utl::error FLW 171 "unit area: expected four partitions, found [llength $xs]"
}
set lefts [lsort -integer -unique [lmap span $xs { lindex $span 0 }]]
set rights [lsort -integer -unique [lmap span $xs { lindex $span 1 }]]
set bottoms [lsort -integer -unique [lmap span $ys { lindex $span 0 }]]
set tops [lsort -integer -unique [lmap span $ys { lindex $span 1 }]]
set inner_left [lindex $rights 0]
set inner_right [lindex $lefts end]
set outer_left [lindex $lefts 0]
set outer_right [lindex $rights end]
set row_low [lindex $bottoms 0]
set row_high [lindex $tops end]
set pair_low [lindex $tops 0]
set pair_high [lindex $bottoms end]
puts [format "floorplan: columns %.3f-%.3f and %.3f-%.3f um, rows %.3f-%.3f and %.3f-%.3f um" \
  [um $outer_left] [um $inner_left] [um $inner_right] [um $outer_right] \
  [um $row_low] [um $pair_low] [um $pair_high] [um $row_high]]

proc region {x y} {
  global inner_left inner_right outer_left outer_right row_low row_high pair_low pair_high
  if {$y < $row_low} { return bottom_band }
  if {$y >= $row_high} { return top_band }
  if {$x >= $inner_left && $x < $inner_right} { return spine }
  if {$x < $outer_left || $x >= $outer_right} { return edge_strips }
  if {$y >= $pair_low && $y < $pair_high} { return pair_channel }
  return over_partition
}

# Kind of a cell: its unit, or for the flow's buffers the step that made it
proc kind {id name} {
  global unit
  if {![info exists unit($id)]} { return unmapped }
  if {$unit($id) ne "buffers"} { return $unit($id) }
  if {[regexp {^(clkbuf_|clkload|clk_)} $name]} { return clock_buffers }
  if {[regexp {^(input|output)[0-9]} $name]} { return port_buffers }
  return repair_buffers
}

set kinds {intake group mcast router ahb test clock_buffers port_buffers repair_buffers unmapped}
set regions {bottom_band spine pair_channel top_band edge_strips over_partition}
set area [dict create]
set cells [dict create]
set delay_cells [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set id [$inst getId]
  set name [$inst getName]
  set box [$inst getBBox]
  set a [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set k [kind $id $name]
  set r [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set area $k $r [expr {[dict exists $area $k $r] ? [dict get $area $k $r] + $a : $a}]
  dict incr cells $k
  set total [expr {$total + $a}]
  if {[string match HB* [$master getName]]} {
    regexp {^([a-z_]+)} $name -> step
    dict incr delay_cells "[$master getName] $step"
  }
}

puts [format "%-15s %7s %9s %s" kind cells area_um2 [join [lmap r $regions { format %12s $r }] ""]]
foreach k $kinds {
  if {![dict exists $cells $k]} continue
  set sum 0.0
  set row {}
  foreach r $regions {
    set a [expr {[dict exists $area $k $r] ? [dict get $area $k $r] : 0.0}]
    set sum [expr {$sum + $a}]
    lappend row [format %12.1f $a]
  }
  puts [format "%-15s %7d %9.1f %s" $k [dict get $cells $k] $sum [join $row ""]]
}
set row {}
foreach r $regions {
  set a 0.0
  foreach k $kinds {
    if {[dict exists $area $k $r]} { set a [expr {$a + [dict get $area $k $r]}] }
  }
  lappend row [format %12.1f $a]
}
puts [format "%-15s %7d %9.1f %s" total [tcl::mathop::+ {*}[dict values $cells]] $total [join $row ""]]
foreach key [lsort [dict keys $delay_cells]] {
  puts "delay cells $key [dict get $delay_cells $key]"
}
