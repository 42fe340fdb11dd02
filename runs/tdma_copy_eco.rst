Copy partition ECO: error_return from picked DATA sectors
=========================================================

The partition drove ``spine_err`` bit 1 (error_return) from its return input
register, for every sector that came back with its error flag, before the
tag's entry kind was known. A descriptor fill with one errored sector
therefore set error_return as well as fill_failed (STATUS 0x60 for partition
1 where the interface wants 0x40). The RTL now takes the event from the
scheduler's pick stage, where a picked DATA entry with its error bit set is
known (commit 73c16fd, ``eco/error_return.patch``). This record is how that
change reached a signed-off layout.

A new layout of the partition
-----------------------------

Run r1 laid the partition out again from the changed RTL, and the top on its
new views, with the flow of release 1.1. The partition met every port budget
in its sign-off, but only by 4.8 ps on ``spad_grant`` (678 ps budget). At the
top the grant missed: the flow's sign-off pass read setup -36.7 ps from
``core2_spad_grant[3]`` to ``u_part2/spad_grant[3]``, 52 endpoints short,
all grant inputs, while hold kept +5.5 ps and every other path met. The
sign-off ECO leaves port paths out of its setup repair, and the top's path
is only the port buffer and two hold buffers, so it could not help::

    fail setup/func/SS: -0.036687 ns (at least 0), core2_spad_grant[3] to u_part2/spad_grant[3];
         52 of 16763 endpoints miss, by 0.6735 ns in all

The cause is in the partition. Its grant path now runs through a 32 ps hold
buffer (HB1xp67) at ``u_sched.bank_owner_q[31]``, the endpoint with the
longest path, while the shortest path, which sets the hold requirement at
the pin, goes to another register. The window that the partition's timing
view asks of the top at the grant pins grew by about 30 ps at the slow
corner. Probed on all 32 grant inputs of r1's top with sign-off's
parasitics, every one missed setup (-9 to -37 ps) with 8 to 17 ps of hold
in hand, so the top alone could not close it: the worst pin was 22 ps short
of a window that fits.

.. list-table:: Timing view of ``spad_grant[3]`` (ps, against the partition's ``clk`` pin)
   :header-rows: 1

   * - partition
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - grant slack at 678 ps (flow's extraction)
   * - run c (release 1.1)
     - -13.2
     - 137.8
     - -23.9
     - 96.5
     - +28.5
   * - r1, the changed RTL
     - 19.1
     - 132.3
     - -10.4
     - 93.9
     - +1.5
   * - r2, grant laid out at 710 ps
     - -1.4
     - 123.1
     - -19.0
     - 90.3
     - +24.1
   * - r3, grant laid out at 740 ps
     - -31.7
     - 151.5
     - -32.5
     - 103.9
     - +30.9

Runs r2 and r3 gave the partition's layout a tighter grant budget than the
678 ps handed over, on a scratch copy of the constraints. Both narrowed the
window back to about run c's. r3 did it mostly by clocking the partition
later: its registers' mean arrival moved from 224 ps to 244 ps, which would
take the partition's insertion over its 200 ps. The top on r2's views went
wrong in its repair on the global routes, where a setup pass left 1,465
endpoints of the line intake 318 ps short of hold, and was stopped after
20 minutes. Neither setting was kept.

The ECO
-------

The frozen layout is release 1.1's partition (run c), which the flow makes
again byte for byte from the RTL of commit b9ed04d: ``eco/error_return.patch``
applied in reverse to a copy of ``rtl/`` (final DEF
4452090b497db1f0c3357955f9cef17b). The top is laid out on that layout's
abstract, as in release 1.1. ``eco/error_return.tcl`` then changes the routed
partition:

- It checks that ``spine_err_q[1]`` is fed by one AND3x1 whose inputs trace
  back to ``return_error_q``, ``return_valid_q`` and ``reset_n_q``.
- It adds a NOR3x1 of ``pick_error_q``'s QN and the tracking macro's
  ``rdata_out[45:44]`` (the picked entry's kind), and an AND3x1 of that,
  ``pick_valid`` (the inverter on ``pick_valid_q``'s QN) and the reset, and
  moves the flop's D onto the new AND3. The old AND3 stays, its output open.
- It legalizes the two cells and routes the seven nets that they touch.

The top routes on M6 over the partition's spine-side pin band (the western
72 um of the partition), between the partition's own M6 pin strips and
wires, so a new M6 wire of the partition there can short to the top. The
ECO is therefore made after the top is routed. ``eco/top_m6.py`` takes every
M6 shape of the top's final DEF over any of the four copies and undoes each
copy's place and mirror. The ECO holds those shapes as fixed wires of a net
of its own while it routes, then deletes that net. The same script then
checks the result: every M6 shape that the ECO added must keep the layer's
32 nm spacing from every M6 shape of the top. The top's GDS is merged with
the partition after the ECO.

The ways tried, all on the frozen layout and run gB's routed top, each read
by the clash check, by the nets whose wires changed (against the frozen
DEF) and by the partition's clock report:

.. list-table::
   :header-rows: 1

   * - keeping off the top's M6
     - M6 shapes added
     - within 32 nm of the top's
     - nets with changed wires
   * - nothing
     - 17
     - 5
     - 5 (the changed nets)
   * - routing blockages over the top's shapes, but for those within 64 dbu
       of the partition's pins and wires
     - 17
     - 5
     - 5
   * - routing blockages over the top's shapes, but for those touching the
       partition's pins and wires
     - 382
     - 0
     - 364 (the router moved others to clear blockages at pins)
   * - the router's top layer lowered to M5
     - not read
     - not read
     - 2,270
   * - every shape of the top but those touching the partition's pins and
       wires, as fixed wires
     - 54
     - 0
     - 28, ``clk`` and ``clknet_0_clk`` among them: the partition's mean
       clock arrival rose 4.0 ps at SS and 2.8 ps at FF
   * - kept: as above, but for shapes within 64 dbu of a partition wire;
       a second round adds back those that the first round's new M6 came
       within 32 dbu of
     - 39, then 41
     - 3, then 0
     - 6: the five that the ECO rewires and one neighbour (``_07991_``);
       the clock report equals the frozen layout's within 0.1 ps

With every shape held, the router took its end-of-line and non-default
spacings from the top's shapes on the next track to the partition's wires
as violations, though the merged layout of release 1.1 passes the deck
there, and moved those wires, the clock root's among them. Leaving out the
shapes on the next track stops that, and the two rounds put back the few
that the new wires would otherwise reach: in the kept run the first round
came within spacing of seven such shapes, on three wires.

Its sign-off is ``signoff/tdma_copy-eco.toml``, which holds the layout to
the frozen one with ``[frozen]``.

Sign-off
--------

.. image:: tdma_copy_eco_route.png
   :width: 240

The partition after the ECO (``make tdma_copy-eco-picture``); the two new
cells sit in the spine-side band, where the frozen AND3 stood.

Both levels were signed off with ``--record`` on the build of release 1.2
(README, section "Release 1.2"): ``signoff run signoff/tdma_copy-eco.toml
-j 4 --record`` and ``signoff run signoff/tdma_cluster.toml -j 4
--record``, side by side. Excerpt of the partition's report::

    PASS  frozen       6 of 6 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  lvs          7 of 7 items passed, 202 s
    PASS  routing      6 of 6 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  slack        36 of 36 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 1875 s
    figures: synth_cells=26118 die_area_um2=14817 cell_area_um2=4784.8 wire_length_um=2.2139e+05
             power_mw=62.342 period_ns=0.943 setup_slack_ns=0.031763 hold_slack_ns=0.00172
    SIGNOFF PASS tdma_copy-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of its ``report.json``::

    frozen ports | 0 changes          frozen clock_tree | 0 changes
    frozen pins | 0 changes           frozen placement | 0 changes
    setup/func/SS | 0.031763 ns, spad_grant[1] to u_sched.bank_owner_q[4]$_SDFFE_PP0P_/D
    hold/func/FF  | 0.00172 ns, spad_grant[2] to u_sched.bank_valid_q[2]$_SDFF_PP0_/D

Against run c's whole sign-off of release 1.1 the setup slack moved from
31.806 to 31.763 ps, hold from 1.721 to 1.720 ps, the cell area by
0.25 um² and the wire length by 426 um; the drop is 0.88% (VDD) and 0.82%
(VSS), as before. The gate-level runs, which include the errors run with its
lone failed fill, pass on the ECO's final netlist.

The top's sign-off, on the ECO's views and GDS::

    tdma_cluster
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  electrical   13 of 13 items passed, 678 s
    PASS  slack        36 of 36 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  drc          3 of 3 items passed, 3466 s
    PASS  mutants      2 of 2 items passed, 3480 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=21918 die_area_um2=75667 cell_area_um2=6020.7 wire_length_um=7.9059e+05
             power_mw=268.86 period_ns=0.943 setup_slack_ns=0.003965 hold_slack_ns=0.002126
    SIGNOFF PASS tdma_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    setup/func/SS | 0.003965 ns, core3_spad_grant[3] to u_part3/spad_grant[3]
    hold/func/FF  | 0.002126 ns, core2_spad_grant[2] to u_part2/spad_grant[2]
    drop/VDD 0.95 %, drop/VSS 1.53 % (at most 2), with the partitions' power

A first run of the top's sign-off failed ``levels`` ("no run of its own has
judged this GDS") and counted the spine's power alone (19.5 mW), since the
partition's run is named ``tdma_copy-eco``; its timing was the same. The
top's macro now names that run's report (commit 62c4191), and the second
run passed.

Not run or not kept
-------------------

- The layout-budget trials r2 and r3 were made on scratch copies and are not
  in the tree.
- The ECO's router trials other than the kept one were made on scratch
  copies of the script and are not in the tree.
