Copy partition, clock tree to routed GDS
========================================

This run took the copy partition from the current RTL (window of 4 slots,
ungated input registers for returns and tracking writes) through synthesis,
placement, the clock tree, global and detailed routing, the ECO stage, fill,
the GDS merge and the abstract, with ``make tdma_copy-gds`` on 4 synthesis
and 8 layout threads. The whole flow takes about four minutes, and a fresh
clone gave the same DEF byte for byte. Synthesis gave 26,265 cells and 6,706
registers. The routed partition has 30,330 cells without fill and taps, and
51.6% of the core is taken by cells, taps and macros. The whole sign-off then
ran on it (``signoff run signoff/tdma_copy.toml -j 4``).

Clock tree
----------

A tree of BUFx12 alone, with the clock wires estimated on M5, still had 258
to 265 ps of insertion, much as the earlier trial (250 to 267 ps). Its report
showed two padding levels of single-fanout buffers on every ungated branch.
They matched the gated branches, where each ICGx1 drove a branch of up to 340
registers and needed a buffer level below it. Sizing the twelve gates to
ICGx4 and letting the tree use BUFx16f and BUFx24 as well took the insertion
to about 190 ps with the slow corner alone. With the fast corner loaded too,
as in the flow, a skew limit of 20 ps made the tree builder pad the tree to
seven levels (212 to 217 ps). At 30 ps it has five levels (174 to 190 ps)
and a skew of 16 ps, well inside the port registers' 47 ps.

The macros first sat on leaf nets of the register tree, and two register
files (25 fF a clock pin) on one leaf buffer gave 125 ps of clock slew. Each
macro clock pin now gets a buffer of its own, fed beside the nearest leaf
buffer, and the macros stand within 5 ps of the registers' mean arrival.

From the routed partition (``build/tdma_copy/final_clock.rpt``)::

    corner   registers   root_ps    min_ps    max_ps   mean_ps insert_ps   skew_ps port_regs port_off_ps
    slow          6706      40.4     198.7     214.8     206.2     174.4      16.1      1444       7.8
    typical       6706      28.1     145.6     158.8     151.0     130.6      13.2      1444       6.9
    fast          6706      21.9     115.2     128.9     121.4     107.0      13.6      1444       6.5
    clock_slew_typical_ps 30.3 at u_front.u_walker.u_rows.address2[7]$_DFFE_PP_/CLK

Latencies count through the BUFx4 driving cell of the constraints, which
stands for the top's last buffer, and through the 36 um ``clk`` strip. From
the tree's root the insertion is at most 174 ps at the slow corner, and the
slow Liberty view, written without the driving cell, has 149 to 178 ps from
the ``clk`` pin.

Hold
----

With a ``-min`` of 30 ps on the functional inputs, derived in the budget
document, the tree and global-route repairs added 1,138 hold buffers, against
2,191 in the trial with every ``-min`` at 0. Most sit on the scan shift paths
(QN to SI of the next flop, timed in the flow with the test inputs free) and
on the register files' write inputs.

Routing
-------

The spine-side pins had just been made 36 um long for the top's M7 access,
from the west edge inward. With the staging and tracking arrays in two
columns there, the first column's wires crossed the second on M6, the only
horizontal layer over a macro, beside a pin strip on every third track.
Detailed routing stopped with 1,109 violations (Tie, Cut Spacing,
EolKeepOut and Short, at x = 10 to 25 um). Three tries did not help the two
columns enough: strips starting 24.3 um in routed clean once, but put the pins
off their edge and took the top's global route 38.5% over capacity; BUFx4 on
every spine-side output gave 216 and 340 violations at the second column's
pin edge; a soft placement blockage beside that edge gave 224. The four
staging arrays now stand in one column, with the tracking table on the south
edge 60 um in. At 40 um in, its pin edge met the ends of the strips and left
335 violations. At 60 um routing closes with none.

Setup read 16 to 28 ps worse after extraction than at global route, on the
path from ``spine_sec_ready`` into the request issue and on the
``spine_sec_*`` outputs, whose BUFx2 port buffers drive the 36 um strips. The
repairs up to global route now keep 35 ps of setup in hand, and the ECO stage
(``flow/tdma_copy/route_eco.tcl``) reads the extracted parasitics, reads the
constraints again and repairs what is left. In an earlier layout it took
``spine_sec_dest[0]`` from -12.2 to +0.7 ps by resizing six cells and routing
16 nets again. In this run it found nothing to repair::

    [INFO FLW-0961] ECO before: worst setup slack 3.8 ps, 0 endpoints below 0
    [INFO FLW-0961] ECO before: worst hold slack 6.7 ps, 0 endpoints below 0
    [INFO FLW-0962] ECO: nothing to repair

Earlier sign-off runs
---------------------

The first whole sign-off, on the two-column floorplan, failed ``ir`` with
1.48% on VDD and 1.77% on VSS at a staging array, against the partition's
1.0%. A register file draws about 9 mW, and it reaches the M6 straps only
through the narrow M5 straps above it, which stood every 5.4 um. At 2.7 um the
next run read 0.82% and 0.87%. The first run also failed ``structure`` on the
reserved command bits 31:27, which are now listed as allowed unread inputs,
and ``gatesim`` at the first cycles of every test on both the synthesized and
the routed netlist. The ``gatesim`` failure did not come back in later runs,
on a testbench that had changed in between. The one-column floorplan with the
20 ps skew limit passed every check but ``record`` (setup +7.9 ps, hold
+9.7 ps, mean latency 230 ps through the driving cell).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (slow)
     - TNS
     - hold (fast)
     - overflow
     - DRC
     - area
     - insertion
     - port registers
   * - trial tree (first placement record)
     - -45 ps
     - -4.1 ns
     - +10.8 ps
     - not routed
     - not routed
     - 55.5%
     - 250 to 267 ps
     - not measured
   * - placed, ideal clock
     - +23.3 ps
     - 0
     - +20.0 ps
     -
     -
     - 50.3%
     -
     -
   * - clock tree, placement parasitics
     - +13.6 ps
     - 0
     - +2.5 ps
     -
     -
     -
     - 175 ps
     - 6.0 ps
   * - global route
     - +16.8 ps
     - 0
     - +8.9 ps
     - tightest area 101%, none above 100% on 0.1% of the die
     -
     -
     -
     -
   * - routed and extracted
     - +5.0 ps
     - 0
     - +6.7 ps
     - 0
     - 0
     - 51.6%
     - 174 ps
     - 7.8 ps
   * - sign-off
     - +9.7 ps
     - 0
     - +6.0 ps
     -
     - 0
     - 51.6%
     - 201 ps mean, through the driving cell
     - 7.8 ps

The global-route slack is the repair's own figure. The clock tree and routed
rows come from ``scripts/clock_report.tcl`` with the sign-off constraints.

The whole sign-off passed 27 checks and failed one, ``record``, because
``runs/signoff.csv`` had no row for the partition yet. A run with
``--record`` wrote the row, and the next whole run on the same layout ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdma_copy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures: setup
+9.7 ps from ``spine_sec_ready`` to ``u_front.u_issue.spine_sec_mcast`` (the
RTL-bound path of the first placement), hold +6.0 ps on a scan shift path at
the fast corner, clock skew 16 ps, port registers within 7.8 ps of the mean,
clock slew 29.6 ps, static drop 0.87%, 62.3 mW, and no DRC marker outside the
24,327 that stock blocks also have. Not checked or only sampled: the DRC deck ran on 36 of the
die's 176 windows, LVS traced metal to the cells' pins with the macros as
black boxes and no device extracted, and slack through the SRAM and register
files rests on their typical-only views, so it is an estimate. Flat timing
with the cluster was not run, and hold inside a block has read 4 to 6 ps
worse there than alone, which leaves little of the hold margin.

Pin strips of 72 um
-------------------

The top did not route with signals on M2 to M7 on 36 um strips ("Cluster,
route"), since the 562 M7 tracks over a column's pin band had to carry both
partitions' 958 wires. The strips now reach 72 um in (1,125 tracks). These
runs rebuilt the partition from the same netlist, ``make tdma_copy-gds`` on 8
layout threads, about three minutes each. Slack is the flow's own extraction
at the slow corner (``build/tdma_copy/final_clock.rpt``), which has read 5 to
30 ps worse than sign-off.

.. list-table::
   :header-rows: 1

   * - pins while placed and routed
     - budgets
     - worst path
     - setup
     - router faults
   * - 72 um strips throughout
     - initial
     - ``spine_sec_ready`` into the request registers; the router reached
       ``spine_sec_ready`` at x = 36 um, its buffer stood at x = 15 um
     - -17.4 ps (-6.3 ps in sign-off)
     - 0
   * - the same, setup margin 50 ps
     - initial
     - output ``spine_sec_addr[20]``: its buffer at x = 32 um, the wire run back
       to the pin's end at the edge
     - -38.0 ps
     - 0
   * - 1 um pins at the edge, lengthened before routing
     - initial
     - ``spine_trk_entry[23]``, 24.9 fF on the port
     - -21.8 ps
     - 0
   * - 1 um pins and a keep-out on each strip's track, lengthened after the ECO
     - initial
     - ``spine_trk_entry[23]``: the ECO had +17.4 ps with the short pins, and
       each strip then added about 20 fF
     - -22.6 ps
     - 1,916 at the joints of pin and keep-out, gone once lengthened
   * - the same, lengthened before the ECO extracts
     - initial
     - ``spine_trk_entry``
     - -14.6 ps
     - 0
   * - the same
     - spine side rebudgeted, return 760 ps
     - ``spine_ret_data[48]``: 183 ps left, an HB1 input buffer for hold
     - -16.5 ps
     - 0
   * - the same, a 0.3 um gap between pin and keep-out
     - return 700 ps
     - two strips touched other nets' wires in the gap; extraction stopped
     - none
     - 0, then 2 shorts
   * - keep-out abutting the pin again
     - return 700 ps
     - request registers from ``spine_sec_ready``
     - -2.3 ps
     - 0
   * - the same
     - core inputs from 5 ps (hold)
     - request registers
     - -2.6 ps, sign-off +33.2 ps
     - 0

The router reaches a port only at some access point of its pin, which for a
72 um strip was sometimes its middle and sometimes its end at the edge, while
the placer put the port's buffer by the pin's middle. Short pins during
placement and routing put the buffers by the edge and the access points
there. The strips are real metal of their nets, so they add their
capacitance to the ports, and the ECO must see it: it now lengthens the pins
before it extracts. The rebudget of the spine side (doc/budgets.rst) is in
the constraints, with the return inputs at 700 ps.

Sign-off of the last row, whole (``signoff run signoff/tdma_copy.toml -j 4``):
every check passed but ``sdc``, since ``signoff/tdma_copy.toml`` still held
the initial port budgets, and ``record``, since the figures had moved. With
the budgets of the rebudget in ``signoff/tdma_copy.toml``, the same layout
passed whole with ``--record``::

    SIGNOFF PASS tdma_copy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +33.2 ps, hold +5.9 ps, port registers within 7.0 ps of
the mean at the slow corner, clock slew 35.1 ps, static drop 0.84% (VDD) and
0.87% (VSS) against 1.0%, 62.2 mW, wire 217,900 um (229,550 um before), cell
area 4,745 um². The picture below is this layout.

.. image:: tdma_copy_route.png
