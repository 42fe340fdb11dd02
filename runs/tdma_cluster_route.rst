Cluster, route
==============

This run took the top from the spine's synthesis through scan, placement,
the clock tree, global and detailed routing to a final DEF, netlist and a GDS
merged with the partition's, by ``make tdma_cluster-final`` on 8 layout
threads. It is laid out on the routed partition's abstract and timing views
(partition flow at commit c947487, one staging column, pin strips from the
west edge), not on the outline that the earlier run used.

Global routing on the abstract
------------------------------

With the pin strips moved back to the partition's west edge, global routing
still failed. The abstract blocks all of M1 to M6 over the partition's die,
so a wire from the spine channel could leave the channel only at its ends,
and the router counted too few tracks across the channel's edges::

    [WARNING GRT-1285] 2865 nets must cross the edge of the area from (106.6, 26.2) to (119.7, 175.0) um,
      but at these settings the router counts 1189 tracks across it, so the route can't finish.

We first opened M8 to signals. That needed narrower M8 straps (0.48 um in
place of 1.0 um), because a 1.0 um strap wants 1.0 um of space beside a long
parallel wire and the old straps left no M8 track free. Overflow fell from
116,644 to about 28,000 tracks, all of it in the lower spine channel around
the return pins, and detailed routing of that layout stopped with 189,332
violations, most of them shorts on M8.

The outline had left M6 open between the strips, and the real partition
uses only about 27% of the M6 track length in the band for its own wires.
``flow/tdma_cluster/band_abstract.py`` now rewrites the abstract for the top
with the partition's routed M6 shapes over the band (x < 36.2 um), read from
its final DEF, in place of the blockage. With that view global routing ends
910 tracks over the router's reserve, none of them short of real tracks::

    [INFO GRT-9011] Tightest area (148.2, 30.8) (150.5, 33.1) um: 122% of what detailed routing can fill;
      9.3% of the die is above 100%.
    [INFO GRT-9010] 903 gcell edges exceed the adjusted capacity by 910 tracks; all have free tracks.

The router's repair at global route then buffered 51,145 nets (59,906
buffers) against coupling on wires over the partitions, which no limit asks
for, and legalization failed on 4,172 cells at 97.7% of the rows. That
repair is now off (``SKIP_INCREMENTAL_REPAIR``). Setup and hold are repaired
after the clock tree on placement estimates, with signal wires taken at M5's
resistance. Each ``scan_in`` port now gets a buffer beside its pin, which the
stock port buffering skips under case analysis. Detailed routing ended with
ten violations::

    [INFO DRT-0199]   Number of violations = 10.

All ten are M8 minimum-step faults on five nets (``_07721_``, ``net12712``,
``net19831``, ``net19974`` and ``net12688``), two on each, eight of them at
x = 71.41 um, which the router's last passes did not clear.

Runs
----

.. list-table::
   :header-rows: 1

   * - views and settings
     - stage reached
     - overflow (tracks)
     - DRC
     - note
   * - outline, signals to M7 (earlier run)
     - final
     - 1,447 over the reserve
     - 0
     - partition timing estimated
   * - abstract, signals to M7
     - global route
     - 116,644 (20.5% of the die over)
     - not run
     - no way out of the spine channel
   * - abstract, signals to M8, 0.48 um M8 straps
     - detailed route
     - 28,426 (11.6% of the die over)
     - 189,332
     - extraction refused the shorts
   * - M6 of the band opened, with repair at global route
     - global route
     - 227
     - not run
     - 59,906 buffers, legalization failed
   * - the same, no repair at global route
     - final
     - 227
     - 6
     - flat setup -138.9 ps, hold -23.4 ps
   * - the same, hold repair on the global routes
     - detailed route
     - 227
     - 439
     - 8,916 hold buffers, 41 shorts, taken out again
   * - no repair at global route, scan input buffers
     - final
     - 910
     - 10
     - this layout, flat setup -110.7 ps, hold -52.4 ps

The layout holds 37,452 cells besides taps, fill and the partitions, with
5,673 um² of cell area, of which 15,360 are repair buffers (4,356 of them for
hold after the tree) and 787 clock buffers. The flow's own drop analysis
reads 11.5 mV on VDD and 11.8 mV on VSS. A small change of the placement,
such as the 20 scan input buffers, moves the global overflow and the flat
results by this much, so the two final rows differ by more than their one
change.

Clock tree
----------

The trunk to the partitions is built as before, and the delay ahead of the
spine's tree is now chosen for the routed result: the placement estimate
leaves the partitions 39.5 ps later against the spine than extraction does
(``CLOCK_ROUTED_SHIFT_PS``, from the outline run). With the partition's
routed insertion (174.4, 130.6 and 107.0 ps at the slow, typical and fast
corners) the script put one delay buffer ahead of the spine::

    [INFO FLW-0144] clock trunk: 1 delay buffers ahead of the spine, 0.1 ps left between them

Extracted (``make tdma_cluster-clock-final``):

.. list-table::
   :header-rows: 1

   * - corner
     - clk port to partition pins (ps)
     - pin skew (ps)
     - spine registers min / max / mean (ps)
     - partition registers (ps)
     - port registers off the mean (ps)
   * - slow
     - 112.3
     - 0.0
     - 241.6 / 317.2 / 269.7
     - 286.7
     - 25.3
   * - typical
     - 80.2
     - 0.0
     - 172.9 / 229.9 / 194.6
     - 210.8
     - 19.4
   * - fast
     - 62.6
     - 0.0
     - 135.1 / 181.7 / 153.0
     - 169.6
     - 16.0

The partitions' registers now stand 17.0 ps after the spine's mean at the
slow corner, against 42.0 ps before. That is under half a delay buffer
(about 31 ps), so it is as close as this scheme can get. The insertion to
the partition pins (112.3 ps) is within the 150 ps of the plan, and the port
registers are within the 47 ps allowed. hclk has 85 to 91 ps of insertion at
the slow corner.

Timing
------

Flat timing of this layout is in "Flat timing of the cluster". At the slow
corner every partition port group meets setup but ``spine_ret`` into
``u_part2`` (-69.9 ps). The worst paths of the whole design are inside the
spine: the upper pair's half-way return registers miss setup by up to
110.7 ps, and hold by up to 52.4 ps at the fast corner on their scan inputs,
because no hold repair runs on routed wires.

Not checked
-----------

The ten M8 faults are open. Sign-off's results for this layout are listed
in ``signoff/pending``. The typical corner was not timed flat. The partition's
abstract for the top is built by the top's flow from the partition's final
DEF, and the partition's own abstract should give the same view.

.. image:: tdma_cluster_route.png
