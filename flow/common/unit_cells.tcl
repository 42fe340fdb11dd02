# Cells of a flat netlist by unit, from the instance names: tclsh unit_cells.tcl NETLIST DEPTH
lassign $argv netlist depth
set file [open $netlist]
set counts [dict create]
set registers [dict create]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
  if {$cell eq "module"} continue
  set parts [split $name .]
  set unit [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
  if {[llength $parts] == 1} { set unit (top) }
  dict incr counts $unit
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr registers $unit }
}
close $file

set total 0
set flops 0
puts [format "%-28s %8s %10s" unit cells registers]
foreach unit [lsort [dict keys $counts]] {
  set regs [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts [format "%-28s %8d %10d" $unit [dict get $counts $unit] $regs]
  incr total [dict get $counts $unit]
  incr flops $regs
}
puts [format "%-28s %8d %10d" total $total $flops]
