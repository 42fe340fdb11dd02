Cluster floorplan
=================

``tdma_cluster`` is four copies of the hardened partition ``tdma_copy`` around
an I-shaped spine. The partitions stand in two columns of two. Partitions 0
and 1 are the lower pair and 2 and 3 the upper pair, with the even ones on the
left. The left column is the partition mirrored about its vertical axis (MY)
and the right column is R0, so every partition has its spine-side edge
towards the middle of the block and its core-side edge on the block's outer
edge, with one pin order for both. The spine lives in a band along the bottom
(network interface), a band along the top (AHB-Lite slave and test logic),
the vertical spine channel between the columns and the short pair channels
between the lower and upper partitions.

The floorplan is built by ``flow/tdma_cluster/die.tcl`` and
``flow/tdma_cluster/floorplan.tcl``, which take the partition's size from its
LEF and the gaps from ``flow/tdma_cluster/config.mk``. The top is laid out
on the routed partition's abstract and timing views. An outline of the
partition's die (``flow/tdma_cluster/partition_outline.py``, with
``PARTITION_VIEWS=outline``) still serves before a partition is routed. The
sizes and the spine area below are from the run recorded in "Cluster, first
placement", on that outline. The routing and clock figures are from the run
on the abstract in "Cluster, route".

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - note
   * - partition
     - 102.384 x 144.72
     - the partition's die, 1.41 times as tall as wide
   * - edge strip, left and right
     - 3.24
     - rows for the core ports' buffers, margin included
   * - spine channel
     - 11.88
     - between the columns, limit 12
   * - pair channel
     - 10.8
     - between the lower and upper partition of a column, limit 12
   * - bottom band
     - 34.56
     - network interface and return router
   * - top band
     - 4.32
     - AHB-Lite slave, registers and test logic
   * - row margin
     - 0.54
     - from every die edge to the first row
   * - macro halo
     - 1.08 (x), 0.54 (y)
     - rows are cut back this far from every partition
   * - die
     - 223.128 x 339.12
     - 1.52 times as tall as wide

The die follows from these sizes. Its width is two edge strips, two
partitions and the spine channel, 2 x 3.24 + 2 x 102.384 + 11.88 = 223.128 um.
Its height is the bottom band, two partitions, the pair channel and the top
band, 34.56 + 2 x 144.72 + 10.8 + 4.32 = 339.12 um, so the die is
75,667 um² against the 77,000 um² goal. The partitions' lower left corners
are at (3.24, 34.56), (117.504, 34.56), (3.24, 190.08) and (117.504, 190.08)
for partitions 0 to 3.

The heights are not free. A partition's M4 and M6 pins lie on its own tracks,
which match the top's only where its origin is a whole number of both pitches
(0.048 and 0.064 um), that is a multiple of 0.192 um. Rows are 0.27 um, so a
band or channel that keeps whole rows on both sides makes each origin a
multiple of 8.64 um. The bottom band is four of those steps (34.56 um). With a
144.72 um partition, the pair channel that keeps the upper row on track is
2.16 um or 10.8 um (the next, 19.44 um, is over the limit), and the floorplan script stops if a change of sizes puts
a partition off track. The right column's origin must also sit on the
0.192 um grid for M5 and M7, which holds when the partition's core is a
multiple of 32 sites wide.

Shape
-----

The partition's outline follows from its utilization. The frozen design
routes with 7,784 um² of cells, taps and macros, so 54% of the core is about
14,400 um². The core is a whole number of rows (0.27 um) and of sites
(0.054 um), its width a multiple of 32 sites as above, and the die adds
1.08 um all round.

Two partitions stacked make the block about as tall for its width as a
partition, plus the bands and channels, so the two targets (block about 1.4,
partition about 1.5) cannot both be met. With the bands, channels and strips
fixed, the block's height is 44.28 um plus twice the partition's height plus
the pair channel, and its width 18.36 um plus twice the partition's width.
The pair channel must hold the upper pair's output banks and the repeaters of
the upper pair's buses (below), which takes at least 9.72 um of channel. The
table walks the partition's height in steps of four rows, with the width
nearest 54% and the narrowest pair channel of at least 9.72 um that keeps
the upper row on track (the figures are arithmetic on the sizes above).

.. list-table::
   :header-rows: 1

   * - partition (um)
     - utilization
     - partition die (um²)
     - partition aspect
     - pair channel (um)
     - block aspect
     - worse of the two
   * - 104.112 x 142.56
     - 54.4%
     - 14,842
     - 1.369 (-8.7%)
     - 12.96 (over the limit)
     - 1.487 (+6.2%)
     - 8.7%
   * - 104.112 x 143.64
     - 54.0%
     - 14,955
     - 1.380 (-8.0%)
     - 11.88
     - 1.492 (+6.6%)
     - 8.0%
   * - 104.112 x 144.72
     - 53.6%
     - 15,067
     - 1.390 (-7.3%)
     - 10.80
     - 1.497 (+6.9%)
     - 7.3%
   * - **102.384 x 144.72**
     - **54.5%**
     - **14,817**
     - **1.414 (-5.8%)**
     - **10.80**
     - **1.520 (+8.6%)**
     - **8.6%**
   * - 102.384 x 145.80
     - 54.1%
     - 14,928
     - 1.424 (-5.1%)
     - 9.72
     - 1.525 (+8.9%)
     - 8.9%
   * - 100.656 x 147.96
     - 54.2%
     - 14,893
     - 1.470 (-2.0%)
     - 16.20 (over the limit)
     - 1.598 (+14.1%)
     - 14.1%

The nearest pair is 1.390 and 1.497, but that partition leaves only 0.2% of
the 15,100 um² goal for the repair that a smaller outline adds, and the one
at 14,955 um² leaves under 1%. We use 102.384 x 144.72 um: the partition at
1.414 and the block at 1.520, 5.8% and 8.6% from their targets, with 1.9%
left under the partition's goal. Without the pair channel's 9.72 um the
nearest pair would be 1.414 and 1.481, but the 2.16 um channel that gives it
had no room for the repeaters ("Cluster at the 54% outline"). The block
stays above 1.47, which the requirements' "about 1.4" does not reach, so its
aspect is listed among the open items with this figure. A block of 1.4
would need partitions of about 1.3, and partitions of 1.5 a block of about
1.6. The floorplan check holds both within 3% of their targets; on this
outline each stands as a listed miss in the pending list at the figure
above (1.414 and 1.520), and any other figure fails the check.

The first placement had a bottom band of 8.64 um (block 1.39 with the plan's
97.2 x 135 um partition). The return buffers did not fit under the network
ports, spread up the spine channel, and the network inputs missed their
budget by 145 ps. Doubling the band and keeping the network ports within 60 um
of the centre cured that, for 8.64 um of height. Once the scan chains, the
clock tree and its hold buffers were in, global routing overflowed along the
top of the bottom band by 7,619 tracks (3.5% of the die above capacity). A
third step of 8.64 um took that to 315 tracks over the router's reserve, none
of them short of real tracks ("Cluster, route"). A fourth step came with the
spine channel's closing to cells (below): the channel's 9,800 cells then went
to the bands, and with 25.92 um global routing overflowed by 83,760 tracks,
with 34.56 um by 3,924 ("Cluster, route on M7").

Spine area
----------

Synthesis of the spine gave 20,919 cells (6,739 registers) and 3,479 um² of
cells, against the estimate of 14,000 cells. Placement adds 3,216 port
buffers and the repairs, and ends at 27,418 cells and 3,933 um² without taps.
The rows of the bands, channels and strips held 9,064 um² on the first
floorplan, so the spine filled 43% of them. The table gives the present
floorplan.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um)
     - holds
   * - bottom band
     - 222.0 x 33.48
     - return buffers and router, request arbiter, multicast pool, line grouping, lower pair's output registers, network port buffers
   * - spine channel
     - 9.72 x 291.6
     - clock trunk and the repeaters that repair puts there; the global placer keeps other cells out
   * - pair channels
     - 102.4 x 9.72, twice, of which 72 um beside the spine channel take cells
     - upper pair's output register banks, repeaters of the upper pair's buses
   * - top band
     - 222.0 x 3.24
     - AHB-Lite slave, registers, test ports
   * - edge strips
     - 1.62 x 290, twice
     - buffers of the 2,496 core ports

No spine cell lands on a partition. Rows are cut at the halo around each
partition, and a placement blockage covers each partition and its halo,
because the global placer otherwise left cells over the partitions before
legalization.

The pair channels are open to cells only over the 72 um next to the spine
channel, under the partitions' spine-side pin bands. A soft blockage covers
the rest, because the upper pair's return registers spread along the whole
channel and global routing overflowed along it (167% of capacity at
(65, 165) um). The blockage is soft so that the rows keep their taps and end
caps.

A soft blockage also covers the whole spine channel. With the line grouping,
the router's output registers and their repair buffers there (9,800 cells),
every bus went from the bottom band up the channel and then sideways into
the pin band, where a wire can cross the partition's edge only on the free
M6 tracks between the partition's own wires. Global routing then overflowed
along the lower pair's edges (M3, M5 and M6) while M7 over the bands stayed
three quarters empty. With the channel closed to the global placer, the
buses rise from the bottom band straight up on M7 over the pin bands and drop
onto their pins.

Return pipeline
---------------

A returned sector for partition k leaves the return router's select logic in
the bottom band and is registered in ``u_router.g_part[k].out_register``
(264 bits, under a clock gate of its own) before it reaches the partition's
``spine_ret_*`` pins. The partition gives the top 700 ps of the cycle from
that register to its pins (``constraints/tdma_copy_ports.tcl``). For the
upper pair the router first registers the sector in the half-way bank
``g_stage.mid_payload`` and then in ``out_register``, one more cycle.

The distances set where the banks go. The select logic sits around the
channel's foot at about y = 20 um. The lower pair's return pins are at
y = 87.6 to 148.6 um and the upper pair's at 243.2 to 304.1 um, each spread
over the 72 um pin band. We estimate a repeated M7 wire at about 35 ps per 100 um at
the slow corner, from the platform's M7 figures (1.25 kohm and 14.7 fF per
100 um, about 9 ps of wire delay) and a BUFx4 every 100 um (about 20 ps);
this is arithmetic, not a measurement. Even the 285 um from the router to
the top of an upper pin band, plus up to 72 um across the band, then fits
the 700 ps of the output stage with room to spare. In route D the output
stage of ``u_part2``'s bit 200 takes 406 ps at the slow corner from the
register's clock to the pin, through the inverter and six repair buffers. What does not fit is a late clock. Left to the placer,
each upper bank's registers spread from the bottom band to the top band
under their one clock gate, their branch arrived about 200 ps after the
spine's mean, and the upper return bits missed setup by 80 ps in route B.

We therefore place the two upper output banks ourselves
(``flow/tdma_cluster/place_banks.tcl``): each in the open part of the pair
channel below its partition, beside the spine channel, half way between the
router and its pins. The registers, the inverter after each (the scan flops
have only QN), the valid register and the clock gate are packed a register
every 2.7 um along the rows and set FIRM, so every run places them alike.
The half-way stage then carries about 165 um of wire in a whole cycle, and
the output stage 58 to 120 um in its 700 ps. The tree builder hung the bank
gates deep in its tree when they stood that far up the channel (110 to 200 ps
late, and 6,500 hold buffers), so each gate is fed from the clock trunk's
branch point beside it, through delay cells chosen until its registers'
mean arrival is within a few picoseconds of the spine's
(``flow/tdma_cluster/post_cts.tcl``).

The lower pair's output banks and the half-way banks stay with the placer,
which keeps them in the bottom band beside the router. We tried holding
them as dense banks at the top of the band as well, and beside their pins in
the spine channel. Both made global routing worse than route B, the first by
a factor of three to fifteen in the band, the second by a factor of sixty
since every return wire then had to turn into the channel on M6
("Cluster at the 54% outline").

The plan also names places for the spine's other units: the return buffers
above the network return ports, the request arbiter and the line grouping
at the request port, and the AHB-Lite slave in the top band. Held there in
regions of the placer (runs rP to rT of "Cluster closure", Unit regions),
they made the layout worse in every trial. The intakes, the grouping and
the arbiter close a loop in one cycle, and the upper pair's intakes stand by
their partitions' sector pins, 150 um and more above the band. Each
partition's select spans all twelve return buffers bit by bit, so the
buffers want to be laid out bit-sliced across both port groups, as the
placer lays them, and not by channel. And the placer keeps the cells that
are not in a region out of it, so a region in the crowded band pushed the
router's select logic, or the arbiter and the grouping, to the band's ends
(global routing 6 to 120 times rM's overflow). These units therefore stay
with the placer, which places them alike in every run of the same netlist,
grid and thread count. A change of grid moves them: run rY, with five rows
of cuts in the M5-to-M8 stacks in place of seven, missed setup by 8.3 ps on
the path from the multicast pool's round robin to the upper left partition's
sector intake, which run rX met only after the sign-off ECO. With 10 ps of
setup kept in hand by the repair on the global routes, both grids meet
setup, hold and slew at every corner (runs gA and gB, "Cluster closure",
section "A second grid"), which is the plan's exit for the spine's
placement; the units named above are still not in regions of their own.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``corek_*`` (624 bits each)
     - left for cores 0 and 2, right for 1 and 3
     - that of the partition pin (M4)
     - level with the partition pin on the same net
   * - ``net_ret0_*``
     - bottom
     - M5
     - 60 to 12 um left of the centre
   * - ``net_req_*``
     - bottom
     - M5
     - 11 to 1 um left of the centre
   * - ``clk``, ``rst_n``
     - bottom
     - M5
     - at the centre, and 1.5 um right of it
   * - ``net_ret1_*``
     - bottom
     - M5
     - 12 to 60 um right of the centre
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - top
     - M5
     - 60 to 5 um left of the centre
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - top
     - M5
     - 4 um left to 12 um right of the centre

Each core port faces its partition pin, so its wire is a straight 3 um on M4
through its buffer in the edge strip. The network ports sit under the return
buffers, because the 470 ps budget leaves under half a cycle for the wire and
the buffer's write. The partition's own pins follow its pin script. Spine-side
ports are M6 strips on the west edge, core-side ports are on M4 at the east
edge, and clk is at the middle of the west edge.

Spine buses
-----------

Each partition has 479 spine-side pins: 265 for the returned sector, 121 for
the sector request, 71 for the tracking write, 7 for tag release, 3 for
errors and 12 for clock, reset and test. All of them run between the bottom
band or the spine channel and the partition's west edge. The upper pair's
buses must pass the lower pair.

.. list-table::
   :header-rows: 1

   * - where
     - vertical tracks
   * - M7 over one partition (102.384 um at 0.064 um)
     - 1,599
   * - M7 over the partition's spine-side half
     - 800
   * - M7 over the 36 um band of the first strips
     - 562
   * - M7 over the 72 um band of the present strips
     - 1,125
   * - spine channel, 11.88 um (M3, M5, M7)
     - 330, 247, 185
   * - M7 taken by the supply straps over the 72 um band (a pair every 16 um)
     - about 110

The buses are routed vertically on M7. An upper partition's buses climb over
the spine-side band of the partition below it, cross the pair channel and
drop onto their pins. A lower partition's buses rise from the bottom band over
its own band and through the spine channel. Per column that is about 958
wires against 562 tracks over the band, 813 over the half and a share of the
channel's 762. A wire can only drop onto an M6 pin strip from an M7 track that
crosses the strip, so the strips' depth sets how many M7 tracks can serve the
pins. With the partition's 3 um strips, only 47 M7 tracks per partition reach
the pins and the rest of the traffic crowds into the spine channel.

The route estimate (global routing of the placed top, ``make -f
flow/tdma_cluster.mk tdma_cluster-route-estimate``) settled the depth. The
36 um row is the recorded run. The others are the same flow with only the
strip depth changed, on the spine RTL before its two-entry sector intake and
without the 0.54 um row margin.

.. list-table::
   :header-rows: 1

   * - strip depth (um)
     - overflow (tracks)
     - die over 100%
     - worst place
   * - 3
     - 62,070
     - 13.4%
     - 423%
   * - 12
     - 49,286
     - 10.9%
     - 237%
   * - 24
     - 7,791
     - 3.8%
     - 148%
   * - 36
     - 1,638
     - 1.4%
     - 132%

On that earlier RTL the 36 um strips left only 193 tracks of overflow and
0.7% of the die above capacity. The top is therefore planned on strips that
reach 36 um into the partition from its west edge, about a third of its
width. M7 over the remaining two thirds is left to the supply straps and to
the partition's own needs.

The strips must touch the west edge, and the spine's wires must be able to
cross the partition's edge on more than the strips alone. The partition's
routed abstract blocks all of M1 to M6 over its die. On it the top's global
routing overflowed by 116,644 tracks, because the nets of the spine channel
had no way out of it but the channel's own ends. The partition's own wires take
about 27% of the M6 track length in the band and the strips 20%, so half of
M6 there is free. The top therefore reads the partition through
``flow/tdma_cluster/band_abstract.py``, which replaces the abstract's M6
blockage over the band (x < 36.2 um) by the partition's routed M6 shapes,
wires, via pads and straps, from its final DEF. With those free tracks open,
global routing on M2 to M7 still overflows by 21,547 tracks, along the lower
pair's spine-side edges. It closes only with M8 open to signals as well, which
the plan keeps for supply ("Cluster, route"). The partition's own abstract
should give the band's real M6, so that the top no longer has to build it,
and the top needs more free M6 in the band than the partition's routing now
leaves, for example every other track kept free of the partition's wires.

The present strips reach 72 um into the partition, which gives 1,125 M7
tracks over each band against the column's 958 wires. The partition places
and routes with 1 um pins at its west edge, where the router reaches them
beside their port buffers, and a keep-out on the rest of each strip's track
(``flow/tdma_copy/strip_keepout.tcl``). Its ECO stage then lengthens the pins
to 72 um (``flow/tdma_copy/pin_strips.tcl``) before it extracts and repairs,
since each strip adds about 20 fF to its port. With 72 um pins from the
start, the router reached some in their middle, 20 to 36 um from the
buffer, and the ports missed their budgets by up to 39 ps.

The global router takes a block's pin at the point where it meets the
block's edge. With whole strips in the top's view every wire ran to the
spine channel's edge, and the M6 of the band overflowed. The top therefore
reads each strip as a 1 um segment, the rest of the strip blocked, at one of
35 places across the band in turn by height (``--slots`` of
``band_abstract.py``), so that the buses climb spread over M7. The last
micron of the band is kept from the top's M6 (a routing blockage), so that
no top wire ends against the abstract's blockage beyond the band, where
sign-off had counted 2,108 end-of-line faults.

Signals are routed on M2 to M7. A lower partition's buses rise from the
bottom band on M7 over its band and drop onto their segments. An upper
partition's buses climb over the band of the partition below, through the
pair channel, where the return registers and repeaters stand, and drop onto
theirs ("Cluster, route on M7").

Clock
-----

clk enters at the bottom centre (x = 111.564 um) and runs up the spine
channel. Each partition's clock pin is on its west edge at y = 72.336 um of
the partition, that is at y = 106.896 um for the lower pair and
y = 262.416 um for the upper pair. The trunk is an H of five buffers, built
by ``flow/tdma_cluster/post_cts.tcl`` once the tree builder has made the
spine's own tree: a BUFx16f root beside the port, a BUFx16f repeater half
way up the channel, a BUFx16f branch point midway between the two rows of
pins (y = 184.656 um, level with the pair channels), and a BUFx12 tap in the
channel level with each row, which drives the pins 5.94 um to its left and
right. Both taps are 77.76 um from the branch point, so the four pins are
reached at the same time.

A partition's registers stand its own insertion behind its clk pin (the
insertion in its clock report after routing: 185.8, 139.0 and 112.8 ps at
the slow, typical and fast corners). The spine's registers must arrive that
much after the partition pins, so that both levels share one mean arrival,
from which the port budgets count. The tree builder does not see the
partition pins. After the tree, the script compares the pins' arrival plus
the partition's insertion with the mean of the spine's registers, and puts
delay cells ahead of whichever side is early, one at a time. Each step tries
five buffer sizes (BUFx2 to BUFx24, LVT on the spine's side and RVT on the
trunk's) and keeps the one that leaves the smallest gap, since a lone BUFx4
moved the balance by about 62 ps, and it stops when no size brings the two
closer. The upper pair's output banks hang on the branch point the same way,
each through its own delay cells (see "Return pipeline"). Their first cells
load the branch, so the trunk is balanced again once they hang on it, and
the banks after that.

The bank grant leaves little room between setup at the slow corner and hold
at the fast one, and sign-off's timing of the routed layout puts the
partitions later against the spine than the placement estimate does. Once
the delay cells stop, a fine trim resizes the trunk's root, repeater and
branch point and the delay cells ahead of the early side, one at a time, to
the size that leaves the smallest gap (run rN of "Cluster closure"). The
script aims the partitions 10 ps early in the estimate
(``CLOCK_ROUTED_SHIFT_PS``), which sign-off's parasitics read as 2.6 ps
early at the slow corner and 0.4 ps late at the fast one (run rX). LVT delay
cells on the spine's side keep the fast corner's gap small. The spine and
trunk run ahead by their own ratio of slow to fast delay, and RVT cells
there left the partitions about 4 ps later at the fast corner. The bank
grant's hold at the fast corner is then kept by the sign-off ECO, which
gives a core input short of hold a weaker driver, timed on sign-off's own
parasitics. The table gives the
routed layout of "Cluster closure: the clock as sign-off times it", run rX,
from ``scripts/clock_report_top.tcl``, on the flow's own extraction and on
sign-off's parasitics of the same layout (those of its whole sign-off in
the clean-checkout run).

.. list-table::
   :header-rows: 1

   * - corner
     - parasitics
     - partition pins (ps)
     - spine registers, mean (ps)
     - partition registers (ps)
     - partitions after the spine (ps)
     - port registers off the mean (ps)
   * - slow
     - flow
     - 215.3
     - 408.8
     - 401.1
     - -7.7
     - 11.8
   * - slow
     - sign-off
     - 224.0
     - 412.4
     - 409.8
     - -2.6
     - 13.0
   * - typical
     - sign-off
     - 171.8
     - 311.4
     - 310.8
     - -0.6
     - 12.9
   * - fast
     - flow
     - 134.1
     - 250.3
     - 246.9
     - -3.4
     - 12.0
   * - fast
     - sign-off
     - 142.1
     - 254.5
     - 254.9
     - +0.4
     - 12.7

The four pins are reached within 3.4 ps of each other (3.7 ps in sign-off's
parasitics), which take the trunk about 9 ps slower than the flow's
extraction does. Route rM, with the estimate aimed 13 ps early and no trim,
read -19.1 ps (flow) and -12.3 ps (sign-off) at the slow corner. On rJ, with
the same scripts as rM and the M7 pairs 2.5 um off the partitions' middle,
sign-off's parasitics put them 5.2 ps early, so the
placement moves the result by several ps either way. Until route D the
routed report had read no parasitics at all (it extracted but never read
the result back), and its figures for route D (pins at 118.4 ps, the
partitions 4.3 ps late) were those of a layout without wires. Read again,
route D had the partitions 30.3 ps early at the slow corner in sign-off's
parasitics.

The plan also asks each partition, with its insertion, to arrive within
10 ps of the spine's mean at the slow and the fast corner. Route rM missed
that at the slow corner (-12.3 ps; -3.4 ps at the fast one). The fast
corner comes about 9 ps later than the slow one on every route, since the
trunk's wire takes the same time at every corner in sign-off's extraction
while the trees' cells scale, so the aim sits where both corners fit: run rX
reads -2.6 ps at the slow corner, -0.6 ps at the typical and +0.4 ps at the
fast one in sign-off's parasitics ("Cluster closure: the clock as sign-off
times it", sections "Balance at both corners" and "Sign-off ECO"). The
flow's own extraction stands 5 to 7 ps from sign-off's on this balance
(-7.7 ps and -3.4 ps on run rX).

The plan gives at most 150 ps from the clk port to a partition pin, which
run rX misses at 215.3 ps (224.0 ps in sign-off's parasitics), as route rM
did at 205.5 ps and route D at 201.2 ps. The pins must arrive the partition's insertion before the
spine's registers, whose tree of eleven levels takes 410 ps to its mean at
the slow corner. Two of those levels are the balance's delay cells (51.7 ps),
which wait for the trunk; without them the spine's mean would be 360.7 ps,
so no trunk can bring a balanced pin under about 175 ps. Wide wires on the
trunk's long nets took 15 ps off it, by their lower capacitance alone:
sign-off's extraction gives them the least width's resistance (runs cA to
cC, "Cluster closure", section "Clock insertion"). The far sinks of the top
band and the upper edge strips on a branch of their own took 20 ps off the
spine's mean, but the trunk, without its repeater and with every cell a
BUFx24, still reached the pins at 211.7 ps (run fC). Pins under 150 ps
would need both a shallower spine tree and a trunk about 60 ps faster than
any built here.
hclk enters at the top, 7 um left of the centre, and clocks
only the top band through a tree of two levels (90.6 to 93.2 ps at the slow
corner).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - rails in every row
     - 0.018, 0.54
   * - M5
     - straps in the bands, channels and strips, one pair in each edge strip and in the spine channel
     - 0.12, about 5.33
   * - M7
     - strap pairs over each partition, to its M6 supply pins
     - 0.544, 16.0 (seven pairs)
   * - M8
     - horizontal mesh over the whole block, the top pair centred on the top band
     - 1.0, 4.0 per net
   * - M9
     - vertical mesh, VDD centred on x = 4 + 8n, VSS on x = 8 + 8n
     - 2.0, 8.0 per net

The M5 straps reach M8 through stacked vias where they cross it, and the
partitions' M6 pins reach M8 through the M7 straps, with a cut pitch of
0.08 um on the M6, M7 and M8 vias and 0.114 um on the M8 to M9 vias. A stack
from M5 to M8 holds at most seven rows of cuts at a 0.09 um row pitch. With
the 1.0 um M8 straps' full twelve or thirteen rows, every stack's M6 pad was
0.934 um across its direction, over the 0.64 um that M6 allows (886
M6.W.2 markers in route B), and where an M5 strap ends inside an M8 strap
V7 took one row more than V6 and its end cuts lacked M7 enclosure
(V7.M7.EN.1). The kit's own via arrays, tried instead in route C, broke V6
spacing. The top M8 pair is centred on the top band, so that the band's M5
straps meet both nets over their full width; with the pattern centred in
the die height, the band's VDD straps reached M8 only through two or three
cuts at their ends. The
M7 pairs are centred on the partition: the first pair's left edge is at
2.488 um and they repeat every 16 um, which maps onto the same places in
both orientations, and the pin segments of the top's view keep 0.3 um clear
of them. No top
signal uses M8 or M9. In the trial with signals on M8 the M8 straps are
0.48 um wide, because a 1.0 um strap needs 1.0 um of space beside a long
parallel wire and leaves M8 no track. With M7 pairs only over the
partitions' core-side halves, as first planned, the current for the
spine-side half flowed sideways in the partition's own M6 straps over up to
52 um.

We assume a bump array above the block with VDD and VSS bumps each at a 40 um
pitch, VSS offset by 20 um in both directions: VDD at (4 + 40i, 20 + 40j) and
VSS at (24 + 40i, 40 + 40j). The VSS column at x = 224 falls past this die's
right edge and stands at x = 216 instead, so there are 48 bumps of each
rail. The M9 pattern is chosen so that every bump sits on a strap of its
own net. We take each bump as a 16 um square pad, which at a 40 um pitch
leaves 12 um between a VDD and a VSS pad on the diagonal. Sign-off's IR check
is fed on every M9 strap of the bump's net under its pad, at points 2 um
apart (1,224 points a rail, ``signoff/tdma_cluster.toml``, ``[power]``,
written by ``scripts/bump_sources.py``). Fed at one point a bump, the drop
comes mostly from the current crowding into that point through the 2.0 um
strap, which a pad does not do. The bump array and the pad size are
assumptions of this document, not givens.

The static IR budget is 3% per rail, split into 1.0% inside a partition and
2.0% in the top grid, since the two drops add. The top's 2.0% is its limit in
sign-off. On the trial layout with signals on M8 sign-off read 8.24% on VDD
and 10.88% on VSS, both in the middle of a partition, where the M7 straps
stopped ("Cluster, route"). With the pairs over the whole of each partition
and 1.0 um M8 straps, route B of "Cluster, route on M7" read 2.47% on VDD
and 2.43% on VSS in the whole sign-off, which carries each partition's power
from its own run, against the 2.0% limit. Route D on this outline reads
2.66% on VDD (in the middle of ``u_part3``) and 3.26% on VSS (in the middle
of ``u_part0``), still over the limit; the spine's own cells stay within
1.98% (VSS, at the bottom edge of the band). A run of the ir check alone,
without the partitions' power, read 0.81% and 1.19%.

Fed on the pads, route D read 1.73% on VDD and 2.13% on VSS, and route rJ of
"Cluster closure" 2.12% on VSS. Sign-off draws a partition's current from the
middle of each of its 13 M6 supply straps and reads the drop there. With the
M7 pairs at 4 + 16k um the nearest pair stood 2.2 um from that point on the
mirrored copies, and that stretch of 0.544 um M6 carried about 5 of each
strap's 7 mA. The pairs are now centred on the partition, and route rM reads
0.95% on VDD (``u_part2``) and 1.53% on VSS (``u_part3``).

The router's own drop analysis, with each partition drawing its 62.2 mW
from route B's sign-off, the spine's power spread over its taps and the
bumps above as sources, shows where the drop builds up on this outline.
About half of it at a partition is the spreading from the bumps in M9, 15%
(VDD) to 33% (VSS) the sideways flow in M8, and M7 with its vias down to the
partitions' M6 pins only 0.13 points, so more M7 pairs would gain little.
The 2.0 um M9 and the stacks above took the estimate at the partitions from
1.22% to 1.04% on VDD and from 1.77% to 1.63% on VSS, and the VSS column at
x = 216 took the right-hand partitions' VSS from about 1.6% to 1.0%. These
are estimates for comparing grids, not sign-off figures.

Taps
----

The tap inserter puts a tap every 25 um and end caps on the rows. Rows in the
spine channel, the pair channels and the edge strips are under 14 um long
beside a macro. We do not rely on the inserter there, and
``flow/tdma_cluster/taps.tcl`` puts a tap at both ends of any row that has
none. In this run the router's inserter had already capped every row, so the
script added none. The floorplan check and sign-off's tap rule both passed.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to
these targets: block and partition shape within 10%, partitions fixed at MY
on the left and R0 on the right, every channel between facing partitions at
most 12 um, a blockage over each partition and no cell on one, a tap within
30 um along every row, every port on its planned edge and every core port
level with its partition pin, clk at the bottom centre, the partition chains
on their scan ports and four spine chains stitched, signals on M2 to M7,
partition pins at or below M6 with supply on M6, and every bump on an M9 strap
of its net with no supply strap past the die. Given a partition's DEF it
checks its shape, utilization (54% within 1 point, on the partition after
placement and its repair, 53.2% on this outline, against 54.5% routed), SRAM
orientation, pin sides, layers and four chains. ``make check-floorplan``
shows it failing on a partition with every other cell taken out (37.2%), and
``make tdma_cluster-check-fails`` on a layout with partition 0 lowered by
12 um (pair channel 22.8 um).

Outline B
---------

Outline A above counts the gap between the left and right pairs as a
channel. Outline B reads the channel limit as the gaps between partitions
that the spine does not fill, and gives the spine a strip of its own between
the columns, the block's full height (design review, row OB-1). It is built
with ``make OUTLINE=B``, which selects both levels' outlines; the default is
outline A until outline B passes sign-off. Its runs are recorded in
"Cluster on outline B".

Spine area. The spine's routed cells in release 1.1's final DEF (run gB,
``make tdma_cluster-unit-area``) take 6,021 um² in 38,221 cells: the return
router 2,794 um², the sector intake 557, the multicast pool 372, the line
grouping with the request arbiter 317, the AHB-Lite slave 121, reset and
test 8, and apart from the units the clock tree's buffers 91, the port
buffers 225 and the repair's cells 1,537 um². The repair's cells are hold
cells on the core inputs and the partitions' inputs, and buffers on the
upper pair's buses, which in outline A run 150 to 300 um from the bottom
band to their pins. In a strip the output banks stand beside their pins, so
those buses shorten; the hold cells and the port buffers stay. Without the
repair the units take 4,484 um², about 8,200 um² of rows at the placer's
density of 0.55.

Strip. Each partition has 479 spine signals besides its clock: the sector
bus 121, tracking 71, return 265, free 7, error 3 and 11 others. With the
network interface at the strip's foot, the strip carries at the lower pair's
height both upper partitions' 958 signals and the lower pair's return buses
up to their pins, about 1,500 in all. M3, M5 and M7 give about 64 vertical
tracks per um together (pitches 0.036, 0.048 and 0.064 um), so 1,500
signals want 24 um before power and local wiring; M7 over the partitions'
spine-side halves, which the partitions leave free, adds more. Area asks
less: the strip of 28.3 x 297 um holds 8,400 um² of rows, and the bands
7,000 um² more. A strip of 25.992 um overflowed global routing by 17,932
tracks (run b2); 28.296 um gave 4,287 (run b3), and puts the right column's
origin on the 0.192 um grid of M5 and M7. The strip is 28.296 um.

Units along the strip (``flow/tdma_cluster/config.mk``, outline B):

- bottom band, under the request pins: the line grouping and the request
  arbiter, in a region of the placer (x 105.18 to 129.18 um);
- bottom band and strip foot: the return input buffers, left to the placer.
  Held in regions of their own (run b1) they kept the routing logic that
  reads them out of the band, which then filled the strip and pushed the
  sector intake to the strip's top end (setup -453 ps);
- just above the band: the multicast pool, in a box of the strip
  (y 26.46 to 58.0 um);
- beside each partition's return pins: its output bank, each register in
  the row of its own pin, placed by ``flow/tdma_cluster/place_banks.tcl``;
- the upper pair's half-way registers 60 um below their output registers.
  A repeated M7 wire is estimated at 35 ps per 100 um at SS (section
  "Return pipeline"; arithmetic, not a measurement), so the up to 300 um
  from the router's select at the strip's foot to the upper pins cost about
  105 ps, which fits either stage's cycle; the half-way registers split it
  into a stage of up to 240 um in a whole cycle and one of 60 um plus the
  band into the output stage's 700 ps;
- top band: the AHB-Lite slave and its registers, in a region beside the
  AHB-Lite ports (x 57.18 to 121.18 um); the reset and test logic (8 um²)
  is left to the placer.

Bands and channels. The bottom band is 25.92 um: at 17.28 um (run b1) the
router's logic did not fit and filled the strip. The top band is 4.32 um,
as in outline A. The pair channel is 1.224 um, the least that puts the
upper row on the M4 and M6 tracks, since the strip carries all that crosses
between the rows.

Die. Width 3.24 + 99.792 + 28.296 + 99.792 + 3.24 = 234.36 um; height
25.92 + 147.96 + 1.224 + 147.96 + 4.32 = 327.384 um: a block of 1.397 and
76,726 um², against 1.4 within 3% and 77,000 um². The partition is
99.792 x 147.96 um (1.483, 14,765 um²).

Status. Outline B is not closed: its latest top (run b5) overflows global
routing by 5,993 tracks and misses setup by 37 ps on the global routes, and
detailed routing of the same layout (run b4) left 1,684 violations. The
port budgets of "Copy partition floorplan and port budgets" are those of
outline A and have not been derived again for outline B's distances.
