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
