Cluster, route
==============

These runs took the top from the spine's synthesis through scan, placement,
the clock tree, global and detailed routing towards a final DEF, netlist and
a GDS merged with the partition's, by ``make tdma_cluster-final`` on 8 layout
threads. They are laid out on the routed partition's abstract and timing
views (partition flow at commit c947487, one staging column, pin strips from
the west edge), not on the outline that the earlier run used. With signals on
M2 to M7, as the plan has them, global routing does not close. The one layout
that routed uses M8 for signals too, against the plan, and the flat timing
and sign-off figures below are that layout's.

Global routing on the abstract
------------------------------

With the pin strips moved back to the partition's west edge, global routing
still failed. The abstract blocks all of M1 to M6 over the partition's die,
so a wire from the spine channel could leave the channel only at its ends::

    [WARNING GRT-1285] 2865 nets must cross the edge of the area from (106.6, 26.2) to (119.7, 175.0) um,
      but at these settings the router counts 1189 tracks across it, so the route can't finish.

The outline had left M6 open between the strips, and the real partition
uses only about 27% of the M6 track length in the band for its own wires.
``flow/tdma_cluster/band_abstract.py`` now rewrites the abstract for the top
with the partition's routed M6 shapes over the band (x < 36.2 um), read from
its final DEF, in place of the blockage. On M2 to M7 that took the overflow
from 116,644 to 21,547 tracks, still short of real tracks along the lower
pair's spine-side edges::

    Total          3612438       1307664           36.20%            11 /  8 / 21547
    [INFO GRT-9011] Tightest area (103.7, 71.8) (106.0, 74.1) um: 150% of what detailed routing can fill;
      11.1% of the die is above 100%.

As a trial we also opened M8 to signals (``MAX_ROUTING_LAYER=M8`` in the
environment), with the M8 straps narrowed from 1.0 to 0.48 um, because a
1.0 um strap wants 1.0 um of space beside a long parallel wire. On the
blocked abstract that left about 28,000 tracks over and 189,332 detailed
routing violations. With the band opened it ends 207 tracks over the
router's reserve::

    Total          4539941       1584954           34.91%             5 /  2 / 207
    [WARNING GRT-9014] 1 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The plan keeps M8 for supply, and sign-off's layer check fails that layout
(6,157 nets above M7), so it is a trial and not the flow's default.

The router's repair at global route buffered 51,145 nets (59,906 buffers)
against coupling on wires over the partitions, which no limit asks for, and
legalization then failed on 4,172 cells at 97.7% of the rows. That repair is
now off (``SKIP_INCREMENTAL_REPAIR``). A hold repair on the global routes
alone added 8,916 buffers and left detailed routing with 439 violations, 41
of them shorts, so it was taken out again. Setup and hold are repaired after
the clock tree on placement estimates, signal wires at M5's resistance and
hold with a margin of 15 ps. Each ``scan_in`` port gets a buffer beside its
pin, which the stock port buffering skips under case analysis, and the nets
behind those buffers are repaired for slew.

On M8 detailed routing ended with twenty violations, all of them M8
minimum-step faults on ten nets, two on each::

    [INFO DRT-0199]   Number of violations = 20.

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
   * - abstract, signals to M8
     - detailed route
     - 28,426 (11.6% of the die over)
     - 189,332
     - extraction refused the shorts
   * - band of M6 opened, signals to M8, repair at global route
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
     - 41 shorts, taken out again
   * - scan input buffers
     - final
     - 910
     - 10
     - flat setup -110.7 ps, hold -52.4 ps
   * - slew repair behind them, hold margin 15 ps
     - final
     - 207
     - 20
     - signed off below, flat setup -85.9 ps, hold -35.6 ps
   * - the same, signals to M7 (the flow's default)
     - detailed route
     - 21,547 (11.1% of the die over)
     - 67,289 after two passes
     - not converging, stopped

A small change of the placement, such as the 20 scan input buffers, moves
the global overflow and the flat results by as much as the rows above show,
so neighbouring rows differ by more than their one change. The signed-off
layout holds 39,295 cells besides taps, fill and the partitions, with
5,925 um² of cell area, of which 17,139 are repair buffers (6,112 of them for
hold after the tree) and 850 clock buffers.

Clock tree
----------

The trunk to the partitions is built as before, and the delay ahead of the
spine's tree is now chosen for the routed result: the placement estimate
leaves the partitions 39.5 ps later against the spine than extraction does
(``CLOCK_ROUTED_SHIFT_PS``, from the outline run). With the partition's
routed insertion (174.4, 130.6 and 107.0 ps at the slow, typical and fast
corners) the script put one delay buffer ahead of the spine::

    [INFO FLW-0144] clock trunk: 1 delay buffers ahead of the spine, -1.9 ps left between them

Extracted (``make tdma_cluster-clock-final``), on the signed-off layout:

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
way. The insertion to the partition pins (112.3 ps) is within the 150 ps of
the plan, and the port registers are within the 47 ps allowed. hclk has 85
to 91 ps of insertion at the slow corner.

Sign-off
--------

The whole sign-off (``signoff run signoff/tdma_cluster.toml -j 4``) ran on
the M8 layout. It passed lock, placement, size, design, grid, equiv, macros,
rtl, coverage, parasitics, corners, power, bench and gatesim, and failed
these::

    fail setup/func/SS: -0.088804 ns (at least 0), net_ret1_data[146] to u_router.g_entry[8].entry_payload[146]$_DFF_P_/D
    fail hold/func/FF: -0.030673 ns (at least 0), u_router.g_entry[5].entry_payload[223]$_DFF_P_/QN to u_router.g_entry[0].entry_payload[212]$_DFF_P_/SI
    fail slew/func/SS: 8 pins over; worst u_part1/scan_in[1] 0.8115 ns (at most 0.2721)
    fail drop/VDD: 8.2356 % (at most 2), 57.6 mV at u_part2 (55.296, 256.22)
    fail drop/VSS: 10.879 % (at most 2), 76.2 mV at u_part0 (55.296, 99.9)
    fail wells: 1156 n-wells reach no tap (fill every row): 158.841,302.13 um, ...
    fail rules/Lef58EolKeepOut/M6: 2108 ... _07271_ and inst:u_part1 at 155.232 49.280 um
    fail top_layer: 6157 nets above M7
    fail unread_input: 50 unread inputs not listed under [[allow]]
    fail reset/rst_n: rst_n reaches u_part0.rst_n, which is no flip-flop

Each is a row of ``signoff/pending``. The supply drop peaks in the middle of
the partitions, where the top's M7 straps stop at the core-side half, with
the narrowed M8 straps of the trial. The M6 end-of-line faults lie where the
top's wires in the pin band meet the partition's blockage at x = 36.2 um.

Not checked
-----------

DRC, mutants, clocks, sdc,
constrained, exceptions, levels, goals and faults had not reported after 39
minutes, when this record was written, so they are unchecked here. The
partition's own whole run, which levels reads, now passes.
The M7 layout, which is the flow's default, was not signed off and not timed
flat. The typical corner was not timed flat. The partition's
abstract for the top is built by the top's flow from the partition's final
DEF, and the partition's own abstract should give the same view.

.. image:: tdma_cluster_route.png
