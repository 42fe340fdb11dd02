# Clock tree set-up
# The tree is routed on M4 to M6, so it is estimated with M5's resistance
# (19 ohm/um) in place of the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# Clock gates
# The wrapper's ICGx1 would need a buffer level of its own below it, and the
# tree pads every ungated branch to match. A larger gate drives its branch's
# first level directly, which takes about 35 ps off the whole tree.
foreach gate [get_cells -hierarchical *u_icg] {
  replace_cell $gate $::env(CLOCK_GATE_CELL)
}

# Macro clock pins off the tree
# The tree builder gives macros a branch of their own that arrives well ahead
# of the registers, which costs hold buffers on every macro output. Their
# clock pins are taken off here and hung on a leaf of the register tree once
# it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 951 "clock tree: [get_full_name $pin] has no clock net"
    }
    lappend ::macro_clocks [list [$inst getName] [$iterm getMTerm] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 952 "clock tree: [llength $::macro_clocks] macro clock pins taken off the clock net"
