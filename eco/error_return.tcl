# Partition ECO: spine_err bit 1 from a picked DATA sector with its error flag
# The frozen layout registers reset_n_q & return_valid_q & return_error_q
# into spine_err_q[1] through one AND3. A new AND3 of reset_n_q, pick_valid
# and a new NOR3 of ~pick_error and the picked entry's kind bits
# (read_entry[45:44], DATA = 0) takes its place at the flop, so that
# D = reset_n_q & pick_valid & pick_error & (kind == DATA).
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error ECO 1 "no instance $name" }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 2 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The register a net comes from, through buffers and inverters
proc source_register {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set inst [driver $net]
    if {$inst eq "NULL"} { return "" }
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master] && ![string match {HB*} $master]} {
      return [$inst getName]
    }
    set net [pin_net $inst A]
  }
  return ""
}

# The frozen gate, checked against what it must be
set flop [find_inst {spine_err_q[1]$_SDFF_PP0_}]
set gate [driver [pin_net $flop D]]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "AND3x1_ASAP7_75t_R"} {
  utl::error ECO 3 "spine_err_q\[1\] is not fed by the AND3x1 of the frozen layout"
}
set sources [dict create]
foreach pin {A B C} {
  dict set sources [source_register [pin_net $gate $pin]] $pin
}
foreach register {u_staging.return_error_q$_DFF_P_ u_staging.return_valid_q$_SDFF_PP0_ reset_n_q$_DFF_P_} {
  if {![dict exists $sources $register]} {
    utl::error ECO 4 "[$gate getName] has no input from $register"
  }
}

# Nets of the new function
# pick_valid in its true polarity is the output of an inverter on the
# register's QN; ~pick_error is the QN itself.
set valid_qn [pin_net [find_inst {u_staging.pick_valid_q$_SDFF_PP0_}] QN]
set pick_valid NULL
foreach iterm [$valid_qn getITerms] {
  set inst [$iterm getInst]
  if {[string match {INV*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set pick_valid [pin_net $inst Y]
    break
  }
}
if {$pick_valid eq "NULL"} { utl::error ECO 5 "no inverter of pick_valid_q's QN" }
set pick_error_n [pin_net [find_inst {u_staging.pick_error_q$_DFFE_PP_}] QN]
set table [find_inst u_track.u_table.u_macro]
set kind1 [pin_net $table {rdata_out[45]}]
set kind0 [pin_net $table {rdata_out[44]}]

# Cells and fill as they stand
set before [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { dict set fillers [[$inst getMaster] getName] 1 }
}
remove_fillers
# The top routes on M6 over the partition's pin band, round the partition's
# own M6 there, so each of its M6 shapes over any copy of the partition
# (ECO_KEEPOUT, from eco/top_m6.py) is kept clear while the changed nets are
# routed, and is taken out again before the database is written.
# They stand in as the fixed wires of a net of their own, which the router
# keeps its spacing to. eco/top_m6.py leaves out the shapes on the next track
# to a wire of the partition, since the router reads its end-of-line and
# non-default spacings to them as violations and moves the partition's wires,
# the clock's among them; a first round's clashes with those are added back
# for the second (flow/tdma_copy.mk).
set keepout_layer [[$db getTech] findLayer $::env(ECO_KEEPOUT_LAYER)]
set keepout [odb::dbNet_create $block eco_top_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout FIXED]
set count 0
set file [open $::env(ECO_KEEPOUT)]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line x1 y1 x2 y2
  odb::dbSBox_create $keepout_wire $keepout_layer $x1 $y1 $x2 $y2 STRIPE
  incr count
}
close $file
utl::info ECO 15 "$count shapes on $::env(ECO_KEEPOUT_LAYER) where the top has wires"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# The change
# A new AND3 of reset_n_q, pick_valid and a new NOR3 of ~pick_error and the
# kind bits drives the flop. The frozen AND3 stays in place with its inputs,
# and its output, which fed only the flop, is left open, so that the nets of
# its inputs keep their wires.
set reset_n [pin_net $gate [dict get $sources {reset_n_q$_DFF_P_}]]
set old_d [pin_net $gate Y]
set nor [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_R] eco_return_error_nor]
set and [odb::dbInst_create $block [$db findMaster AND3x1_ASAP7_75t_R] eco_return_error_and]
set kind_ok [odb::dbNet_create $block eco_return_error_kind]
set new_d [odb::dbNet_create $block eco_return_error]
[$nor findITerm A] connect $pick_error_n
[$nor findITerm B] connect $kind1
[$nor findITerm C] connect $kind0
[$nor findITerm Y] connect $kind_ok
[$and findITerm A] connect $kind_ok
[$and findITerm B] connect $pick_valid
[$and findITerm C] connect $reset_n
[$and findITerm Y] connect $new_d
[$flop findITerm D] disconnect
[$flop findITerm D] connect $new_d
[$gate findITerm Y] disconnect
set rewired [list $pick_error_n $kind1 $kind0 $pick_valid $reset_n $kind_ok $new_d]
foreach inst [list $nor $and] {
  $inst setOrient [$gate getOrient]
  $inst setLocation {*}[$gate getLocation]
  $inst setPlacementStatus PLACED
}
if {[$old_d getWire] ne "NULL"} { odb::dbWire_destroy [$old_d getWire] }
odb::dbNet_destroy $old_d
global_connect
utl::info ECO 10 "[$flop getName]/D from eco_return_error_and; [$gate getName]'s output left open"

# Legal places, and the wires of every changed net
detailed_placement
check_placement
set changed [dict create]
foreach net $rewired { dict set changed [$net getName] $net }
set kept [dict create]
foreach net [list $pick_error_n $kind1 $kind0 $pick_valid $reset_n] { dict set kept [$net getName] 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  utl::info ECO 11 "placed or moved: $name [[$inst getMaster] getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[dict exists $kept $name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info ECO 12 "[dict size $changed] nets routed again: [lsort [dict keys $changed]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
# Every changed net routed, with no violation left
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} { utl::error ECO 13 "$name has no wire after routing" }
}
# The top's shapes stand as another net than the pins that they reach, and
# as rectangles that overlap one another, so the violations among them and
# with the partition's own shapes are not the ECO's; any violation of a
# changed net is.
set file [open $::env(REPORT_DIR)/eco_drc.rpt]
set report [read $file]
close $file
set own 0
foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
  foreach name [dict keys $changed] {
    if {[string first "net:$name " "$sources "] >= 0} { incr own }
  }
}
if {$own} {
  utl::error ECO 14 "the router left $own violations of the changed nets in $::env(REPORT_DIR)/eco_drc.rpt"
}
odb::dbNet_destroy $keepout
filler_placement [dict keys $fillers]
global_connect
write_db $::env(DATABASE_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }
