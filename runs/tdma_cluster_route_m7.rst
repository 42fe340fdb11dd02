Cluster, route on M7
====================

These runs took the top from the spine's synthesis to a GDS merged with the
partition's, by ``make tdma_cluster-final`` on 8 layout threads, with signals
on M2 to M7 as the plan has them. The partition is the one with 72 um pin
strips ("Copy partition, clock tree to routed GDS", section "Pin strips of
72 um"). Each global route took about three minutes from the floorplan, and
a detailed route ten to fifteen.

Why M7 stayed empty
-------------------

The first route with signals on M2 to M7 ("Cluster, route") overflowed by
21,547 tracks along the lower pair's spine-side edges, with M7 at 23.5% of
its capacity. Binned by 10 x 20 um, the overflow lay in the spine channel
(vertical, M3 and M5) and in the 15 um of each pin band next to it
(horizontal, M6). The spine channel held 9,800 cells: 5,289 buffers, 1,741
registers, 1,916 gates and 813 hold buffers. The global router's guides of
a lower partition's return bit ran from a repair buffer in the channel
along M6 into the band; those of a request bit climbed from the pin along
M6 to x = 138 um and then down a staircase of M6 and M7 to the bottom band.
The router takes a block's pin at the point where it meets the block's edge,
so every wire ran to the channel's edge.

Runs
----

.. list-table::
   :header-rows: 1

   * - change, each on the row before
     - overflow (tracks)
     - die over 100%
     - note
   * - 36 um strips, spine cells in the channel ("Cluster, route")
     - 21,547
     - 11.1%
     - M3, M5 in the channel, M6 in the bands
   * - 72 um strips
     - 26,631
     - 12.8%
     - M7 at 27.9%
   * - the top's view cuts each strip to a 1 um segment at one of 35 places
     - 37,224
     - 10.5%
     - wires still pulled to the channel's cells
   * - global placer kept out of the spine channel, pair channels open over 72 um
     - 83,760
     - 21.0%
     - the channel's cells went to the 1.6 um edge strips and the bottom band
   * - bottom band 25.92 to 34.56 um
     - 3,924
     - 3.0%
     - detailed route: 1,757 faults after 8 passes, 1,560 of them at the edge strips' lower ends
   * - partition's core inputs held from 5 ps (was 30 ps), chains stitched by clock gate
     - 2,950
     - 4.7%
     - hold buffers after the tree 2,829 (was 8,833); detailed route: 614 faults after 4 passes
   * - one site of padding on every cell
     - 9,738
     - 4.3%
     - edge strips over again; taken back
   * - M7 strap pairs of both orientations over the same places, segments clear of them
     - 4,354
     - 4.0%
     - detailed route: 0 faults after 18 passes ("route A")

The hold buffers in the edge strips were the partition's doing: it had
assumed that its core inputs arrive no earlier than 30 ps after the mean
clock, while they come from the block's ports (``-min 0``) through one edge
buffer. About 2,200 core inputs were padded in rows 1.6 um wide, and the
wires of those chains of buffers ran up and down the strips. The spine's
chains, stitched by place alone, crossed between gated branches of the clock
tree every few flops, and hold repair after the tree had met 3,454 shift
ends short by up to 69 ps and stopped at its buffer limit.

Of the 614 faults two rows up, 423 lay in the dense middle of the bottom
band (M2 ends of line at cell pins, M4 beside the grid's via stacks), 105
at the partitions' edges in the channel and 54 in a column at x = 71.5 um:
signal vias onto pin segments that stood between the two straps of an M7
pair. The mirrored partitions' straps had stood at other places than the
others', so no segment place was clear of both; now both orientations put
their pairs at 4 + 16k um of the partition. Padding every cell, tried
against the M2 faults, filled the edge strips again.

Route A
-------

Sign-off with ``--only slack,electrical,ir,routing,structure,crossings``
on route A::

    PASS  routing: layer limit M7 met, no rule fault
    PASS  ir: drop/VDD 0.81043 % (at most 2), 5.67 mV at input951 (78.624, 0.81)
              drop/VSS 1.1859 % (at most 2), 8.3 mV at input975 (78.003, 1.08)
    PASS  structure, crossings (the allow and crossing entries of this layout)
    fail setup/func/SS: -0.10739 ns, u_router.g_part[2].out_register[168] to
         u_part2/spine_ret_data[168]; 7 of 16764 endpoints miss
    fail hold/func/FF: -0.010258 ns, core0_spad_grant[3] to u_part0/spad_grant[3]; 30 endpoints
    fail slew/func/SS: 25 pins over; worst _28505_/A 1.039 ns (at most 0.32)
    fail port_buffers: rst_n meets logic with no buffer or pad between

The supply drop fell from 8.24% and 10.88% to 0.81% and 1.19% with the M7
pairs over the whole of each partition, and is now worst at the die's
bottom edge, 20 um below the first row of bumps. The lower pair's scan
inputs no longer break the slew limit (two repeaters each). The setup
misses are seven upper-pair return bits whose wires the router detoured: one
is a BUFx3 driving 58.7 fF, about 300 um. The slew misses are such wires too.
Repair had joined a gate of the reset bypass to ``rst_n`` beside the port's
buffer. The hold misses are core inputs into the partitions: the trunk
left the partitions' registers 28.1 ps after the spine's mean, where the
placement estimate had put them 26.7 ps before it, so ``CLOCK_ROUTED_SHIFT_PS``
is now 54.8 ps. One delay buffer ahead of the spine's tree moves the balance
by about 62 ps, since it also unloads the trunk's root, so the trunk still
leaves about 29 ps.

The extracted clock (``scripts/clock_report_top.tcl``) of route A:

.. list-table::
   :header-rows: 1

   * - corner
     - clk port to partition pins (ps)
     - pin skew (ps)
     - spine registers min / max / mean (ps)
     - partition registers (ps)
     - port registers off the mean (ps)
   * - slow
     - 120.0
     - 0.0
     - 252.8 / 289.2 / 266.3
     - 294.4
     - 6.5
   * - typical
     - 85.4
     - 0.0
     - 183.5 / 210.4 / 194.0
     - 216.0
     - 5.2
   * - fast
     - 66.5
     - 0.0
     - 145.4 / 166.8 / 154.1
     - 173.5
     - 4.5

The top's flow now has an ECO stage on the routed database
(``flow/tdma_cluster/route_eco.tcl``): extraction, slew and load repair,
setup and hold repair, each input port's net back to its buffer alone, and
the changed nets routed again.

ECO and what came after
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route A with the first ECO
     - repair_design, setup and hold repair on the extracted layout
     - repair_design resized 2,619 cells and added 3,555 buffers; setup
       repair then met 764 failing ends; the incremental global route of
       23,765 nets overflowed and stopped the flow
   * - slew and setup margins (20% and 20 ps) at placement
     - ``SLEW_MARGIN``, ``SETUP_SLACK_MARGIN``, trunk shift 54.8 ps
     - repair after the tree added 1,093 buffers and 4,451 for hold; global
       route 8,404 tracks over; detailed route 15,881 faults after 12 passes,
       stopped; taken back
   * - route B: route A with the ECO as committed
     - a buffer before each of the 24 load pins over the slew limit, setup
       and hold repair, input ports back to their buffers
     - 5,169 nets routed again, no fault; flow's extraction: setup -76.4 to
       -51.2 ps, hold -9.3 to +0.6 ps; sign-off below
   * - upper output registers held to the pair channel
     - INCLUSIVE regions of the upper pair's output registers and their gates
       under each partition's band (and, first, the half-way registers in
       the bottom band)
     - with the half-way registers held too the global placer found the
       rest of the die 283% full; with the output registers alone the trunk
       took one delay buffer ahead of the spine, hold repair after the tree
       inserted over 20,000 buffers and global routing overflowed by 29,007
       tracks; stopped and taken back
   * - the same regions, no delay buffer in the trunk
     - ``CLOCK_MAX_DELAY_BUFFERS`` = 0 in the trunk script
     - the trunk as in route A, but hold repair after the tree still
       inserted about 17,000 buffers and global routing overflowed by 44,524
       tracks; stopped and taken back

The upper pair's return bits that still miss setup after the ECO are
launched late, not driven slowly: each upper partition's 264 output
registers stand anywhere from the bottom band to the top band and in the
edge strips, under one clock gate, and their subtree of seven or eight
levels delivers the clock about 200 ps after the spine's mean (0.4675 ns
against 0.2663 ns at the slow corner). Holding those registers to the pair
channel is the cure that the region runs aimed at, but both blew up hold
repair after the tree, for a reason not yet found, and the trunk's balance
still comes from the placement estimate rather than from extraction.

Route B, whole sign-off
-----------------------

``signoff run signoff/tdma_cluster.toml -j 8`` on route B, after the
partition's own whole run had passed on the same partition GDS::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          macros, rtl, bench, parasitics, corners, coverage, routing, power,
          gatesim, exceptions, clocks, constrained, sdc, mutants, levels, goals
    FAIL  slack        setup/func/SS: -0.080214 ns, u_router.g_part[3].out_register[203]
                       to u_part3/spine_ret_data[203]; 16 of 16764 endpoints miss
                       hold/func/FF, hold/shift/FF: -0.000586 ns, core2_spad_grant[6]
                       to u_part2/spad_grant[6]; 3 endpoints
    OPEN  electrical   slew/func/SS: 16 pins over; worst
                       u_router.g_part[3].out_register[171]/SI 0.7944 ns (at most 0.32)
    FAIL  ir           drop/VDD: 2.4696 % (at most 2), 17.3 mV at u_part3 (171.288, 264.86)
                       drop/VSS: 2.4327 % (at most 2), 17 mV at u_part2 (55.296, 264.06)
    FAIL  drc          rule/M6.W.2: 886 of 'Max. vertical width of M6 : 640nm' at (113.20, 11.26)
                       rule/V7.M7.EN.1: 89 of 'Min. enclosure of V7 by M7 on at least two
                       opposite sides : 11nm' at (107.87, 19.74)
    OPEN  lvs          wells: 1196 n-wells reach no tap (fill every row): 158.841,294.57 um
    figures: synth_cells=21912 die_area_um2=78063 cell_area_um2=5875.5 power_mw=269.64
             setup_slack_ns=-0.080214 hold_slack_ns=-0.000586 wire_length_um=8.3761e+05
    SIGNOFF FAIL tdma_cluster (not signed off): 24 passed; failed: ir, drc, slack, record;
             open: lvs, electrical

The drop with the partitions' power peaks in the middle of the upper
partitions. The two DRC rules come from the grid's stacked vias from the
spine's M5 straps to the 1.0 um M8 straps: each stack's M6 pad was
0.054 x 0.912 um (M6 is at most 0.64 um across its direction) and its M7 pad
held 13 V7 cuts with no enclosure at the ends. With the 0.48 um M8 straps of
the earlier M8 trial neither arose.

Route C took the kit's single vias for that connect with at most four rows
of cuts (``add_pdn_connect -fixed_vias {VIA56 VIA67 VIA78} -max_rows 4``),
which gives pads of 0.23 to 0.29 um and 11 nm of enclosure in the database.
Its global route ended 3,387 tracks over and detailed routing with no fault,
but the trunk took a delay buffer ahead of the spine this time, and its
whole sign-off read setup -179.3 ps (``u_part0/spine_sec_entry[40]`` into
the spine's sector intake, 84 ends), 23 slew pins, and a VDD drop of 10.18%
at the top band (``load_slew20607`` at (58.0, 341.6) um), where the stacks
with four cuts now carry the band's current; VSS read 2.43% as before. Its drc
check no longer found the two rules of route B, but 8,421 markers of
``V6.S.1-2-3`` (V6 cuts 45 nm apart at least), since the kit's VIA67 array
took a cut pitch of 0.066 um. The change is therefore not in the flow: route
B stays the flow's result. The next grid keeps four rows of cuts, sets
``-cut_pitch 0.08`` on that connect, and gives the top band more stacks or
straps, so that its drop stays in the limit.

A second whole run on route B with ``--record``, with every miss above in
``signoff/pending``, ended::

    SIGNOFF OPEN tdma_cluster (not signed off): 24 passed; open: ir, drc, lvs,
    slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's first row to ``runs/signoff.csv``. In the first run
``record`` failed because the top had no row in
``runs/signoff.csv`` for a layout that is not signed off. ``lvs``'s wells
item has stood since the first merged GDS; the partition passes it alone,
and its 2,037 taps are in the merged GDS unchanged (counted with the klayout
module), so the cause lies in how the merged GDS is read, not yet found.

.. image:: tdma_cluster_route_m7.png
