Integration notes
=================

.. Sizes of the outline in flow/tdma_copy/config.mk and
   flow/tdma_cluster/config.mk

.. |partition die| replace:: 102.384 x 144.72 um
.. |cluster die| replace:: 223.128 x 339.12 um
.. |pair channel| replace:: 10.8 um
.. |centre x| replace:: 111.564 um
.. |corner 0| replace:: (3.24, 34.56)
.. |corner 1| replace:: (117.504, 34.56)
.. |corner 2| replace:: (3.24, 190.08)
.. |corner 3| replace:: (117.504, 190.08)
.. |clk pin y| replace:: 72.336 um
.. |lower core ports| replace:: 40.572 to 130.284 um
.. |upper core ports| replace:: 196.092 to 285.804 um

``tdma_cluster`` is one block of the GPU's core column, |cluster die|. It
holds four placed copies of the hardened partition ``tdma_copy``
(|partition die|), one per shader core, and the spine that joins them to the
network and to the AHB-Lite configuration port. The block takes four cores'
command, scratchpad and barrier ports on its left and right edges, the
network's request and return channels, ``clk`` and ``rst_n`` on its bottom
edge, and the AHB-Lite port, ``hclk``, ``hresetn`` and the test ports on its
top edge. The ports, formats, registers and resets are specified in
"DOTTEREL-TDMA interface". This note gives what the chip needs to place,
clock, power, test and time the block, and how its views are made.

Both levels are laid out on this outline, and every measured figure below
comes from those layouts, unless an earlier run is named with it. These are
the layouts of release 1.2 (README, section "Release 1.2"): run gB of the
top ("Cluster closure: the clock as sign-off times it"), and the partition
of run c with the ECO that makes the RTL change of ``eco/error_return.patch``
in it ("Copy partition ECO: error_return from picked DATA sectors"). The
top is laid out on run c's abstract, which the ECO leaves as it is (the
flow compares the two LEFs), and its GDS takes the partition after the ECO.
The partition's views below are those of the ECO, and both sign-off runs of
release 1.2 read them.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - partition
     - whole sign-off of the ECO, ``signoff/tdma_copy-eco.toml``
     - SIGNOFF PASS (29 checks)
   * - top
     - whole sign-off of run gB on the ECO's views, ``signoff/tdma_cluster.toml``
     - SIGNOFF PASS (29 checks)

Both DRC runs sample the die, and neither found a marker in the rules it
judges. Markers in rules that stock blocks break too are counted by the
deck and not judged.

Hand-off views
--------------

``make views`` (also ``make handoff``) gathers the views of both levels from
the final databases of a ``make signoff`` tree into ``build/views``, or the
folder given as ``VIEWS_DIR``. It lays nothing out again. The partition's
abstract, both clock reports and the flat timing are made again in the views'
own folder, by the flow's rules and scripts, from the databases that the
other views describe, so that no report from an older layout can slip in.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - made by
     - run it comes from
   * - partition GDS
     - ``tdma_copy/tdma_copy.gds``
     - the partition's flow (``make tdma_copy-final``)
     - the partition's sign-off run, by the hash it recorded
   * - partition LEF
     - ``tdma_copy/tdma_copy.lef``
     - the partition's abstract rules (``flow/tdma_copy/abstract.tcl``)
     - the partition's final database
   * - partition Liberty, SS, TT and FF
     - ``tdma_copy/tdma_copy_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the same rules, one session per corner with only that corner's
       libraries, from the constraints without their driving cells and with
       the test inputs free
     - the partition's final database
   * - partition netlist
     - ``tdma_copy/tdma_copy.v``, with supply pins ``tdma_copy.pg.v``
     - sign-off's export of the routed layout
     - the partition's sign-off run
   * - partition SPEF, SS, TT and FF
     - ``tdma_copy/tdma_copy_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction
     - the partition's sign-off run
   * - partition constraints, functional and shift
     - ``tdma_copy/constraints/``: ``tdma_copy_func.sdc``, ``tdma_copy_shift.sdc`` and the
       budgets they read, ``tdma_copy_ports.tcl``
     - committed
     - the commit in ``PROVENANCE.txt``
   * - partition clock report
     - ``tdma_copy/clock.rpt``
     - ``scripts/clock_report.tcl``
     - the partition's final database
   * - top GDS, merged with the partition's
     - ``tdma_cluster/tdma_cluster.gds``
     - the top's flow (``make tdma_cluster-final``)
     - the top's sign-off run, by the hash it recorded
   * - top netlist
     - ``tdma_cluster/tdma_cluster.v``, ``tdma_cluster.pg.v``
     - sign-off's export
     - the top's sign-off run
   * - top SPEF, SS, TT and FF
     - ``tdma_cluster/tdma_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction
     - the top's sign-off run
   * - top constraints, functional and shift
     - ``tdma_cluster/constraints/``
     - committed
     - the commit in ``PROVENANCE.txt``
   * - top clock report
     - ``tdma_cluster/clock.rpt``
     - ``scripts/clock_report_top.tcl``
     - the top's final database, with the partition's Liberty above
   * - flat timing, functional and shift, SS and FF
     - ``tdma_cluster/flat/func.tsv``, ``shift.tsv`` (slack per port group and
       copy) and ``func.log``, ``shift.log`` (worst paths, setup at SS and hold
       at FF)
     - ``scripts/flat_timing.tcl``, as ``make tdma_cluster-flat`` runs it
     - the final databases of both levels
   * - port budgets, initial and after the rebudget
     - ``budgets/budgets.rst`` (a copy of "Copy partition floorplan and port
       budgets") and ``budgets/port_budgets.csv``
     - ``scripts/port_budgets.py``
     - the committed document, checked against the partition's constraints

The partition's one constraint set serves all four copies unchanged. The
three SPEF files of a level are one extraction under three names, because
the kit's extraction rules hold a single RC corner, and the corners differ in
their cell libraries alone.

Beside the views, ``MANIFEST.tsv`` gives each file's hash, its source and
the run or commit it comes from, ``PROVENANCE.txt`` the commit, the changes
in the work tree and both sign-off runs with their verdicts, and
``MISSING.txt`` every view that could not be made, with its reason. These
checks fail the target:

- A file that a sign-off run read, or that a view is made from, hashes
  differently from that run's record. A results folder of the flow is tied
  to its run by the DEF written in it. The partition's Liberty views must
  also be the ones that the top's sign-off read.
- A file that both sign-off runs read differs between them.
- The partition's outline differs between its GDS, its DEF, its abstract,
  the top's view of it and the merged GDS.
- A view is missing, or a step that makes one fails.

Two views are never made, and ``MISSING.txt`` lists them on every run. Flat
timing runs at the slow and fast corners only. The cluster has no abstract
or timing view of its own, so the chip's own timing must read the top's
netlist with the partition's Liberty views, or flat.

Both sets of constraints source sign-off's helper ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``, which refers every port budget to the mean clock
arrival at the level's registers. A timer without that helper must give
each budget against ``clk`` shifted by that mean arrival (see `Clocks`_).

``VIEWS_COPY_RESULTS`` and ``VIEWS_TOP_RESULTS`` point the target at
other results folders, for example copies of the databases.

``make views`` needs a tree in which ``make signoff`` has run, because every
view is held to the sign-off records of that tree; it was not run on the
build of release 1.2. On release 1.1's clean
build (``make signoff`` on commit 164d8d1, whose layouts are runs c and
gB; the ``--release`` runs read the same build into folders of their own)
it made 29 views in 6.3 minutes, with none missing. Two views are not made
and are listed in ``MISSING.txt``: flat timing at the typical corner, since
``scripts/flat_timing.tcl`` times the slow and fast corners only, and an
abstract or timing view of the cluster itself, for which no rule exists.

Block outline and ports
-----------------------

Signals use M2 to M7, and M8 and M9 carry the supply mesh over the whole
block. Ports are on M5 on the bottom and top edges and on M4 on the left and
right edges, where each core port stands level with the partition pin of the
same net, so that its wire runs 3 um through one buffer in the edge strip.
Positions along the bottom and top edges are given from the block's centre
line, x = |centre x|.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - left
     - ``core0_*`` and ``core2_*``, 624 each
     - M4
     - ``core0`` from y = |lower core ports|, ``core2`` from y = |upper core ports|
   * - right
     - ``core1_*`` and ``core3_*``, 624 each
     - M4
     - as ``core0`` and ``core2``
   * - bottom
     - ``net_ret0_valid``, ``net_ret0_data``, ``net_ret0_credit``
     - M5
     - 60 to 12 um left of the centre
   * - bottom
     - ``net_req_valid``, ``net_req_data``, ``net_req_credit``
     - M5
     - 11 to 1 um left of the centre
   * - bottom
     - ``clk``, ``rst_n``
     - M5
     - on the centre line, and 1.5 um right of it
   * - bottom
     - ``VDD``, ``VSS``
     - M9
     - the ends of the vertical straps (see `Power`_)
   * - bottom
     - ``net_ret1_valid``, ``net_ret1_data``, ``net_ret1_credit``
     - M5
     - 12 to 60 um right of the centre
   * - top
     - ``ahb_*``, ``hclk``, ``hresetn``
     - M5
     - ``ahb_*`` 60 to 8 um left of the centre, ``hclk`` 7 um and
       ``hresetn`` 5.5 um left of it
   * - top
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - M5
     - 4 um left to 12 um right of the centre
   * - top
     - ``VDD``, ``VSS``
     - M9
     - the straps of the mesh, which run the whole height (see `Power`_)
   * - left and right
     - ``VDD``, ``VSS``
     - M8
     - the ends of the horizontal straps

Within a core's group the order follows the partition's east edge from the
bottom: ``bar_*``, then for each bank 0 to 7 its grant, byte enables, word
address and data, then ``cmd_ready``, ``cmd_valid`` and ``cmd_data``. The
network return ports sit under the spine's return buffers, since their 470 ps
budget leaves under half a cycle for the wire and the buffer's write.
These places were read from the DEF of route D, whose centre line is at
x = |centre x|.

Partition placement
-------------------

The partitions stand in two columns of two, the lower pair 0 and 1 and the
upper pair 2 and 3, with the even ones on the left. The left column is the
partition mirrored about its vertical axis (MY), the right column is R0, so
that every copy has its spine-side edge towards the block's middle and its
core-side edge on the block's outer edge. The pins are ordered by y alone, so
one pin order serves both orientations.

.. list-table::
   :header-rows: 1

   * - instance
     - core
     - orientation
     - lower left corner (um)
   * - ``u_part0``
     - 0
     - MY
     - |corner 0|
   * - ``u_part1``
     - 1
     - R0
     - |corner 1|
   * - ``u_part2``
     - 2
     - MY
     - |corner 2|
   * - ``u_part3``
     - 3
     - R0
     - |corner 3|

The spine channel between the columns is 11.88 um and the pair channel
between the rows |pair channel|. Every corner's y is a multiple of 0.192 um,
so that the partition's horizontal M4 and M6 pins fall on the top's tracks,
and the right column's x is one too, for the vertical M5 and M7 tracks. The
top's rows are cut back 1.08 um (x) and 0.54 um (y) from every partition,
and a placement blockage covers each partition and that halo.

.. list-table::
   :header-rows: 1

   * - edge of the partition
     - pins
     - shape
   * - west (spine side)
     - 479: ``spine_trk_*``, ``spine_sec_*``, ``spine_free_*`` from y = 8 um,
       ``spine_ret_*`` around ``clk``, then ``spine_err``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` up to
       y = 116.8 um
     - M6 strips 72 um long and 0.032 um wide from the west edge, on every
       third M6 track (0.192 um), clear of the M6 supply straps
   * - west, ``clk``
     - at y = |clk pin y| of the partition, the M6 track nearest the middle
       of the edge
     - a strip like the others
   * - east (core side)
     - 624, y = 6.0 to 95.7 um, below the descriptor cache
     - M4, 0.5 x 0.024 um, every third M4 track
   * - VDD, VSS
     - the partition's M6 straps
     - pairs 0.544 um wide and 0.256 um apart, every 10.8 um

The strips are long so that the top's buses on M7 can drop onto them
anywhere in the 72 um band next to the west edge. Inside the partition, the
cells are placed and routed with 1 um pins at the edge and a keep-out on the
rest of each strip's track, and the ECO stage lengthens the pins to 72 um
before it extracts, since each strip adds about 20 fF to its port ("Copy
partition, clock tree to routed GDS", section "Pin strips of 72 um"). In
route D the top's own view of the partition
(``flow/tdma_cluster/band_abstract.py``) kept the partition's routed M6 over
the band in place of a blockage, showed each strip as a 1 um segment at one
of 35 places across the band, kept every segment 0.3 um clear of the M7
strap pairs, and kept the last micron of the band free of the top's M6. A
change of the partition's routing in the band must be brought into that
view before the top is routed again.

The top's M7 strap pairs (0.544 um wide, 0.32 um apart) stand over each
partition at 4 + 16k um of the partition's own x, seven across its width, in
both orientations. They land on the partition's M6 straps through V6 arrays
with a cut pitch of 0.08 um and rise to the M8 mesh the same way. Every
copy's supply comes through these straps alone. With pairs only over the
core-side half, as first planned, sign-off of the trial with signals on M8
read 8.24% (VDD) and 10.88% (VSS) of static drop in the middle of a
partition ("Cluster floorplan", section "Power grid").

Clocks
------

``clk`` (943 ps) enters at the bottom centre. The top's trunk is an H of five
buffers up the spine channel, which reaches the four partition pins within
3.4 ps of each other in sign-off's parasitics (run gB). Each partition's registers stand its own insertion
behind its ``clk`` pin, and the top puts delay cells ahead of the spine's
tree or the trunk, whichever is early, so that both levels share one mean
register arrival. The insertion that the top balances to is the mean
register latency behind the pin less the arrival at the partition's tree
root, from the clock report of the routed partition ("Cluster closure",
run c), which ``flow/tdma_cluster.mk`` takes as ``PARTITION_INSERTION_*``.
The trunk is balanced at the slow corner only, on the placement estimate,
and again once the upper return banks hang on its branch point; a fine trim
then resizes the trunk's buffers and delay cells to the size that leaves the
smallest gap. Sign-off's timing of the routed clock puts the partitions later
against the spine than the estimate does, so the balance aims them 10 ps
early (``CLOCK_ROUTED_SHIFT_PS``). The bank grant's hold at the fast corner,
which wants the partitions early, is kept by the sign-off ECO at the end of
the top's flow, which times the layout on sign-off's own parasitics.

.. list-table::
   :header-rows: 1

   * - corner
     - partition insertion (ps)
     - ``clk`` port to partition pins (ps)
     - spine registers, mean (ps)
     - partition registers (ps)
     - port registers off the mean (ps)
   * - SS
     - 185.8
     - 227.4
     - 414.2
     - 413.2
     - 13.5
   * - TT
     - 139.0
     - 174.6
     - 313.1
     - 313.6
     - 12.8
   * - FF
     - 112.8
     - 144.7
     - 256.1
     - 257.5
     - 12.4

The columns after the insertion are run gB's clock on sign-off's
parasitics of its whole run (``scripts/clock_report_top.tcl`` on its final
database, "Cluster floorplan", section "Clock"). The partitions' registers
arrive 1.0 ps before the spine's mean at the slow corner, 0.5 ps after it
at the typical and 1.4 ps after it at the fast corner, within the plan's
10 ps. The flow's own extraction takes the trunk about 10 ps faster. The
top's port registers stand at most 13.5 ps off the mean in the clock
report. Inside the partition the port registers stand
within 8.7 ps of its mean at SS in the clock report of the routed partition.
The specification allows 200 ps of insertion inside a partition and 47 ps
for a port register off the mean, both met, and 150 ps from the port to a
partition pin, which the top misses at 227.4 ps: the pins must arrive the
partition's insertion before the spine's registers, whose tree takes 414 ps
to its mean. The partition's clock tree paths and the arrivals at its SRAM
clock pins rest on the SRAMs' typical-only views and are estimates.

Every port budget of the block counts from the mean ``clk`` arrival at the
registers that the timer sees. With the partitions read as their Liberty
views, as in the top's sign-off, those are the spine's registers (414.2 ps
after the ``clk`` pin at SS in run gB's clock report on sign-off's
parasitics). Timed flat, the partitions' registers count as well, and since
they hold most of the block's registers and stand 1.0 ps early at SS, the
mean moves slightly towards theirs. The chip's clock
tree must deliver its own launch and capture registers on these interfaces
at that mean, within the block's 28 ps of setup and 8 ps of hold
uncertainty, since the block has no timing view that would carry its
latency.

``hclk`` (2.5 ns, asynchronous to ``clk``) enters at the top, 7 um left of
the centre, and clocks only the 84 registers of the top band (scan chain 19
below). The register
crossing between the two clocks runs through two-flop synchronizers on the
request and acknowledge, with held data bounded to one ``clk`` period, so the
chip needs no phase relation between them. In the shift mode both clocks run
at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - deassertion
     - low for at least
   * - ``rst_n``
     - asynchronous
     - at any time, since the spine synchronizes it. The ``clk`` domain
       leaves reset within 6 cycles after it rises.
     - 8 ``clk`` cycles
   * - ``hresetn``
     - in step with ``hclk``
     - in step with ``hclk``. A transfer is taken in the first cycle after
       it rises.
     - 2 ``hclk`` cycles

Inside the block ``rst_n`` is synchronized once in the spine, and each
partition's ``rst_n`` pin is driven by its own ``clk`` register there, whose
path may take 760 ps of the period outside the partition. At the block's
port, ``rst_n`` is held to one ``clk`` period by ``set_max_delay``, with no
hold check. While ``test_mode`` is 1 the resets come straight from the
``rst_n`` pin, past the synchronizers, and in the shift mode ``rst_n`` is
timed as a ``clk`` input and held high.

Either domain can be reset alone. While the ``clk`` domain is in reset, every
AHB-Lite transfer ends with an ERROR response, and ``cmd_ready``,
``spad_wr_be``, ``bar_valid``, ``net_req_valid`` and the return credits are 0.
At power-up we therefore release ``hresetn`` and ``rst_n`` in either order,
and software waits for the ``clk`` domain (6 cycles after ``rst_n`` rises)
before its first access. The network's port for the block must share
``rst_n``, reset its credit counters with it, and drop every response to a
request sent before the reset without returning a credit for it
("DOTTEREL-TDMA interface", section "Network return").

Test
----

In the shift mode (``test_mode`` and ``scan_en`` at 1, both clocks at 10 ns)
every register is on one of 20 chains, and every clock gate is transparent
while ``scan_en`` is 1. In the capture mode (``test_mode`` 1, ``scan_en`` 0)
the design works as in the functional mode, with the resets past their
synchronizers. ``scan_out`` reads 0 while ``test_mode`` is 0. Each
partition's four chains start and end at its spine-side edge.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - flops
     - inverts
   * - 4k, partition k
     - ``clk``
     - 1,676
     - no
   * - 4k + 1, partition k
     - ``clk``
     - 1,677
     - yes
   * - 4k + 2, partition k
     - ``clk``
     - 1,676
     - no
   * - 4k + 3, partition k
     - ``clk``
     - 1,677
     - yes
   * - 16
     - spine, ``clk``
     - 2,395
     - yes
   * - 17
     - spine, ``clk``
     - 2,395
     - yes
   * - 18
     - spine, ``clk``
     - 2,396
     - no
   * - 19
     - spine, ``hclk``
     - 84
     - no

Each flop passes its inverted output on, so a chain of odd length inverts
what it shifts. The lengths and polarities are those measured by ``make
scan-shift``, which shifts patterns through the placed partition and the
placed top in the simulator: 34,094 flops on the 20 chains, and a full load
of the longest chain takes 2,396 shift cycles. The table is from that run on
the layouts of release 1.2 (README, section "Release 1.2"). In the shift
mode every port is timed with 2 ns of the 10 ns period ("Flat timing of the
cluster", section "Shift mode").

Power
-----

The static drop budget is 3% of the supply per rail, split into 1.0% inside
a partition and 2.0% in the top's grid, since the two add. The top's grid is
M1 and M2 rails, M5 straps in the bands, channels and strips, M7 pairs over
the partitions, a horizontal M8 mesh (1.0 um straps, a pair every 4 um) and
a vertical M9 mesh (2.0 um straps, 8 um per net, VDD on x = 4 + 8n and VSS on
x = 8 + 8n). The M5 straps reach M8 through via stacks of at most seven rows
of cuts. The chip's grid joins the block on its M9 straps.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured, VDD / VSS
     - power
     - run
   * - partition
     - 1.0%
     - 0.88% / 0.82%
     - 62.3 mW
     - whole sign-off of the partition, "Cluster closure", run c
   * - top, with the partitions' power
     - 2.0%
     - 0.95% / 1.53%
     - 268.9 mW
     - whole sign-off of run gB, "Cluster closure"

Sign-off fed the top's grid from an assumed bump array above the block, VDD
and VSS each at a 40 um pitch and offset 20 um from each other in both
directions: VDD at (4 + 40i, 20 + 40j) um and VSS at (24 + 40i, 40 + 40j) um,
so that every bump lands on an M9 strap of its net. The VSS column at
x = 224 um would fall past the block's right edge and stands at x = 216 um
instead, which leaves 48 bumps on each rail. This array is an assumption of
"Cluster floorplan", not a given, and the chip's bump plan must meet it or
the drop must be analysed again on the chip's own bumps. Each bump is taken
as a 16 um pad fed on every M9 strap of its net under it. The top's drop
peaks in the middle of a partition, on VDD at (54.4, 259.5) um in
``u_part2`` and on VSS at (168.7, 258.7) um in ``u_part3``, where sign-off
draws each partition's current from its M6 straps. The M7 pairs are
centred on the partitions so that one stands there. The power of each
partition's SRAM and register files is taken as 5 mW and 3 mW a macro, so
every power and drop figure that contains the partitions is an estimate.

Port budgets
------------

The block's port budgets are the part of the 943 ps period that is spent
outside the block, counted from the mean ``clk`` arrival at its registers.
Every input is taken as driven by a BUFx4_ASAP7_75t_R and every port carries
5 fF. The ``-min`` delays are 0: an input must not change before that mean
arrival, and an output may change from it on.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - budget outside the block (ps)
     - reference
   * - ``corek_spad_wr_*``
     - out
     - 613
     - ``clk``
   * - ``corek_spad_grant``
     - in
     - 613
     - ``clk``
   * - ``corek_cmd_valid``, ``corek_cmd_data``
     - in
     - 425
     - ``clk``
   * - ``corek_cmd_ready``
     - out
     - 425
     - ``clk``
   * - ``corek_bar_*``
     - out
     - 380
     - ``clk``
   * - ``net_*``
     - in and out
     - 470
     - ``clk``
   * - ``ahb_*``, ``hresetn``
     - in and out
     - 1,000
     - ``hclk``
   * - ``rst_n``
     - in
     - one ``clk`` period to the synchronizer, no hold
     - ``clk``
   * - every port, shift mode
     - in and out
     - 2,000 of 10,000
     - ``clk`` or ``hclk``

The partition's budgets, and their derivation from the floorplan and from
flat timing, are in "Copy partition floorplan and port budgets". The table
below is ``budgets/port_budgets.csv`` of the views: the initial budget, the
rebudget from flat timing ("Flat timing of the cluster", section
"Rebudget") and the budget that the partition's constraints apply now.

.. list-table::
   :header-rows: 1

   * - partition ports
     - dir
     - initial (ps)
     - after the rebudget (ps)
     - in the constraints (ps)
   * - ``spad_grant``
     - in
     - 648
     - 678
     - 678
   * - ``spad_wr_be``, ``spad_wr_addr``, ``spad_wr_data``
     - out
     - 648
     - 648
     - 648
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 460
     - 460
     - 460
   * - ``cmd_ready``
     - out
     - 460
     - 460
     - 460
   * - ``bar_*``
     - out
     - 415
     - 415
     - 415
   * - ``spine_ret_*``
     - in
     - 335
     - 760
     - 700
   * - ``spine_trk_*``
     - in
     - 740
     - 588
     - 588
   * - ``spine_sec_*`` but the ready
     - out
     - 750
     - 724
     - 724
   * - ``spine_sec_ready``
     - in
     - 665
     - 648
     - 648
   * - ``spine_free_*``
     - out
     - 745
     - 628
     - 628
   * - ``spine_err``
     - out
     - 735
     - 644
     - 644
   * - ``rst_n``
     - in
     - 760
     - 760
     - 760

On the core side only the bank grant moved, to 678 ps, which leaves the
top 65 ps between the core's 613 ps and the partition pin. Flat timing of
release 1.2 on the applied budgets, on sign-off's extraction ("Flat timing
of the cluster", section "On release 1.2") meets every group on every copy
at both corners: the grant keeps 6.1 ps of setup and 13.4 ps of hold, and
the least hold at any partition port is 3.0 ps (``spine_sec``). The top's own
sign-off, which reads the partitions as their Liberty views, meets setup by
4.0 ps and hold by 2.1 ps (a grant input). These figures rest on the SRAMs' typical-only
views, and the top's sign-off rests on the abstract, so both are estimates.

What the chip must keep
-----------------------

The budgets above hold only with these:

- The chip's registers on each interface are clocked at the block's mean
  register arrival (see `Clocks`_), and the chip's own part of each path,
  launch or capture and wire, stays within the block budget of its port.
- No input changes before that mean arrival, every input is driven at least
  as strongly as a BUFx4_ASAP7_75t_R, and no output drives more than 5 fF.
- Each core's scratchpad bank arbiter stands against the block's edge beside
  its partition, because the grant leaves the partition 237 ps of the
  cycle ("DOTTEREL-TDMA specification", section "Grant path"), and the
  network's port buffers stand under the block's bottom edge at the places
  above.
- ``rst_n``, ``hresetn``, ``test_mode`` and ``scan_en`` are driven as
  `Resets`_ and `Test`_ give them, with ``test_mode`` and ``scan_en`` at 0 in
  functional use.
- The chip's grid meets the block's M9 straps with bumps at least as dense
  as the assumed array, or the drop is analysed again.
- No chip wire crosses the block, since its timing and sign-off saw none
  over its area.
