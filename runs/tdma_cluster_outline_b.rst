Cluster on outline B: the spine as a strip between the columns
==============================================================

Outline B reads "channels between partitions: at most 12 um" as the gaps
between partitions that the spine does not fill (between each lower and
upper partition, and between a partition and the spine's strip), and puts
the spine in a strip of its own between the columns. Its derivation is in
"Cluster floorplan", section "Outline B"; the reading and its check are row
OB-1 of the design review. This record gives the runs made on it. They are
built with ``make OUTLINE=B``; the tree's default stays outline A, the
outline of release 1.1, since no layout of outline B has passed sign-off.

Partition at 1.5
----------------

.. list-table::
   :header-rows: 1

   * - run
     - die (um), aspect, area
     - placed utilization
     - slack
   * - pB1
     - 99.792 x 149.85, 1.502, 14,954 um²
     - 52.7% (cells, taps and macros over the core)
     - sign-off ``--only slack,electrical`` passed: setup +9.9 ps
       (``spad_grant[4]`` to ``u_sched.slot_pending_q``), hold +5.2 ps
   * - pB2
     - 99.792 x 147.96, 1.483, 14,765 um²
     - 53.4% (30,592 cells, 4,641 um² of cells and 2,961 um² of macros
       over 14,235 um² of core; placement report)
     - the flow's own extraction: setup -10.1 ps at SS, hold +6.9 ps at FF;
       whole sign-off: setup +5.5 ps, hold +8.3 ps, 62.36 mW, every check
       passing but ``record`` (SIGNOFF FAIL, 28 passed)

The whole sign-off of pB2 (``signoff run signoff/tdma_copy.toml`` on
``make tdma_copy-gds OUTLINE=B`` of commit e1e9c6b, 36 minutes at four
threads) ends::

    PASS  slack        36 of 36 items passed, 585 s
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  ir           2 of 2 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2149 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.005506, recorded as 0.031806 (within 0.0189)
    figures: ... die_area_um2=14765 core_area_um2=14235 cell_area_um2=4770.6
             wire_length_um=2.178e+05 power_mw=62.363 period_ns=0.943
             setup_slack_ns=0.005506 hold_slack_ns=0.008342
    SIGNOFF FAIL tdma_copy (not signed off): 28 passed; failed: record

``record`` compares with ``runs/signoff.csv``, which holds the default
outline's figures (outline A's run c, setup +31.8 ps), so outline B's
partition is not signed off until it becomes the default and its figures
are recorded. Every other check passes on it.

pB1's placed utilization was 1.3 points under the 54% target, so pB2
shortened the core by 1.89 um (7 rows), which keeps the partition within
3% of 1.5 (1.483) and inside the 15,100 um² goal. pB2 is the partition of
commit e1e9c6b with ``OUTLINE=B``.

Top trials
----------

Each trial is a top on the outline-B partition's abstract, judged at
placement and global routing. Overflow is the global router's total of
tracks over capacity at the end of its 30 congestion iterations; slack is
the repair's report on the global routes at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - wire
     - setup / hold
     - detailed routing
   * - b1
     - bands 17.28 and 6.48 um, strip 25.992 um, the return input buffers
       in regions of their own in the bottom band
     - 663,141
     - not read
     - -453 ps / not read
     - not run
   * - b2
     - bottom band 25.92 um, top band 4.32 um, no region for the return
       input buffers
     - 17,932 (7,724 over the partitions' pin bands)
     - 844,000 um
     - not read
     - not run
   * - b3
     - strip 28.296 um (block 234.36 x 327.384 um, 1.397, 76,726 um²), the
       top's pin segments within 12 um of the partition's edge
     - 4,287
     - 652,000 um
     - -65 ps (a grant input, whose buffer stands at its pin) / -47 ps
     - not run
   * - b4
     - b3 on partition pB2, repair keeping to the dont-use list
     - 5,993
     - 677,000 um
     - -37 ps / -21 ps
     - 1,684 violations left (933 in the bottom band, 656 over the pin
       bands, mostly M6 end-of-line spacing and shorts, 74 in the strip);
       the flow's extraction then stopped (RCX-0577) and the run failed
   * - b5
     - b4 again at commit e1e9c6b, on a new machine, to placement and
       global route
     - 5,993
     - 676,606 um
     - -37.37 ps / -20.56 ps
     - not run

b5 repeats b4's global route exactly at eight threads. Its overflow by
region, from ``make tdma_cluster-congestion-summary``::

    region                                   direction    gcells  overflow
    over a partition, spine-side half        horizontal     1841      2147
    spine between the columns                vertical       1009      1877
    bottom band                              horizontal      350      1486
    over a partition, spine-side half        vertical        207       237
    bottom band                              vertical         43       166
    spine between the columns                horizontal       45        80
    total                                                   3495      5993

The global router's tightest spot is at (99.2, 30.8) um, the lower left
partition's inner corner at the strip's foot, at 165% of what detailed
routing can fill; 6.8% of the die is over 100%.

.. image:: tdma_cluster_outline_b_b5_units.png
   :width: 640

The picture is b5's placed top coloured by unit
(``make tdma_cluster-place-unit-picture OUTLINE=B``). The line grouping and
the request arbiter stand in their region in the bottom band under the
request pins and the AHB-Lite slave in its region in the top band. The
return router's 14,009 cells fill the bottom band's sides and the strip from
its foot to above the upper pair's middle; the multicast pool stands in its
box just above the band; the sector intake sits in the band's sides and
beside the upper pair's sector pins in the strip. The strip's top 60 um or
so, above the upper output banks, holds few cells.

Outlines A and B
----------------

Outline A's figures are release 1.1's (partition run c, top run gB, whole
sign-off); outline B's are pB2's whole sign-off and b5's placement and
global route, since no top of outline B is routed clean. A figure from a
different stage is not comparable and is marked so.

.. list-table::
   :header-rows: 1

   * - figure
     - outline A
     - outline B
   * - die area, partition and block
     - 14,817 and 75,667 um² (c, gB)
     - 14,765 and 76,726 um² (pB2, b5)
   * - aspect, partition and block
     - 1.414 and 1.520
     - 1.483 and 1.397
   * - spine between the columns, pair channels
     - 11.88 um channel, 10.8 um
     - 28.296 um strip, 1.224 um
   * - top cells synthesized
     - 21,918 (gB)
     - 21,960 (b5)
   * - spine cells in the layout
     - 38,221 routed (gB), 1,537 um² of them repair
     - 31,275 placed (b5), 9,209 of them clock, port and repair buffers;
       not routed
   * - wire length
     - 790,590 um, routed (gB)
     - 676,606 um at global route (b5), not comparable
   * - power
     - 268.86 mW top, 62.34 mW partition (gB, c)
     - 62.36 mW partition (pB2); top not measured
   * - worst setup and hold, top
     - +3.9 and +2.2 ps, sign-off (gB)
     - -37.4 and -20.6 ps on the global routes (b5)
   * - worst setup and hold, partition
     - +31.8 and +1.7 ps (c)
     - +5.5 and +8.3 ps (pB2)
   * - flat setup and hold
     - +6.4 and +10.1 ps (gB)
     - not run
   * - insertion to the partition pins at SS
     - 216.9 ps (gB, flow's extraction)
     - 203 to 207 ps after the tree, on placement estimates (b5)
   * - static drop, top, VDD and VSS
     - 0.95% and 1.53% (gB)
     - not run
   * - global-route overflow
     - 1,371 tracks (gB)
     - 5,993 tracks (b5)
   * - return latency
     - 8 cycles (bench ``rate``)
     - the same RTL; not measured on a layout

The three rows of ``signoff/pending`` on outline B: the block's aspect
(1.397) is met by b5's floorplan; of the units, the line grouping with the
request arbiter and the AHB-Lite slave stand in regions, the multicast pool
in its box and the output banks beside their pins, while the return input
buffers are left to the placer (run b1). Both hold only on a top that does
not yet route; the clock's insertion to the partition pins is 203 to
207 ps after the tree in b5 against 150 ps, no better than outline A.

Reading
-------

- The pin bands' horizontal overflow (2,147) is the wires from the strip to
  the partitions' spine-side pins: 479 signals a partition reach its pin
  segments on the few M6 tracks that the partition's own wiring leaves free
  over the band. It was 7,724 in b2, before the segments were kept within
  12 um of the edge, and is 2,147 in b5; what remains wants more M6 tracks free in the band,
  or segments that M7 can reach from above.
- The strip's vertical overflow (1,877) is the return buses and the sector
  and tracking buses running the strip's length: at the lower pair's height
  the strip carries the four return buses (4 x 265 bits) besides the
  upper pair's request buses, against about 1,800 vertical tracks on M3,
  M5 and M7 in 28.296 um before power.
- The bottom band's horizontal overflow (1,486) is the 554 return input
  pins (two channels of 277) entering along 96 um of the bottom edge and turning into the router
  around the strip's foot, where the router's select logic also stands.

Outline B is therefore not closed. The next trials that the reading
supports are: M7 access to the pin segments over the band (the partition
leaves M7 free there), the upper pair's return buses taken on M7 over the
partitions' spine-side halves instead of in the strip, and the router's
select logic for the upper pair lifted into the strip's empty top part.
None was run in this session.
