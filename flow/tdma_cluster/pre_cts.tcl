# Clock tree set-up
# Clock wires run on M4 to M7, so they are estimated with M5's resistance
# (19 ohm/um) in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] wire_rc.tcl]

# Partition clock pins off the tree
# The trunk of post_cts.tcl feeds them, so the tree builder sees only the
# spine's registers and clock gates.
set ::partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tdma_copy"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 131 "clock tree: [$inst getName]/clk has no clock net"
  }
  lappend ::partition_clocks [$inst getName]
  $pin disconnect
}
utl::info FLW 132 "clock tree: [llength $::partition_clocks] partition clock pins taken off the clock net"

# Far sinks (trial of "Cluster closure", run fC; off when
# CLOCK_FAR_UM is empty)
# The registers and clock gates of clk farther than CLOCK_FAR_UM from the clk
# port (x plus y), in the top band and the upper edge strips, set the depth
# of the whole tree: the builder pads the near sinks to their wire. They are
# moved behind a buffer of their own, clk_far_root, placed at their centre,
# whose tree the builder makes apart; post_cts.tcl then feeds it from the
# trunk's branch point and balances it like the upper output banks.
if {[info exists ::env(CLOCK_FAR_UM)] && $::env(CLOCK_FAR_UM) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bbox [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set px [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set py [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set far {}
  set clk_net [[$block findBTerm clk] getNet]
  set sx 0
  set sy 0
  foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $px) + abs($y - $py) > $::env(CLOCK_FAR_UM) * $units} {
      lappend far $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far]} {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set root [odb::dbInst_create $block $master clk_far_root]
    set net [odb::dbNet_create $block clk_far]
    $net setSigType CLOCK
    [$root findITerm A] connect $clk_net
    [$root findITerm Y] connect $net
    set ::far_sinks {}
    foreach iterm $far {
      lappend ::far_sinks [[$iterm getInst] getName]
      $iterm disconnect
      $iterm connect $net
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    $root setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $root setPlacementStatus PLACED
    detailed_placement
  }
  utl::info FLW 133 "clock tree: [llength $far] sinks farther than $::env(CLOCK_FAR_UM) um from the clk port moved behind clk_far_root"
}
