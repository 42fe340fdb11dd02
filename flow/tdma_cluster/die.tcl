# Die and core of tdma_cluster from the partition's size

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster tdma_copy]
if {$partition eq "NULL"} {
  utl::error FLW 101 "tdma_copy has no LEF view"
}
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$partition getWidth]) / $dbu}]
set height [expr {double([$partition getHeight]) / $dbu}]

# Two partitions a side, the spine channel between the columns, the pair
# channel between the rows, a band below and above, and a strip outside each
# column for the core ports' buffers
set die_width [expr {2 * $::env(EDGE_STRIP_UM) + 2 * $width + $::env(SPINE_CHANNEL_UM)}]
set die_height [expr {$::env(BOTTOM_BAND_UM) + 2 * $height + $::env(PAIR_CHANNEL_UM) + $::env(TOP_BAND_UM)}]

# The rows keep a margin of two rows from the die edge, so that no rail or
# strap end reaches past it; the bands and strips above include it.
set margin $::env(CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "tdma_cluster die %.3f x %.3f um (height / width %.3f), partition %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $width $height]
