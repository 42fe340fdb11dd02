# Spine scan chains by place, after global placement
# Chains 16 to 18 take the clk registers and chain 19 the hclk registers, so
# that no chain crosses between the clocks. Chains 0 to 15 run through the
# partitions and are wired in the RTL. Each chain starts and ends at the top
# edge, and test_mode gates its last flop onto scan_out.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 121 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Clock gate behind a clock pin, through buffers and inverters, or "" for a
# register on the free tree
proc clock_gate {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Registers by clock, and within a clock by clock gate
set domains [dict create clk {} hclk {}]
set ::gates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {![dict exists $domains $clock]} {
    utl::error FLW 122 "scan stitch: [$inst getName] is clocked from '$clock', not clk or hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
  dict set ::gates [$inst getName] [clock_gate $clock_net]
}

# Order of a group: strips of 16 rows from the top down, alternating direction
proc serpentine {flops strip_height} {
  set strips [dict create]
  set top 0
  foreach flop $flops {
    set top [expr {max($top, [lindex $flop 1])}]
  }
  foreach flop $flops {
    dict lappend strips [expr {($top - [lindex $flop 1]) / $strip_height}] $flop
  }
  set order {}
  set index 0
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 0 [dict get $strips $strip]]
    incr index
  }
  return $order
}

set strip_height [expr {int(16 * 0.27 * $units)}]
set test_mode [port_net $block test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx3_ASAP7_75t_L]
set chains [dict create clk {16 17 18} hclk {19}]

# Order of a clock's registers: the registers behind each clock gate stay
# together, in serpentine order, and the groups follow one another by the
# height of their middle. A chain then crosses from one gated branch of the
# tree to another only between groups. Stitched by place alone, the chains
# crossed branches at every few flops, and hold repair after the tree met
# 3,454 shift-path ends up to 69 ps short and stopped at its buffer limit.
proc gated_order {flops strip_height} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [dict get $::gates [[lindex $flop 2] getName]] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach flop $members { incr sum [lindex $flop 1] }
    lappend keyed [list [expr {-double($sum) / [llength $members]}] $gate]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 1]] $strip_height]
  }
  utl::info FLW 126 "scan stitch: [llength $flops] flops behind [dict size $groups] clock gates or the free tree"
  return $order
}

dict for {clock numbers} $chains {
  set order [gated_order [dict get $domains $clock] $strip_height]
  set count [llength $order]
  if {$count < [llength $numbers]} {
    utl::error FLW 123 "scan stitch: only $count $clock registers for chains $numbers"
  }
  set part 0
  foreach chain $numbers {
    set first [expr {$part * $count / [llength $numbers]}]
    set last [expr {($part + 1) * $count / [llength $numbers] - 1}]
    set members [lrange $order $first $last]
    incr part

    # A synchronizer's first stage must feed its second stage alone, so it
    # never ends a chain, where it would also drive the scan output gate.
    set end [lindex $members end 2]
    if {[string match "*sync.stage1*" [$end getName]]} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set iterm [$inst findITerm QN]
      set previous [$iterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        $iterm connect $previous
      }
    }

    # Output gate and port buffer, in place of the RTL's tie. The port
    # buffering step leaves tied outputs alone, so the buffer may be new.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      [$buffer findITerm A] disconnect
    } else {
      if {$net ne "NULL"} {
        $bterm disconnect
      }
      set name "scan_out\[$chain\]"
      if {[$block findNet $name] ne "NULL"} {
        set name "scan_out_port_$chain"
      }
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $net
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
      $buffer setLocation $x [expr {[$core yMax] - [$buffer_master getHeight]}]
      $buffer setPlacementStatus PLACED
    }
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$buffer findITerm A] connect $gated
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $gated
    utl::info FLW 125 "scan stitch: chain $chain has [llength $members] $clock flops"
  }
}

# Tie cells and buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lappend outputs $net
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

global_connect
