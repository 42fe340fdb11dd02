# Setup repair at placement
# The stock flow only repairs slew and load here. Timing is repaired too, so
# that the placed slack already reflects the port budgets.
estimate_parasitics -placement
repair_timing_helper -setup

# Output ports without a buffer
# The port buffering leaves the scan outputs, which the stitch drives from
# their test_mode gates, so each such port gets a buffer here.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set label [string trim [regsub -all {\W+} [$bterm getName] _] _]
  set inner [odb::dbNet_create $block "${label}_unbuffered"]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block $buffer_master "${label}_buffer"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 971 "port [$bterm getName] buffered"
}
global_connect
