Cluster at the 54% outline
==========================

The locked goals now hold the outline: ``tdma_copy`` at most 15,100 um² and
``tdma_cluster`` at most 77,000 um² of die. Route B's partition was
104.112 x 150.12 um (15,630 um², 51.6% of the core in cells, taps and
macros) and its top 226.584 x 344.52 um (78,063 um²), so both were re-outlined
and laid out again. The choice of outline is derived in "Cluster floorplan",
section Shape.

Partition
---------

The partition was laid out on 102.384 x 144.72 um (core 100.224 x 142.56 um,
1,856 sites by 528 rows) with nothing else changed. The flow's final report
and the clock report of the routed partition::

    slack slow     setup_ps     1.6 tns_ps       0.0 hold_ps    27.0
    slack fast     setup_ps    89.9 tns_ps       0.0 hold_ps     6.3
    slow   6706 registers  insert_ps 178.0  skew_ps 17.2  port_off_ps 7.7
    fast   6706 registers  insert_ps 108.3  skew_ps 13.2  port_off_ps 6.4

Its whole sign-off (``signoff run signoff/tdma_copy.toml -j 4``) passed every
layout check on it: slack at every corner in both modes, electrical, IR,
DRC, LVS, equivalence, routing and power. The one failure, gatesim's
``errors`` test, was a testbench check being written in the same working
tree at the time (the STATUS clear against an event), not the layout. The
utilization is 54.5% (7,784 um² in 14,288 um²).

Top: where the return banks go
------------------------------

The top was laid out on the new partition through global routing, one
change at a time, to place the return pipeline. Overflow is global
routing's total, in tracks. Route B, on the old outline, had 4,354 tracks
and 2,384 hold buffers after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers after the tree
     - overflow
     - what it showed
   * - r1a
     - pair channel 2.16 um; upper output banks FIRM in the spine channel
       beside their pins
     - 4,144
     - 46,716
     - 528 long wires from the bottom band to the banks took their
       repeaters in the 2.16 um pair channel and the edge strips; worst
       367% at (31.9, 168.7) um
   * - r1b
     - every bank in the spine channel (output banks beside the pins,
       half-way banks level with the pair channel), return pins reached at
       the partition's edge
     - 6,476
     - 282,243
     - the banks' clock came 110 to 200 ps after the spine's mean, since
       the tree builder hung each far gate deep in its tree; every return
       wire turned into the channel on M6 (M6 demand 553,125 against
       329,644)
   * - r1c
     - pair channel 2.16 um; all six banks dense (a register every 2.16 um)
       at the top of the bottom band
     - 1,053
     - 78,249
     - the bottom band and the edge strips crowded; the upper pair's bus
       repeaters had no room in the narrow pair channel
   * - r1d
     - pair channel 10.8 um; upper output banks in the pair channel, their
       gates fed from the trunk's branch through delay cells; lower output
       and half-way banks at the top of the band, a register every 2.7 um
     - 1,997
     - 11,729
     - upper banks within 0.3 and 3.7 ps of the spine's mean; the band
       over the network ports three times as crowded as in route B
   * - r2
     - r1d without the bottom-band banks, and each upper register's
       inverter beside it
     - 1,623
     - 3,088
     - the run taken forward; repeated as r4 with the same result to the
       track
   * - r3
     - r1d with the band banks denser and nearer the centre
     - 1,377
     - 44,684
     - confirms that banks held in the band crowd it

The runs after r2 tried to hold the rest of the spine's pulled units. The
multicast pool is the one that matters: left to the placer, its pending bits
and offer logic stand in the left pair channel and the left edge strip, its
tracking registers for the lower pair in the band, and its paths missed
setup by up to 168 ps after extraction (r4, below).

.. list-table::
   :header-rows: 1

   * - run
     - change from r2
     - overflow
     - worst setup after the tree (estimate)
   * - r5
     - the pool's 578 registers FIRM at the foot of the spine channel
     - 36,473
     - -37.5 ps (core input ``spad_grant``)
   * - r6
     - the pool's registers FIRM in the middle of the bottom band, a
       register every 5.4 um
     - 41,667
     - -54.9 ps (pool to tracking register)
   * - r7
     - soft blockages over the edge strips, to keep the pulled cells out of
       them
     - 151,204
     - -99.3 ps (core input ``spad_grant``)
   * - r8
     - r7 with the pair channels open over their whole width
     - 152,689
     - -66.2 ps
   * - r9
     - the pool's registers other than the tracking registers FIRM in the
       left pair channel
     - 4,574
     - -258.8 ps (pool to sector intake of partition 2)

   * - r10
     - the pool's registers other than the tracking registers FIRM at the
       right end of the bottom band (x 180 to 222.5 um), where route B's
       placer had put them
     - 4,533
     - -55.2 ps (inside the pool)
   * - r11
     - the same at the left end of the band (x 0.6 to 43 um)
     - 11,530
     - -34.7 ps (inside the pool)

None of r5 to r9 was better than r2. The edge strips hold the core ports'
buffers and must stay open to the global placer, and the pool held in the
spine channel or the middle of the band crowded them. Held at the right end
of the band, where route B's placer had left it, the pool kept global
routing near r2 (4,533 tracks) and its inner paths within 55 ps before the
tree, against 188 ps in r2; that is route D's placement. The sector intake
and the line grouping stay with the placer.

The cause in r1b was read from the hold buffers' chains: 503 of 1,394 chains
ended at ``out_register`` inputs, and the registers' mean clock arrival at the
slow corner was 580 to 606 ps for the output banks and 512 to 517 ps for the
half-way banks, against 406 ps for the rest of the spine (placement
estimate). That is also why the two region trials of route B's record blew up
hold repair.

r2 and r4 were run from the same files at different times and gave the same
global route to the track (4,110,176 tracks of resource, 1,471,936 of
demand, 3,088 over), so placement repeats from run to run.

r4: the ECO after detailed routing
----------------------------------

r4 (the same placement as r2) routed without a fault, but its extracted
setup was -168.0 ps at 115 ends, most in the multicast pool, whose pending
bits stood in the left pair channel and edge strip and its offer logic in
the band::

    [INFO FLW-0171] ECO before: worst setup slack -168.0 ps, 115 endpoints below 0
    [INFO RSZ-0040] Inserted 1569 buffers.
    [INFO FLW-0173] ECO: 5572 nets routed again
    [WARNING DRT-9910] 903 violations are left after 5 rounds; this call does not close the route.
    [INFO FLW-0171] ECO after: worst setup slack -470.4 ps, 322 endpoints below 0

The ECO's setup repair put its buffers where the pulled cells crowded the
left edge strip, the router's first call left 903 faults there and its
second cleared them by detours, one of which cost 556 ps on a single wire
into the pool's offer logic. Global routing's own parasitics read the same
paths 110 to 330 ps short before detailed routing. Setup is now repaired on
the global routes, ahead of detailed routing (``flow/tdma_cluster/grt_repair.tcl``),
and the ECO only resizes; a further router call follows any call that
leaves faults.

Route D
-------

.. image:: tdma_cluster_outline_route.png
   :width: 480

.. image:: tdma_cluster_outline_units.png
   :width: 640

The second picture colours the spine's cells by unit
(``make tdma_cluster-unit-picture``): the return router fills most of the
bottom band, the multicast pool stands at its right end, the upper output
banks in the pair channels, and the repair buffers line the spine channel.
The partition of this outline is ``tdma_copy_outline_route.png``.

Route D is r10's placement with the repair on the global routes, the
sizing-only ECO, the grid with seven-row stacks, the partition's tap master
at the top, the VSS bump column at x = 216 and a routed shift of 33.5 ps in
the trunk's balance.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 2,030 tracks over (tightest 135% at (118.6, 37.6) um), 5.1% of the die over 100%
   * - repair on the global routes
     - worst setup -110.3 ps on the routes' own parasitics
   * - detailed route
     - 0 violations
   * - ECO (extracted)
     - setup -63.4 ps at 37 ends before, -37.1 ps after; hold +5.1 ps
   * - clock (extracted)
     - partitions' registers 4.3 ps (slow), 7.8 ps (typical), 10.6 ps (fast) after the spine's mean; port registers 26.0 ps off it at most

The first route D lost ``scan_in[19]``'s buffer in the repair on the global
routes and failed sign-off's port check; the ECO now gives such a port a
buffer again, and the routed layout was made again from detailed routing.
The whole sign-off of route D, ``signoff run signoff/tdma_cluster.toml -j 6``::

    OPEN  slack        setup/func/SS: -0.032809 ns, core2_spad_grant[0] to
                       u_part2/spad_grant[0]; 38 of 16763 endpoints miss
    OPEN  ir           drop/VDD: 2.6551 %, 18.6 mV at u_part3
                       drop/VSS: 3.2571 %, 22.8 mV at u_part0
    PASS  drc          3 of 3 items passed (157 of 782 windows; 133,812 markers
                       in 13 rules that stock blocks break too, not judged)
    PASS  electrical, lvs, routing, power, gatesim, mutants, crossings, ...
    FAIL  levels       the partition's last whole run had failed (its gatesim
                       ran while the testbench was being edited)
    FAIL  record       the figures in runs/signoff.csv were still route B's

The grid's stacks no longer break a rule that a stock block does not
(route B: 886 M6.W.2 and 89 V7.M7.EN.1 markers). ``levels`` and ``record``
are run again in the release's own sign-off, after the figures were recorded
with ``--record``.

Flat timing of route D (``make tdma_cluster-flat``) meets every partition
port group on every copy except ``spad_grant`` (-5.9 to -6.7 ps); see "Flat
timing of the cluster".

Burn-down
---------

Route B is the last layout on the old outline ("Cluster, route on M7").

.. list-table::
   :header-rows: 1

   * - class
     - route B
     - route D
     - fix
   * - die area (goals 15,100 and 77,000 um²)
     - 15,630 and 78,063 um²
     - 14,817 and 75,667 um²
     - re-outlined at 54%
   * - setup at SS (top)
     - -80.2 ps, 16 upper return bits
     - -32.8 ps, 38 ends (32 bank-grant core inputs)
     - upper output banks in the pair channels, clocked from the trunk; setup repair on the global routes
   * - hold at FF (top)
     - -0.6 ps, 3 core inputs
     - met
     - trunk balance within 4.3 ps at SS, in finer steps
   * - slew
     - 16 pins
     - none
     - compact upper banks
   * - lvs wells
     - 1,196 n-wells without a tap
     - none
     - the top takes the partition's tap master
   * - flat ``spine_ret``
     - -51.6 ps (u_part3)
     - +155.3 ps or more
     - as for setup
   * - flat ``spad_grant``
     - -5.0 to -27.2 ps
     - -5.9 to -6.7 ps
     - none found: the path does not fit one cycle
   * - static drop
     - 2.47% VDD, 2.43% VSS
     - 2.66% VDD, 3.26% VSS
     - none yet; the grid's changes lowered the router's estimate but not sign-off's figure
   * - DRC beyond a stock block's rules
     - 886 M6.W.2, 89 V7.M7.EN.1
     - none
     - stacks of at most seven rows of cuts at a 0.09 um row pitch
