# Spine-side pin strips at their full length, after routing
# The cells were placed and routed with short strips at the west edge
# (pins.tcl), and strip_keepout.tcl kept the rest of each strip's track free
# of the partition's own M6. That keep-out goes, and the same pins now reach
# STRIP_LENGTH_UM inward, so that the top can drop onto them from M7
# anywhere over that band. Hooks run inside a procedure, hence the global
# names.
set ::strip_block [ord::get_db_block]
set removed 0
foreach obstruction [$::strip_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 936 "pin strips: $removed M6 keep-outs removed"
set ::pin_strip_length $::env(STRIP_LENGTH_UM)
source [file join [file dirname $::env(PRE_FILLCELL_TCL)] pins.tcl]
