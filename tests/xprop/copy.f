rtl/tdma_rf_128x64.sv
rtl/tdma_sram_64x256.sv
rtl/tdma_copy_rr.sv
rtl/tdma_copy_mac.sv
rtl/tdma_copy_intake.sv
rtl/tdma_copy_desc_cache.sv
rtl/tdma_copy_setup.sv
rtl/tdma_copy_rows.sv
rtl/tdma_copy_chunks.sv
rtl/tdma_copy_walker.sv
rtl/tdma_copy_issue.sv
rtl/tdma_copy_front.sv
rtl/tdma_copy_track.sv
rtl/tdma_copy_free.sv
rtl/tdma_copy_merge.sv
rtl/tdma_copy_staging.sv
rtl/tdma_copy_sched.sv
rtl/tdma_copy_barrier.sv
rtl/tdma_copy.sv
