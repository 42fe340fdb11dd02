# Scan flop swap, after the floorplan
# Every DFFHQN becomes the SDFH of the same size and Vt, under the same name,
# with its scan enable on the scan_en port. Scan inputs stay open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG|TAPCELL)} $master_name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      utl::error FLW 902 "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
utl::info FLW 903 "scan swap: $swapped flops now have a scan twin"
