# Power grid of tdma_cluster: rails and M5 in the spine, M8 and M9 over all,
# M7 over the partitions down to their M6 supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)

# Spine rails and M5
# The M5 pitch is chosen so that one strap pair falls in the middle of each
# edge strip and of the spine channel, whose rows are too narrow to meet a
# strap of a fixed pitch.
set strip [expr {$::env(EDGE_STRIP_UM) - $halo_x}]
set first [expr {($::env(CORE_MARGIN_UM) + $strip) / 2}]
set span [expr {$die_width / 2 - $first}]
set m5_pitch [expr {$span / round($span / 5.4)}]
set m5_offset [expr {$first - 0.096 - $::env(CORE_MARGIN_UM)}]
define_pdn_grid -name spine -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# Supply straps over the whole block
# M9 straps of each net repeat every 8 um, VDD centred on x = 4 + 8n and VSS
# 4 um to its right, so that bumps at a 40 um pitch land on a strap of their
# net. Offsets count from the core, which starts a margin in from the die.
# The top M8 pair is centred on the top band, so that the band's short M5
# straps meet both nets over their full width. With the pattern centred in the
# die height, the VDD strap overlapped the band's rows by 0.04 um and its M5
# straps reached M8 only through stacks of three cuts at their ends.
# Where signals use M8 too, its straps stay under 0.5 um wide: a wider strap
# needs 0.5 to 1.0 um of space beside a long parallel wire, and 1.0 um straps
# 1.0 um apart leave M8 no track.
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set m8_width [expr {$::env(MAX_ROUTING_LAYER) eq "M8" ? 0.48 : 1.0}]
set m8_spacing [expr {2.0 - $m8_width}]
set top_vdd [expr {$die_height - $::env(TOP_BAND_UM) / 2 - ($m8_width + $m8_spacing) / 2}]
set m8_offset [expr {fmod($top_vdd, 4.0) - $::env(CORE_MARGIN_UM)}]
add_pdn_stripe -grid spine -layer M8 -width $m8_width -spacing $m8_spacing -pitch 4.0 -offset $m8_offset \
  -starts_with POWER -extend_to_boundary
# M9 at 2.0 um, the widest the kit allows. About half of the drop at the
# partitions is spread from the bumps in M9.
add_pdn_stripe -grid spine -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset [expr {4.0 - $::env(CORE_MARGIN_UM)}] \
  -starts_with POWER -extend_to_boundary

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
# Stacks from M5 to M8
# At most seven rows of cuts (PDN_STACK_MAX_ROWS), so that the M6 pad stays
# under the 0.64 um that M6 allows across its direction. The 0.09 um row
# pitch gives V5, V6 and V7 the same number of rows where an M5 strap ends
# inside an M8 strap. With 0.08 um V7 took one row more than V6 there, and
# its end cuts lacked M7 enclosure.
add_pdn_connect -grid spine -layers {M5 M8} -cut_pitch {0.08 0.09} -max_rows $::env(PDN_STACK_MAX_ROWS)
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M7 strap pairs over each partition at a 16 um pitch, across its whole
# width, down to its M6 supply straps. With pairs only over the core-side
# half, the current for the spine-side half ran up to 52 um sideways in the
# partition's M6 straps, and sign-off read 8.2% and 10.9% of drop there
# ("Cluster, route"). A pair takes about 25 of the M7 tracks that the spine
# buses use over the pin band, a tenth of them. The pairs are centred on the
# partition, so that one stands over its middle. Sign-off draws a partition's
# current from the middle of each of its M6 straps, and with the nearest pair
# 2.2 um away on the mirrored copies that stretch of M6 took about half of the
# top's VSS drop.
set partition [[ord::get_db] findMaster tdma_copy]
set width [expr {double([$partition getWidth]) / $dbu}]
set m7_pitch $::env(M7_STRAP_PITCH_UM)
set m7_offset $::env(M7_STRAP_OFFSET_UM)
set straps [expr {int(($width - $m7_offset - 1.408) / $m7_pitch) + 1}]
# The mirrored copies take an offset that puts their straps over the same
# places of the partition as the others', so that the pin segments of the
# top's view (band_abstract.py) can keep clear of both. With one offset for
# both, signal vias onto segments under a mirrored pair met its straps.
set offsets [dict create R0 $m7_offset MY [expr {fmod($width - 1.408 - $m7_offset, $m7_pitch)}]]
foreach orient {MY R0} {
  set m7_offset [dict get $offsets $orient]
  define_pdn_grid -name partition_$orient -macro -cells tdma_copy -orient $orient \
    -voltage_domains CORE -halo [list $halo_x $::env(MACRO_ROWS_HALO_Y) $halo_x $::env(MACRO_ROWS_HALO_Y)] \
    -grid_over_boundary
  add_pdn_stripe -grid partition_$orient -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch \
    -offset $m7_offset -number_of_straps $straps
  add_pdn_connect -grid partition_$orient -layers {M6 M7} -cut_pitch 0.08
  add_pdn_connect -grid partition_$orient -layers {M7 M8} -cut_pitch 0.08
}
