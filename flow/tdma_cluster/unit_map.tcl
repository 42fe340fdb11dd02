# Spine cells of a routed or placed top by unit, for the picture and the area report
# Sourced after the top's DEF is read; sets unit(ID), count, cells and unmapped.

# Units: key, highlight group of the viewer, the group's colour, name
set units {
  intake  2 #00ffff "sector intake (g_intake)"
  group   1 #ffff00 "line grouping, request arbiter (g_group, u_arb)"
  mcast   3 #ff00ff "multicast pool (u_mcast)"
  router  4 #ff0000 "return router, output and half-way registers (u_router)"
  ahb     0 #00ff00 "AHB-Lite slave and registers (u_ahb, u_regs)"
  test    6 #800080 "reset and test (u_reset, scan_*)"
  buffers 7 #0000ff "clock tree, port and repair buffers"
}

# Unit of a cell
# The synthesis is flat, so only the registers, the clock gates and the
# cells that the layout flow adds keep a telling name. Those take the unit
# of the first rule below that their name matches. The flow's port buffers
# go with the clock tree and repair buffers. Every other cell (the
# synthesis's _N_ and the flow's remap cells) takes the unit that most of
# its loads belong to, seen through buffers. A cell whose loads reach no
# mapped cell, because it drives only ports or partition pins, takes the
# unit that most of its drivers belong to. Only mapped cells vote, so both
# steps repeat until nothing changes. What is left is counted as unmapped
# and drawn without colour.
set name_rules {
  {^g_intake\\?\[}                  intake
  {^(g_group\\?\[|u_arb\.)}         group
  {^u_mcast\.}                      mcast
  {^u_router\.}                     router
  {^u_(ahb|regs)\.}                 ahb
  {^(u_reset\.|scan_)}              test
  {^(clkbuf_|clkload|clk_)}         buffers
  {^(rebuffer|hold|load_slew|max_length|eco_slew|input|output|split|wire|repeater|fanout|max_cap)[0-9]} buffers
}

# Mapping by name
set cells {}
set by_name 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set id [$inst getId]
  lappend cells $id
  set name [$inst getName]
  foreach {pattern key} $name_rules {
    if {[regexp $pattern $name]} {
      set unit($id) $key
      incr by_name
      break
    }
  }
  if {[info exists unit($id)] && $unit($id) eq "buffers"} {
    set transparent($id) 1
  }
}

# Cells on the far side of a cell's outputs (out) or inputs (in), seen
# through the buffers. Scan and clock pins are not followed, because the
# scan chains run from register to register across the units and would pull
# the registers' neighbours along the chain.
set test_pins {SI SE CLK}
proc neighbours {inst direction} {
  global block transparent through test_pins
  set found {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    if {[lsearch -exact $test_pins [[$iterm getMTerm] getName]] >= 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      if {[lsearch -exact $test_pins [[$other getMTerm] getName]] >= 0} continue
      set next [$other getInst]
      if {[[$next getMaster] getType] ne "CORE"} continue
      set id [$next getId]
      if {![info exists transparent($id)]} {
        lappend found $id
        continue
      }
      if {![info exists through($direction,$id)]} {
        set through($direction,$id) [neighbours $next $direction]
      }
      lappend found {*}$through($direction,$id)
    }
  }
  return $found
}

proc settle {direction} {
  global block cells unit units
  set open {}
  foreach id $cells {
    if {![info exists unit($id)]} {
      lappend open $id [neighbours [odb::dbInst_getInst $block $id] $direction]
    }
  }
  set mapped 0
  while {1} {
    set changes {}
    foreach {id others} $open {
      if {[info exists unit($id)]} continue
      set votes [dict create]
      foreach other $others {
        if {[info exists unit($other)] && $unit($other) ne "buffers"} {
          dict incr votes $unit($other)
        }
      }
      set best ""
      set most 0
      foreach {key group colour title} $units {
        if {[dict exists $votes $key] && [dict get $votes $key] > $most} {
          set best $key
          set most [dict get $votes $key]
        }
      }
      if {$best ne ""} {
        lappend changes $id $best
      }
    }
    if {![llength $changes]} break
    foreach {id key} $changes {
      set unit($id) $key
      incr mapped
    }
  }
  return $mapped
}

# Mapping by loads, then by drivers
set by_loads [settle out]
set by_drivers [settle in]

# Counts for the log and the legend
set unmapped {}
foreach id $cells {
  if {[info exists unit($id)]} {
    dict incr count $unit($id)
  } else {
    lappend unmapped [[odb::dbInst_getInst $block $id] getName]
  }
}
puts "spine cells [llength $cells]: $by_name by name, $by_loads by their loads, $by_drivers by their drivers, [llength $unmapped] unmapped"
foreach {key group colour title} $units {
  set n [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
  dict set count $key $n
  puts [format "unit %-8s %6d  %s" $key $n $title]
}
puts [format "unit %-8s %6d" unmapped [llength $unmapped]]
foreach name [lrange [lsort $unmapped] 0 19] {
  puts "unmapped $name"
}

