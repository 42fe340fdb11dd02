# Partitions, port pins and keep-outs of tdma_cluster

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Partitions
# Partition k sits in row k / 2 (0 lower, 1 upper) and column k % 2. The left
# column is mirrored about its vertical axis, so both columns keep their spine
# ports on the inner edge with one pin order.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdma_copy"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 102 "expected four tdma_copy instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {(\d+)$} $name -> index]} {
    utl::error FLW 103 "cannot tell the core index of $name"
  }
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$::env(EDGE_STRIP_UM) + $column * ($width + $::env(SPINE_CHANNEL_UM))}]
  set y [expr {$::env(BOTTOM_BAND_UM) + $row * ($height + $::env(PAIR_CHANNEL_UM))}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact

  # The partition's M4 and M6 pins sit on its own tracks, which match the
  # top's only where its origin is a whole number of both pitches.
  foreach layer_name {M4 M6} {
    set pitch [[$tech findLayer $layer_name] getPitch]
    if {[expr {round($y * $dbu) % $pitch}] != 0} {
      utl::error FLW 108 "$name at y = $y um puts its $layer_name pins off the top's tracks: change the band or channel heights"
    }
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f)" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  # The global placer spreads cells by density alone and left some on top of
  # the partitions, so each partition and its halo is also a hard blockage.
  set x0 [expr {double([$box xMin]) / $dbu - $::env(MACRO_ROWS_HALO_X)}]
  set y0 [expr {double([$box yMin]) / $dbu - $::env(MACRO_ROWS_HALO_Y)}]
  set x1 [expr {double([$box xMax]) / $dbu + $::env(MACRO_ROWS_HALO_X)}]
  set y1 [expr {double([$box yMax]) / $dbu + $::env(MACRO_ROWS_HALO_Y)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]

  # The partition's view opens M6 over its pin band and blocks it beyond.
  # The top's wires must not end against that edge, where an end of line
  # meets the blockage (2,108 M6 end-of-line faults in sign-off at a 36 um
  # band), so the last micron of the band is kept from the top's M6.
  set band $::env(PIN_BAND_UM)
  set px0 [expr {double([$box xMin]) / $dbu}]
  set px1 [expr {double([$box xMax]) / $dbu}]
  if {$column == 0} {
    set bx0 [expr {$px1 - $band}]
  } else {
    set bx0 [expr {$px0 + $band - 1.0}]
  }
  set m6 [$tech findLayer M6]
  odb::dbObstruction_create $block $m6 [expr {round($bx0 * $dbu)}] [$box yMin] \
    [expr {round(($bx0 + 1.0) * $dbu)}] [$box yMax]
}

# Pair channels (outline A)
# Only the part of each pair channel beside the spine channel, as wide as the
# partitions' spine-side pin strips, takes cells. Left open, the channels
# filled with the upper pair's return registers, and global routing
# overflowed along them (167% of capacity at (65, 165) um).
set open $::env(PAIR_CHANNEL_OPEN_UM)
set low [expr {$::env(BOTTOM_BAND_UM) + $height}]
set high [expr {$low + $::env(PAIR_CHANNEL_UM)}]
set inner_left [expr {$::env(EDGE_STRIP_UM) + $width}]
set inner_right [expr {$inner_left + $::env(SPINE_CHANNEL_UM)}]
# The blockages are soft because the rows keep their taps and end caps.
if {$open > 0} {
  create_blockage -soft -region [list 0 $low [expr {$inner_left - $open}] $high]
  create_blockage -soft -region [list [expr {$inner_right + $open}] $low $die_width $high]
}

# Spine channel
# The global placer keeps cells out of the spine channel, which carries the
# clock trunk, the spine's vertical wires and the repeaters that repair puts
# there. Cells in the channel pulled the buses to the partitions' edges, where
# a wire can leave the channel only on the few free M6 tracks of the band:
# with 9,800 cells there, global routing overflowed by 21,547 tracks along
# the lower pair's edges while M7 over the bands stayed three quarters empty.
if {$::env(SPINE_CHANNEL_CELLS) == 0} {
  create_blockage -soft -region [list $inner_left $::env(BOTTOM_BAND_UM) $inner_right \
    [expr {$die_height - $::env(TOP_BAND_UM)}]]
}

# Core ports
# Each core port faces the partition pin on its net, on the same layer and
# at the same height, so the wire from the block edge is straight.
proc pin_centre {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set shape [odb::Rect]
        $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [[$iterm getInst] getTransform] apply $shape
        return [list $layer [expr {([$shape yMin] + [$shape yMax]) / 2}] [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      }
    }
  }
  return {}
}

set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match "core*" [$bterm getName]]} continue
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tdma_copy"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 104 "[$bterm getName] reaches no partition pin"
  }
  lassign [pin_centre $target] layer y x
  set edge_x [expr {$x < [$die xMax] / 2 ? 0.0 : $die_width}]
  set width_um [expr {double([$layer getWidth]) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list $edge_x [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {4 * $width_um}] $width_um] -force_to_die_boundary
  lappend placed [$bterm getName]
}
puts "placed [llength $placed] core port pins beside their partitions"

# Bottom and top edges
# Ports of one interface are spread evenly over a stretch of the edge, on the
# vertical layer's tracks, in the order of their bit names.
proc spread_pins {names layer_name edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set width_um [expr {double([$layer getWidth]) / $dbu}]
  set y [expr {$edge eq "bottom" ? 0.0 : double([[$block getDieArea] yMax]) / $dbu}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 105 "[lindex $names 0] and [expr {$count - 1}] more need more than $from to $to um"
  }
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {round($x / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size [list $width_um [expr {4 * $width_um}]] -force_to_die_boundary
    incr index
  }
}

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  if {![llength $names]} {
    utl::error FLW 106 "no port matches $patterns"
  }
  return $names
}

# Network and clock at the bottom, clk at the centre below the spine channel.
# The network ports are kept within 60 um of the centre, under the return
# buffers, because their budget leaves under half a cycle for the wire.
set centre [expr {$die_width / 2}]
spread_pins [port_bits {net_ret0_*}] M5 bottom [expr {$centre - 60.0}] [expr {$centre - 12.0}]
spread_pins [port_bits {net_req_*}] M5 bottom [expr {$centre - 11.0}] [expr {$centre - 1.0}]
spread_pins [port_bits {clk}] M5 bottom [expr {$centre - 0.5}] [expr {$centre + 0.5}]
spread_pins [port_bits {rst_n}] M5 bottom [expr {$centre + 1.0}] [expr {$centre + 2.0}]
spread_pins [port_bits {net_ret1_*}] M5 bottom [expr {$centre + 12.0}] [expr {$centre + 60.0}]

# AHB-Lite with its clock and reset left of the centre, test and scan above the channel
spread_pins [port_bits {ahb_*}] M5 top [expr {$centre - 60.0}] [expr {$centre - 8.0}]
spread_pins [port_bits {hclk}] M5 top [expr {$centre - 7.5}] [expr {$centre - 6.5}]
spread_pins [port_bits {hresetn}] M5 top [expr {$centre - 6.0}] [expr {$centre - 5.0}]
spread_pins [port_bits {test_mode scan_en scan_in* scan_out*}] M5 top [expr {$centre - 4.0}] [expr {$centre + 12.0}]

foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if {$status ne "PLACED" && $status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
    utl::error FLW 107 "[$bterm getName] has no pin"
  }
}

# Scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]
