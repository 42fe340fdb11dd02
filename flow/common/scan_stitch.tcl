# Scan stitching by location, after global placement
# One chain per scan_in bit. Flops are shared out in bands from the bottom up,
# each band walked in an even number of strips that alternate direction, so
# that every chain starts and ends at the west edge, where its ports are.
# test_mode gates each chain's end onto its scan_out.
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 912 "scan stitch: no scan_in ports"
}

# Flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set row_pitch [expr {int(0.27 * [$block getDbUnitsPerMicron])}]
set strip_height [expr {16 * $row_pitch}]

set test_mode [port_net $block test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set low [lindex $band 0 1]
  set high [lindex $band end 1]
  set strips [expr {max(1, int(round(double($high - $low) / (2 * $strip_height))))} * 2]
  set span [expr {double($high - $low + 1) / $strips}]

  # Order: even strips west to east, odd strips back
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $band {
      set index [expr {min($strips - 1, int(([lindex $flop 1] - $low) / $span))}]
      if {$index == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2 == 0} {
      set members [lsort -integer -index 0 $members]
    } else {
      set members [lsort -integer -decreasing -index 0 $members]
    }
    lappend order {*}$members
  }

  # Chain
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # Output gate
  set port [port_net $block "scan_out\[$chain\]"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  set driver [$port getFirstOutput]
  set target_net $port
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set input [$driver_inst findITerm A]
      $input disconnect
      set target_net [odb::dbNet_create $block "scan_out_gated_$chain"]
      $input connect $target_net
    } else {
      $driver disconnect
    }
  }
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $target_net
  utl::info FLW 913 "scan stitch: chain $chain has [llength $order] flops in $strips strips"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match TIE* $master_name]} continue
  set net [[$inst findITerm [expr {[string match TIELO* $master_name] ? "L" : "H"}]] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Supplies of the new gates
global_connect
