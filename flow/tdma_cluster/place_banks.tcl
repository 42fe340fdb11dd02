# Upper output banks in the pair channels
# Each upper partition's 264 output registers, their inverters, clock gate
# and valid register stand in the open part of the pair channel below it,
# beside the spine channel and half way from the return router to the
# partition's pins, packed to a set density. The cells are FIRM, so every run
# places them alike, and their clock comes from the trunk (post_cts.tcl).
# Left to the placer, these registers spread from the bottom band to the top
# band, and their gated branch came 200 ps after the spine's mean. The lower
# pair's output banks and the half-way banks stay with the placer, which
# keeps them in the bottom band by the router: held there as dense banks as
# well, they doubled global routing's overflow in the band.
source [file join [file dirname [info script]] wire_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set gap $::env(BANK_GAP_SITES)

# Bank members by partition and bit
set ::members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_router\.g_part\\?\[(\d)\\?\]\.out_register\\?\[(\d+)\\?\]} $name -> part bit]} {
    dict set ::members out$part $bit $inst
  } elseif {[regexp {^u_router\.g_part\\?\[(\d)\\?\]\.u_out_gate\.} $name -> part]} {
    dict set ::members out$part gate $inst
  } elseif {[regexp {^u_router\.g_part\\?\[(\d)\\?\]\.out_valid} $name -> part]} {
    dict set ::members out$part valid $inst
  }
}

proc member {bank key} {
  if {![dict exists $::members $bank $key]} {
    utl::error FLW 152 "return banks: no $key in bank $bank"
  }
  dict get $::members $bank $key
}

# Free stretches of a row between xlo and xhi, clear of fixed cells
proc free_spans {fixed row xlo xhi} {
  set box [$row getBBox]
  set lo [expr {max([$box xMin], $xlo)}]
  set hi [expr {min([$box xMax], $xhi)}]
  if {$hi <= $lo} { return {} }
  set taken {}
  foreach ibox $fixed {
    lassign $ibox x0 y0 x1
    if {$y0 != [$box yMin] || $x1 <= $lo || $x0 >= $hi} continue
    lappend taken [list $x0 $x1]
  }
  set spans {}
  set x $lo
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span a b
    if {$a > $x} { lappend spans [list $x $a] }
    set x [expr {max($x, $b)}]
  }
  if {$x < $hi} { lappend spans [list $x $hi] }
  return $spans
}

# Each cell of TARGETS ({inst y}) in the nearest row with room inside the
# box, packed from the left (FROM_LEFT 1) or from the right
proc place_bank {name targets xlo xhi ylo yhi from_left gap} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= $xlo || [$ibox xMin] >= $xhi || [$ibox yMax] <= $ylo || [$ibox yMin] >= $yhi} continue
    lappend fixed [list [$ibox xMin] [$ibox yMin] [$ibox xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ylo || [$box yMax] > $yhi} continue
    set spans [free_spans $fixed $row $xlo $xhi]
    if {!$from_left} {
      set spans [lreverse $spans]
    }
    if {[llength $spans]} {
      lappend rows [list $row [expr {([$box yMin] + [$box yMax]) / 2}] $spans]
    }
  }
  if {![llength $rows]} {
    utl::error FLW 153 "return banks: no rows for bank $name"
  }

  foreach target [lsort -integer -index 1 $targets] {
    lassign $target inst y
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row row_y spans
      set distance [expr {abs($row_y - $y)}]
      if {$best >= 0 && $distance >= $best_distance} continue
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      foreach span $spans {
        lassign $span a b
        if {$from_left} {
          set x [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
        } else {
          set x [expr {$origin + (($b - $width - $origin) / $site) * $site}]
        }
        if {$x >= $a && $x + $width <= $b} {
          set best $index
          set best_distance $distance
          set best_x $x
          break
        }
      }
    }
    if {$best < 0} {
      utl::error FLW 154 "return banks: no room for [$inst getName] in bank $name"
    }
    lassign [lindex $rows $best] row row_y spans
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM

    # Take the used width out of its stretch
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$best_x >= $a && $best_x + $width <= $b} {
        if {$from_left} {
          set next [expr {$best_x + $width + $gap * $site}]
          if {$next < $b} { lappend kept [list $next $b] }
        } else {
          set next [expr {$best_x - $gap * $site}]
          if {$next > $a} { lappend kept [list $a $next] }
        }
      } else {
        lappend kept $span
      }
    }
    lset rows $best 2 $kept
  }
  utl::info FLW 155 "return banks: [llength $targets] cells of bank $name placed"
}

# The scan flops have only QN, so synthesis put an inverter after each
# register. It stands beside its register: left free, the upper banks'
# inverters went to the left edge strip, 100 um from both ends of their nets.
proc output_inverter {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getMaster] getName]]} { return "" }
  return [lindex $loads 0]
}
proc bank_targets {bank y} {
  set targets {}
  for {set bit 0} {$bit < 264} {incr bit} {
    set register [member $bank $bit]
    lappend targets [list $register $y]
    set inverter [output_inverter $register]
    if {$inverter ne ""} {
      lappend targets [list $inverter $y]
    }
  }
  lappend targets [list [member $bank valid] $y] [list [member $bank gate] $y]
}

# Partition pin of an output register's bit: data, then tag, then error
proc return_pin {part bit} {
  set inst [[ord::get_db_block] findInst u_part$part]
  if {$bit < 256} {
    set name "spine_ret_data\[$bit\]"
  } elseif {$bit < 263} {
    set name "spine_ret_tag\[[expr {$bit - 256}]\]"
  } else {
    set name spine_ret_error
  }
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 161 "return banks: u_part$part has no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  return $y
}

# Cells of a bank with each register at the height of its partition pin,
# less DROP (dbu), and the valid register and clock gate at the middle
proc sliced_targets {bank part drop} {
  set targets {}
  set sum 0
  for {set bit 0} {$bit < 264} {incr bit} {
    set y [expr {[return_pin $part $bit] - $drop}]
    set sum [expr {$sum + $y}]
    set register [member $bank $bit]
    lappend targets [list $register $y]
    set inverter [output_inverter $register]
    if {$inverter ne ""} {
      lappend targets [list $inverter $y]
    }
  }
  set middle [expr {$sum / 264}]
  lappend targets [list [member $bank valid] $middle] [list [member $bank gate] $middle]
}

set halo_x [expr {round($::env(BANK_HALO_X_UM) * $dbu)}]
set halo_y [expr {round($::env(BANK_HALO_Y_UM) * $dbu)}]
if {$::env(OUTLINE) eq "B"} {
  # Outline B: every partition's output bank in the strip beside it, each
  # register in the row of its own pin, so that the wire to the partition
  # runs straight across the half-strip; the upper pair's half-way registers
  # in the same half of the strip, BANK_DROP_UM lower. The lower pair's
  # banks need no trunk of their own: they stand beside their partitions'
  # clock pins.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_router\.g_part\\?\[(\d)\\?\]\.g_stage\.mid_payload\\?\[(\d+)\\?\]} $name -> part bit]} {
      dict set ::members mid$part $bit $inst
    } elseif {[regexp {^u_router\.g_part\\?\[(\d)\\?\]\.g_stage\.u_mid_gate\.} $name -> part]} {
      dict set ::members mid$part gate $inst
    } elseif {[regexp {^u_router\.g_part\\?\[(\d)\\?\]\.g_stage\.mid_valid} $name -> part]} {
      dict set ::members mid$part valid $inst
    }
  }
  set drop [expr {round($::env(BANK_DROP_UM) * $dbu)}]
  foreach part {0 1 2 3} {
    set box [[$block findInst u_part$part] getBBox]
    if {[$box xMax] < $centre} {
      set xlo [expr {[$box xMax] + $halo_x}]
      set xhi $centre
      set from_left 1
    } else {
      set xlo $centre
      set xhi [expr {[$box xMin] - $halo_x}]
      set from_left 0
    }
    set targets [sliced_targets out$part $part 0]
    set ys [lmap target $targets { lindex $target 1 }]
    set ylo [expr {[tcl::mathfunc::min {*}$ys] - 20 * $dbu}]
    set yhi [expr {[tcl::mathfunc::max {*}$ys] + 20 * $dbu}]
    place_bank out$part $targets $xlo $xhi $ylo $yhi $from_left $gap
    if {$part >= 2} {
      set targets [sliced_targets mid$part $part $drop]
      place_bank mid$part $targets $xlo $xhi [expr {$ylo - $drop}] [expr {$yhi - $drop}] $from_left $gap
    }
  }
}

# Outline A: upper output banks in the pair channel, beside the spine
# channel, half way between the bottom band and their pins
set reach [expr {round($::env(PAIR_CHANNEL_OPEN_UM) * $dbu)}]
foreach {part lower} [expr {$::env(OUTLINE) eq "A" ? {2 0 3 1} : {}}] {
  set upper_box [[$block findInst u_part$part] getBBox]
  set lower_box [[$block findInst u_part$lower] getBBox]
  set ylo [expr {[$lower_box yMax] + $halo_y}]
  set yhi [expr {[$upper_box yMin] - $halo_y}]
  if {[$upper_box xMax] < $centre} {
    set xlo [expr {[$upper_box xMax] - $reach}]
    set xhi [$upper_box xMax]
    set from_left 0
  } else {
    set xlo [$upper_box xMin]
    set xhi [expr {[$upper_box xMin] + $reach}]
    set from_left 1
  }
  place_bank out$part [bank_targets out$part [expr {($ylo + $yhi) / 2}]] $xlo $xhi $ylo $yhi $from_left $gap
}

# Multicast pool
# The pool's pending bits and offer registers stand FIRM in one corner of the
# bottom band, MCAST_BOX_UM. Left to the placer on this floorplan, they went
# to the pair channels and the left edge strip, pulled by the upper pair's
# release pins, while the offer logic's loads stayed in the band, and the
# pool's paths missed setup by up to 168 ps after extraction. The tracking
# registers stay free, beside their partitions' pins.
if {[llength $::env(MCAST_BOX_UM)] == 4} {
  lassign [lmap value $::env(MCAST_BOX_UM) { expr {round($value * $dbu)} }] xlo ylo xhi yhi
  set targets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_mcast.* $name] || [string match u_mcast.g_trk* $name]} continue
    if {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
      lappend targets [list $inst $yhi]
    }
  }
  place_bank mcast $targets $xlo $xhi $ylo $yhi [expr {$xlo < $centre}] $gap
}

# Unit regions
# Trials of "Cluster closure" (runs rP to rT), off by default: the registers
# of spine units held in a region of the placer each (UNIT_REGIONS_UM: name,
# a regular expression on the registers' names, then x and y of two corners
# in um). A region binds only the registers named in it; the logic between
# them has no unit in its name after flat synthesis, and clock and repair
# buffers join no region. The placer kept the other cells out of the regions,
# and every trial made the layout worse ("Cluster floorplan", Return
# pipeline).
if {[info exists ::env(UNIT_REGIONS_UM)]} {
  foreach {name pattern x0 y0 x1 y1} $::env(UNIT_REGIONS_UM) {
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] xlo ylo xhi yhi
    if {$xlo < [$die xMin] || $xhi > [$die xMax] || $ylo < [$die yMin] || $yhi > [$die yMax] || $xlo >= $xhi || $ylo >= $yhi} {
      utl::error FLW 158 "unit region $name: box $x0 $y0 $x1 $y1 um is not inside the die"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $xlo $ylo $xhi $yhi
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" || [$inst getGroup] ne "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} continue
      if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 159 "unit region $name: no register matches $pattern"
    }
    utl::info FLW 160 "unit region $name: $count registers in $x0 $y0 $x1 $y1 um"
  }
}
