Cluster, route
==============

This run took the top from the spine's synthesis through scan, placement,
the clock tree, global and detailed routing to a final DEF, netlist and GDS,
by ``make PARTITION_VIEWS=outline tdma_cluster-final`` on 8 layout threads.
It was made on the partition outline, not on the partition's routed
abstract, for the reason in the last section, so its GDS holds an empty
``tdma_copy`` cell and its partition timing is the outline's estimate with
the routed partition's clock insertion (185.2, 138.2 and 111.9 ps at the
slow, typical and fast corners).

Scan
----

The spine's 6,740 flops are swapped for scan flops after the floorplan and
stitched by place after global placement (``flow/tdma_cluster/scan_stitch.tcl``).
The clk registers form chains 16 to 18 (2,218, 2,219 and 2,219 flops), the
hclk registers chain 19 (84 flops), each from and back to the top edge, and
test_mode gates each chain's end onto its ``scan_out``. The floorplan check
passes all 26 items, and the scan shift simulation (``make scan-shift-top``)
passed on the placed, stitched netlist::

    SCAN PASS: 20 chains, 33564 flops, 100952 shift cycles

Clock tree
----------

The tree builder makes the spine's tree with the partitions' clock pins
taken off the net. ``flow/tdma_cluster/post_cts.tcl`` then builds the trunk
to the four pins and compares the two sides::

    clock trunk: partition pins 174.8 ps, partition registers 360.0 ps, spine registers 357.5 ps
    clock trunk: 0 delay buffers ahead of the spine, 2.5 ps left between them

Those figures use the placement estimate, with clock wires at M5's
resistance. After routing and extraction the trunk is much faster than
estimated, and the two sides part by 42 ps (``make tdma_cluster-clock-final``):

.. list-table::
   :header-rows: 1

   * - corner
     - clk port to partition pins (ps)
     - pin skew (ps)
     - spine registers min / max / mean (ps)
     - partition registers (ps)
     - port registers off the mean (ps)
   * - slow
     - 103.7
     - 0.0
     - 205.9 / 298.0 / 246.9
     - 288.9
     - 30.8
   * - typical
     - 74.2
     - 0.0
     - 148.3 / 216.9 / 179.5
     - 212.4
     - 24.3
   * - fast
     - 58.2
     - 0.0
     - 116.6 / 172.0 / 142.4
     - 170.1
     - 20.5

The insertion to the partition pins is within the 150 ps of the plan, and
the spine's port registers are within the 47 ps allowed. The spine's
registers spread over 92 ps once routed, against 17 ps in the builder's
estimate, and the balance between the levels must be taken from extracted
parasitics, not from the placement estimate. hclk has 68 ps of insertion at
the slow corner and 1 ps of skew.

Runs
----

.. list-table::
   :header-rows: 1

   * - floorplan and views
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - cells
   * - 17.28 um bottom band, outline, pair channels open
     - global route
     - not read
     - not read
     - +6.8 (fast, after the tree)
     - 8,174 (3.3% of the die over)
     - not run
     - 28,460 placed
   * - 25.92 um bottom band, outer pair channels blocked, M7 reserve 0.10, outline
     - final
     - -212.7 (global route)
     - -10,476.6 (global route)
     - +7.3 (global route)
     - 1,447 over the reserve, none short of tracks
     - 0
     - 39,717
   * - the same on the partition's routed abstract
     - global route
     - not read
     - not read
     - not read
     - 197,190 (38.5% of the die over)
     - not run
     - not counted

Global routing first overflowed along the top of the bottom band and along
the pair channels, where the upper pair's return registers had spread. A
third 8.64 um step of bottom band, a soft blockage over the outer two thirds
of each pair channel and a reserve of 10% on M7 (25% below it) brought it to
1,447 tracks over the router's reserve, and no gcell edge short of real
tracks::

    [INFO GRT-9010] 1299 gcell edges exceed the adjusted capacity by 1447 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

The rule was to route in detail only with no overflow. This layout was
routed in detail with that reserve overflow, because no edge lacked real
tracks, and the router ended with no violation.

The layout holds 39,717 cells besides taps and fill, of which about 11,300
are hold buffers (5,563 after the tree and 5,746 at global route), most of
them on scan paths between flops whose clocks stand up to 90 ps apart.

Partition abstract
------------------

The routed partition draws its spine-side pin strips from 24.3 to 60.3 um
inside its west edge, and its abstract blocks M1 to M6 over the whole die.
On it the top's global route failed::

    [WARNING GRT-1285] 3469 nets must cross the edge of the area from (106.6, 26.2) to (119.7, 335.9) um,
      but at these settings the router counts 1336 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (119.7, 87.8) (122.0, 90.1) um: 1034% of what detailed routing can fill;
      38.5% of the die is above 100%.

A spine cell in the channel can reach a strip only across the partition's
edge on M6, so the strips must start at the west edge, as the outline draws
them. This needs a change of the partition's pins.

Not checked
-----------

Sign-off's slack and electrical checks on the final DEF with the partition's
abstract stopped on a parasitics file that the outline's pins leave without
connections, so they were run again on the outline's views (see the
sign-off record in the list of open items). DRC, LVS, IR drop and the whole
sign-off were not run on this layout. The clock-gate enables of the return
router miss setup by up to 213 ps at global route.

.. image:: tdma_cluster_route.png
