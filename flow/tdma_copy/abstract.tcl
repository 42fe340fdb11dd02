# Abstract of the routed partition: its LEF, or the Liberty view of one corner
read_db $::env(DATABASE)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  source $::env(COPY_SDC)
  set_propagated_clock [all_clocks]

  # Extraction reaches the timer only through a SPEF file in the router.
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF_OUT)
  read_spef $::env(SPEF_OUT)

  report_clock_latency
  write_timing_model -library_name tdma_copy_$::env(CORNER) -cell_name tdma_copy $::env(LIB_OUT)
}
