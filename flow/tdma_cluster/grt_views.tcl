# Netlist and estimated parasitics of the globally routed top
read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_RC)
source $::env(LAYER_RC)
write_verilog $::env(NETLIST_OUT)
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
