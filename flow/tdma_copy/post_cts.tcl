# Macro clock pins onto the register tree
# Each macro clock pin gets a buffer of its own at the pin, fed from the net
# that feeds the leaf buffer nearest it, so that it is clocked with the
# registers around it. Hung on a leaf net directly, two register files (25 fF
# a pin) took 130 fF and 125 ps of slew from one leaf buffer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

proc clock_leaves {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
        incr buffers
      }
    }
  }
  if {!$buffers} { lappend leaves $net }
  return [lsort -unique $leaves]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set count 0
foreach entry $::macro_clocks {
  lassign $entry name mterm net_name
  set pin [[$block findInst $name] getITerm $mterm]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set driver [leaf_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 953 "clock tree: no leaf buffer for macro $name"
  }
  set feed [[[$best getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 [format "clock tree: %s/%s on its own buffer, fed beside %s, %.1f um away" \
    $name [$mterm getName] [[$best getInst] getName] [expr {double($best_distance) / $units}]]
  incr count
}
global_connect
detailed_placement

# Repair after the clock tree
# Port delays count from the mean clock arrival once the tree exists, so the
# constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(COPY_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
