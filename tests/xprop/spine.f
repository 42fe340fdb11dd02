rtl/tdma_pkg.sv
rtl/tdma_sync.sv
rtl/tdma_clock_gate.sv
rtl/tdma_spine_reset.sv
rtl/tdma_spine_rr.sv
rtl/tdma_spine_intake.sv
rtl/tdma_spine_group.sv
rtl/tdma_spine_mcast.sv
rtl/tdma_spine_arb.sv
rtl/tdma_spine_router.sv
rtl/tdma_spine_ahb.sv
rtl/tdma_spine_regs.sv
rtl/tdma_cluster.sv
