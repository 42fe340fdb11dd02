# Synthesis for either level: gatesyn tools/synth.tcl TOP OUT
# Inputs come from the environment that tools/tools.mk sets up.
lassign $argv top out
file mkdir $out

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The cell libraries come first because the first file sets the time unit (ps).
# The macros' views are typical only and come last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Register and polarity rules
# Registers keep their names and polarity so that the netlist can be matched
# to the RTL register by register, and constant or twin registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_args [list -top $top]
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_args -blackbox $box
}
foreach dir [env_list SYNTH_INCLUDE] {
  lappend rtl_args -include $dir
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_RTL)

# A counting run keeps the modules apart, so that cells can be told by unit
if {[env_list SYNTH_BY_UNIT] ne ""} {
  set_keep_hierarchy -all
}
link_design $top

# Instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_checks -group_path_count 20 -format end
report_checks -path_count 1
if {[env_list SYNTH_BY_UNIT] ne ""} {
  stat
}
