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
207 tracks over the router's reserve, one gcell edge short of real tracks::

    Total          4539941       1584954           34.91%             5 /  2 / 207
    [WARNING GRT-9014] 1 gcell edges have more wires than free tracks. Detailed routing has to find their way.
    [INFO GRT-9011] Tightest area (150.5, 31.9) (152.8, 34.2) um: 122% of what detailed routing can fill;
      9.0% of the die is above 100%.

The router's repair at global route then buffered 51,145 nets (59,906
buffers) against coupling on wires over the partitions, which no limit asks
for, and legalization failed on 4,172 cells at 97.7% of the rows. That
repair is now off (``SKIP_INCREMENTAL_REPAIR``). Setup and hold are repaired
after the clock tree on placement estimates, with signal wires taken at M5's
resistance, and hold with a margin of 15 ps. Each ``scan_in`` port now gets
a buffer beside its pin, which the stock port buffering skips under case
analysis, and the nets behind these buffers are repaired for slew. Detailed
routing ended with twenty violations::

    [INFO DRT-0199]   Number of violations = 20.

All twenty are M8 minimum-step faults on ten nets, two on each, which the
router's last passes did not clear.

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
     - flat setup -110.7 ps, hold -52.4 ps
   * - the same, slew repair behind them, hold margin 15 ps
     - final
     - 207
     - 20
     - this layout, flat setup -85.9 ps, hold -35.6 ps

The layout holds 39,295 cells besides taps, fill and the partitions, with
5,925 um² of cell area, of which 17,139 are repair buffers (6,112 of them for
hold after the tree) and 850 clock buffers. The flow's own drop analysis
reads 18.0 mV on VDD and 15.3 mV on VSS, against 11.5 and 11.8 mV in the
run before. A small change of the placement, such as the 20 scan input
buffers, moves the global overflow and the flat results by as much as the
rows above show, so neighbouring rows differ by more than their one change.

Clock tree
----------

The trunk to the partitions is built as before, and the delay ahead of the
spine's tree is now chosen for the routed result: the placement estimate
leaves the partitions 39.5 ps later against the spine than extraction does
(``CLOCK_ROUTED_SHIFT_PS``, from the outline run). With the partition's
routed insertion (174.4, 130.6 and 107.0 ps at the slow, typical and fast
corners) the script put one delay buffer ahead of the spine::

    [INFO FLW-0144] clock trunk: 1 delay buffers ahead of the spine, -1.9 ps left between them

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
     - 246.9 / 318.5 / 290.8
     - 286.7
     - 21.0
   * - typical
     - 80.2
     - 0.0
     - 177.1 / 229.3 / 210.1
     - 210.8
     - 17.5
   * - fast
     - 62.6
     - 0.0
     - 138.5 / 180.6 / 165.3
     - 169.6
     - 15.3

The partitions' registers now stand 4.1 ps before the spine's mean at the
slow corner, against 42.0 ps after it before. One delay buffer moves the
balance by about 31 ps, so that is as close as this scheme can get. The run
before, with fewer hold buffers on the spine's tree, left 17.0 ps the other
way. The insertion to
the partition pins (112.3 ps) is within the 150 ps of the plan, and the port
registers are within the 47 ps allowed. hclk has 85 to 91 ps of insertion at
the slow corner.

Timing
------

Flat timing of this layout is in "Flat timing of the cluster". At the slow
corner every partition port group meets setup, the tightest by 2.7 ps
(``spad_grant``). The worst paths of the whole design are inside the spine:
the upper pair's half-way return registers miss setup by up to 85.9 ps, and
the return router's entry registers miss hold by up to 33.4 ps at the fast
corner, because no hold repair runs on routed wires.

Not checked
-----------

The twenty M8 faults are open. Sign-off's results for this layout are listed
in ``signoff/pending``. The typical corner was not timed flat. The partition's
abstract for the top is built by the top's flow from the partition's final
DEF, and the partition's own abstract should give the same view.

.. image:: tdma_cluster_route.png
