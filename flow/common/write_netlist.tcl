# Netlist of a layout for the equivalence check, without the ports in REMOVE_PORTS
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(NETLIST_OUT)
