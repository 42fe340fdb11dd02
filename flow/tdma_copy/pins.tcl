# Pin placement
# Spine-side ports go on the west edge as M6 strips that reach
# STRIP_LENGTH_UM inward, so that the top can drop onto each of them from M7.
# With 3 um strips only about 47 M7 tracks could reach the pins, against 478
# spine-side wires; with 36 um strips, 562 M7 tracks per column had to carry
# both partitions' 958 wires, and the top did not route on M2 to M7. Over
# the staging column the strips leave the partition's own wires alone, since
# no wire has to cross the column. Core-side ports go on the east edge on M4.
# Pins are ordered by y only, so one order serves the R0 and the mirrored (MY)
# copies. clk sits at the middle of the west edge, the same point in every
# copy. West pins skip the M6 supply straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $units}]

# Bits of the ports that match a pattern, lowest index first
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  if {![llength $bits]} {
    utl::error FLW 931 "pin placement: no port matches $pattern"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc port_list {block patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_bits $block $pattern]
  }
  return $names
}

# M6 supply straps, as the grid script lays them: a pair every pitch, the
# first centred on the offset. Hooks are sourced inside a procedure, so the
# strap figures are global.
set ::strap [dict create bottom $core_bottom pitch $::env(STRAP_M6_PITCH) width $::env(STRAP_M6_WIDTH) \
  spacing $::env(STRAP_M6_SPACING) offset $::env(STRAP_M6_OFFSET) clearance 0.2]
proc clear_of_straps {y} {
  dict with ::strap {
    set phase [expr {fmod($y - $bottom - $offset + $width / 2, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    set covered [expr {2 * $width + $spacing}]
    expr {$phase > $covered + $clearance && $phase < $pitch - $clearance}
  }
}

# West edge: M6 tracks at 0.016 + 0.064 k, a pin on every third
set m6_offset 0.016
set m6_pitch 0.064
set west_step 3
# The strips are short while the cells are placed, and pin_strips.tcl
# lengthens them before routing. The router reaches a port only at the die
# edge, and the placer puts a port's buffer by the middle of its pin: with
# 72 um strips from the start, the buffers stood 36 um in and their wires ran
# back to the edge, and the ports missed their budgets by up to 39 ps.
if {[info exists ::pin_strip_length]} {
  set strip_length $::pin_strip_length
} else {
  set strip_length $::env(PLACE_STRIP_UM)
}
set clock_y [expr {$m6_offset + round(($die_top / 2 - $m6_offset) / $m6_pitch) * $m6_pitch}]

set lower [port_list $block {spine_trk_valid spine_trk_tag* spine_trk_entry* spine_sec_valid spine_sec_ready \
  spine_sec_last spine_sec_mcast spine_sec_dest* spine_sec_tag* spine_sec_addr* spine_sec_entry* \
  spine_free_valid spine_free_tag*}]
set middle [port_list $block {spine_ret_valid spine_ret_error spine_ret_tag* spine_ret_data*}]
set upper [port_list $block {spine_err* rst_n test_mode scan_en scan_in* scan_out*}]

set track [expr {int(round((8.0 - $m6_offset) / $m6_pitch))}]
set clock_placed 0
foreach name [concat $lower $middle $upper] {
  while {1} {
    set y [expr {$m6_offset + $track * $m6_pitch}]
    if {!$clock_placed && $y >= $clock_y - $west_step * $m6_pitch} {
      place_pin -pin_name clk -layer M6 -location [list [expr {$strip_length / 2}] $clock_y] \
        -pin_size [list $strip_length 0.032]
      set clock_placed 1
      set track [expr {int(round(($clock_y - $m6_offset) / $m6_pitch)) + $west_step}]
      continue
    }
    if {[clear_of_straps $y]} break
    incr track
  }
  place_pin -pin_name $name -layer M6 -location [list [expr {$strip_length / 2}] $y] \
    -pin_size [list $strip_length 0.032]
  incr track $west_step
}
if {!$clock_placed || ![clear_of_straps $clock_y]} {
  utl::error FLW 932 "pin placement: clk could not go to the middle of the west edge"
}

# East edge: M4 tracks at 0.012 + 0.048 k, a pin on every third
set m4_offset 0.012
set m4_pitch 0.048
set east [port_list $block {bar_valid bar_error bar_id* bar_bytes*}]
for {set bank 0} {$bank < 8} {incr bank} {
  lappend east "spad_grant\[$bank\]"
  for {set bit [expr {4 * $bank}]} {$bit < 4 * $bank + 4} {incr bit} { lappend east "spad_wr_be\[$bit\]" }
  for {set bit [expr {12 * $bank}]} {$bit < 12 * $bank + 12} {incr bit} { lappend east "spad_wr_addr\[$bit\]" }
  for {set bit [expr {32 * $bank}]} {$bit < 32 * $bank + 32} {incr bit} { lappend east "spad_wr_data\[$bit\]" }
}
lappend east {*}[port_list $block {cmd_ready cmd_valid cmd_data*}]

set track [expr {int(round((6.0 - $m4_offset) / $m4_pitch))}]
foreach name $east {
  set y [expr {$m4_offset + $track * $m4_pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - 0.25}] $y] -pin_size {0.5 0.024}
  incr track 3
}

# Every port placed exactly once
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1} {
    utl::error FLW 933 "pin placement: port [$bterm getName] has [llength [$bterm getBPins]] pins"
  }
}
utl::info FLW 934 "pin placement: [llength [concat $lower $middle $upper]] west pins and clk, [llength $east] east pins"
