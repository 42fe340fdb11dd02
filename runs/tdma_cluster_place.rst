Cluster, first placement
========================

This run took the spine from RTL through synthesis, with the four partitions
as black boxes, and placed the top on the floorplan of "Cluster floorplan"
through global placement, legalization and timing repair. The partitions are
an outline of the partition's die (104.112 x 150.12 um) with its pin plan and
an estimated timing view, because the partition's abstract is not written
yet. It was made from the RTL of commit 1d4f50c by ``make -f
flow/tdma_cluster.mk tdma_cluster-place``, then ``tdma_cluster-report``,
``tdma_cluster-check``, ``tdma_cluster-check-fails``,
``tdma_cluster-route-estimate`` and ``tdma_cluster-picture``, on 4 synthesis
and 8 layout threads.

Synthesis at the slow corner, LVT and RVT, with the functional constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spine cells
     - 20,919 (estimate 14,000)
   * - registers
     - 6,739
   * - cell area
     - 3,479 um²
   * - slack by the synthesis estimate
     - -23 ps, on ``hresetn`` to the bus reset synchronizer

Placement, at the slow corner with ideal clocks, 5% derates (10% on the
partitions' outline view) and 28 ps of setup uncertainty. The clk column
leaves out the one bounded crossing path discussed below.

.. list-table::
   :header-rows: 1

   * - floorplan and RTL
     - stage
     - clk WNS
     - hold WNS
   * - 97.2 x 135 um partitions, 8.64 um bottom band, network ports spread over 90 um a side
     - legalized
     - -144.8 ps
     - 26 ps
   * - the same with a 17.28 um bottom band and the network ports within 60 um of the centre
     - after repair
     - +104.1 ps
     - 25 ps
   * - 104.112 x 150.12 um partitions, 5.4 um pair channel, 36 um pin strips, RTL before 1d4f50c
     - after repair
     - +39.4 ps
     - 35 ps
   * - the same at 1d4f50c (this run)
     - legalized
     - -221.5 ps
     - 26 ps
   * - the same at 1d4f50c (this run)
     - after repair
     - -25.7 ps
     - 35 ps

Report lines of this run::

    slack clk max -25.7 u_mcast.offer_tag[0]$_DFF_P_/D
    slack clk min 34.7 u_part1/cmd_data[154]
    slack hclk max 954.3 u_ahb.ahb_hrdata[26]$_SDFFE_PP0P_/D
    worst -111.6 hresetn -> u_reset.u_bus_sync.stage1$_DFF_P_/D
    worst -25.7 u_mcast.offer_valid$_DFF_P_/QN -> u_mcast.offer_tag[0]$_DFF_P_/D
    tns max -137.35
    cells 27418 area 3932.9 taps 7319
    [INFO GPL-1003] Available Free Area          9063.6591
    Total          3120465        968162           31.03%            10 /  7 / 1638
    [INFO GRT-9011] Tightest area (68.4, 165.3) (70.7, 167.6) um: 132% of what detailed routing can fill; 1.4% of the die is above 100%.
    25 passed, 1 failed

The first layouts failed on the network inputs. With an 8.64 um bottom band
the twelve return buffer entries (3,312 flops) did not fit under the network
ports and spread up the spine channel, and ``net_ret1_data[182]`` reached its
entries through 500 ps of buffered wire on top of its 470 ps budget. The band
was doubled and the network ports were drawn within 60 um of the centre, and
repair after placement then met the clock. (An earlier run had -31 ps only
because the flow's pin placer moved the unfixed ports next to their logic, on
the wrong edges; the pins are now fixed.) The spine RTL of commit 1d4f50c
added a two-entry sector intake per partition and 2,800 cells. In this run the
worst clk path runs inside the multicast pool, from ``u_mcast.offer_valid``
to ``u_mcast.offer_tag[0]``, at -221.5 ps when legalized and -25.7 ps after
repair, within the 47 ps (5% of the period) allowed at this stage. The pool
takes offers from all four partitions' intakes, which sit beside their
partitions, so its cells stretch up the spine channel.

Global routing of the placed top overflowed badly while the partitions' spine
pins were 3 um strips (62,070 tracks over, 13% of the die above capacity),
because only 47 M7 tracks a partition could reach them and the rest crowded
into the spine channel. Deeper strips opened M7 over the partitions to the
buses: at 36 um the overflow was 193 tracks and 0.7% of the die before
1d4f50c, and is 1,638 tracks and 1.4% of the die in this run, worst (132%)
just below the left pair channel. The partition must draw its strips 36 um
deep for this to hold.

One path misses. ``hresetn`` enters the clk domain straight from its port
into ``u_reset.u_bus_sync``. It carries the AHB budget of 1.0 ns after hclk,
and the crossing bound of one clk period (943 ps) counts from the same hclk
edge, so it cannot be met at any placement (-108 ps). The fix is in the RTL:
take the synchronizer's input from an hclk register of ``hresetn``, and
bypass to ``rst_n`` rather than ``hresetn`` in test mode.

The floorplan check passed 25 of its 26 items. It fails the spine chains,
because the spine's four chains are not stitched yet. It failed as it should
on the same layout with partition 0 lowered by 8 um (pair channel 13.4 um).
Early sign-off of the placed DEF passed placement (taps), sdc, constrained and
exceptions in both modes, with a design description written for the run in a
scratch copy, because the project's own is not in the repository yet.

Not checked in this run: the clock tree, detailed routing, the fast corner,
timing in shift mode beyond sign-off's early checks, timing after extraction,
IR drop and the partitions' real views.

.. image:: tdma_cluster_place.png
