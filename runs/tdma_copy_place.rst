Copy partition, first placement
===============================

This run took the full copy partition (8 window slots) from RTL through
synthesis, the floorplan, scan swap, global placement, scan stitching,
placement repair and detailed placement, with the clock at 943 ps from the
start. It was made by ``make tdma_copy-place``, then ``tdma_copy-picture``
and ``tdma_copy-equiv``, on 4 synthesis and 8 layout threads.

Synthesis, slow corner, LVT and RVT (no SLVT):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (flat)
     - 29,817
   * - registers
     - 8,006
   * - area, macros included
     - 7,460 um²
   * - slack by the synthesis estimate
     - -100 ps, on ``spine_sec_valid`` to its port

Cells by unit came from a second synthesis that keeps the modules apart
(30,259 cells in all):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - address walker (setup with its multiply-accumulate, rows, chunks, merge)
     - 10,712
   * - bank scheduler and swizzle
     - 8,498
   * - return staging with its pick
     - 3,897
   * - descriptor cache
     - 1,861
   * - request issue
     - 1,744
   * - barrier update with its pick
     - 1,454
   * - tag release with its pick
     - 1,127
   * - command intake
     - 674
   * - tracking table
     - 220
   * - top level, macros and the clock gate wrappers
     - 72

Placement results, at the slow corner with ideal clocks, 5% derates and
28 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold WNS
     - utilization
   * - after global placement and stitching
     - -59.3 ps
     - -350 ps
     - 9.5 ps
     - 55.8%
   * - after placement repair and legalization
     - +6.5 ps
     - 0
     - 19.1 ps
     - 55.5%

The report lines of the placed partition::

    check constraints_match      pass
    check unconstrained_endpoints pass  0 endpoints
    check macros                 pass  6 macros
    check supply_pins            pass  0 supply pins on no supply net
    check pins_clear             pass  0 pin shapes on a strap
    timing wns_ps 6.5
    area cells 34309 cell_um2 5405 macro_um2 2961 core_um2 15085 utilization_pct 55.5

Global placement left the sector outputs late (``spine_sec_addr[18]`` at
-59 ps against its 750 ps budget) and the request issue's output registers,
which the ready input enables, at -18 ps. Setup repair after the stock
slew and load repair (``flow/tdma_copy/place_repair.tcl``) resized 5,049
cells, mostly from RVT to LVT, and removed 305 buffers. The worst path now
runs from ``spine_sec_ready`` to ``u_front.u_issue.spine_sec_entry[16]`` with
6.5 ps to spare. The four scan chains hold 2,001 or 2,002 flops each.

The first tries failed, and each failure was mended before this run. The
scan output gates added after the grid had no supply (8 pins on no supply
net), so the stitching now ends with a global connect. A placement blockage
over the channel between the macro columns held 508 end caps, which stopped
legalization, so the channel is now exactly as wide as the two row halos and
holds no rows. The grid's macro halo overlapped the rows beside the
descriptor cache and was narrowed to 0.5 um. The path from ``test_mode``
through the scan output gate missed by 82 ps while the test ports had half a
period each way, so they now have 300 ps.

Early sign-off (``signoff run --early``) of this DEF passed lock, placement
(taps), sdc, constrained and exceptions, with a design description written
for the run in the build folder, because the partition's own is not in the
repository yet. Equivalence of the globally placed netlist, scan included,
with the RTL passed with scan enable and test mode held at 0 and the scan
outputs left out.

The placement checks were seen to fail on bad inputs: with the descriptor
cache turned to R90 the macro check (and the VSS grid check) failed, and with
a misspelt port pattern and the ``spine_err`` output delays taken out of a
copy of the constraints, the match check and the unconstrained-endpoint check
(3 endpoints) failed. Each run exited 1.

We also took the same placement through the clock tree once, with the
constraints read again after the tree and setup and hold repair
(``flow/tdma_copy/post_cts.tcl``), to try the hook. That is a trial, not a
result of this stage. The tree has 250 to 267 ps of insertion delay (the plan
allows 200 ps) and 17 ps of skew. Timed again with propagated clocks and
placement parasitics, setup was -45 ps (TNS -4.1 ns) and hold +10.8 ps, after
2,191 hold buffers. The two worst groups were:

.. list-table::
   :header-rows: 1

   * - path
     - slack after the tree
     - cause
   * - ``spine_trk_valid`` to the enable of ``u_track.u_spine_gate``
     - -45 ps
     - the port drives a clock gate's enable, which is checked against the
       gate's own clock pin, about 150 ps ahead of the registers' mean arrival
       from which the 740 ps budget counts
   * - ``spine_sec_ready`` to ``u_front.u_issue.spine_sec_entry[*]``
     - -33 ps
     - the ready enables about 130 output and spare registers in the same
       cycle

Not checked in this run: routing, hold at the fast corner, the shift mode's
timing, and timing after extraction. Placement timing has an ideal clock, so
the port budgets count from the clock edge and not yet from the mean
arrival.

.. image:: tdma_copy_place.png
