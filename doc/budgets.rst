Copy partition floorplan and port budgets
=========================================

The copy partition ``tdma_copy`` is hardened once and placed four times in
``tdma_cluster``, the left pair mirrored about its vertical axis (MY). Its
spine-side ports are on its west edge and its core-side ports on its east
edge. One set of constraints (``constraints/tdma_copy_func.sdc`` and
``constraints/tdma_copy_shift.sdc``, with the budgets in
``constraints/tdma_copy_ports.tcl``) serves all four copies, so every budget
below is taken for the copy that has the longest wire on that interface.

Floorplan
---------

The size was first taken from the first full synthesis of the partition (8
window slots) at the slow corner, as below, and is now set by the routed
design at 54% ("Cluster floorplan", section Shape). Synthesis gave 29,817 cells, 8,006 of them registers, and
4,500 um² of cells. The scan swap replaces each DFFHQNx1 (0.29 um²) by an
SDFHx1 (0.36 um²), which adds about 570 um², and the macros take 2,961 um²
(one 33.25 x 46.8 um SRAM and five 8.36 x 33.6 um register files). At 54%
utilization that needs a core of about 15,000 um².

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 100.224 x 142.56 um (1,856 sites by 528 rows), 1.42 times as tall as wide
   * - die
     - 102.384 x 144.72 um, 1.08 um of margin on every side, 14,817 um²
   * - utilization
     - 53.2% after placement and its repair, 54.5% routed (cells, taps and macros over the core)
   * - routing layers
     - M2 to M6; supply pins are the M6 straps

The four staging arrays stand in one column against the west edge, flush with
the core edge and centred on its height. They are mirrored, so that their M4
pins face east towards the pick logic and the window. The tracking array
stands on the south edge 60 um in, with its pins facing west, clear of the
ends of the spine-side pin strips. The descriptor cache stands in the
north-east corner with its pins facing west, towards the command intake and
the walker. Every macro is flush with a core edge, so no short row is left
beside a macro. Macro y positions are multiples of the M4 pitch (0.048 um),
so that their pins sit on tracks.

An earlier floorplan had the staging and tracking arrays in two columns, and
the first column's wires crossed the second on M6, the only horizontal layer
over a macro. Under the 36 um pin strips, which take every third M6 track
there, detailed routing stopped with 1,109 violations. With one column no wire
has to cross a macro, and routing closes with none.

The supply grid has M1 and M2 rails on the rows, M5 strap pairs every 2.7 um
and M6 strap pairs (0.544 um wide, 0.256 um apart) every 10.8 um. The macros'
M4 rails join the M5 straps that pass over them. Each register file draws
about 9 mW through the narrow M5 straps above it, so their pitch sets the
drop. At 5.4 um sign-off read 1.48% on VDD and 1.77% on VSS at a staging
array, against the partition's 1.0%. At 2.7 um it reads 0.87%, as the run record
"Copy partition, clock tree to routed GDS" gives.

Pins
----

Pins are ordered by y alone, so the same order serves the R0 and the MY
copies. The 478 spine-side and test pins are M6 strips 36 um long and
0.032 um wide, on every third M6 track (0.192 um) and clear of the M6 straps.
The top routes its spine buses on M7 and reaches a pin only from M7 above it.
Each strip is crossed by 562 M7 tracks (0.064 um pitch), so every spine-side
wire can drop onto its pin on a track of its own.

The strips run from the west edge to x = 36 um, over the staging column and
the logic east of it. ``clk`` is a strip of the same length.

.. list-table::
   :header-rows: 1

   * - edge
     - from the bottom
   * - west
     - ``spine_trk_*``, ``spine_sec_*`` with ``spine_sec_ready``, ``spine_free_*`` (8 to about 52 um);
       ``spine_ret_*`` around ``clk``; ``spine_err``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` above them
   * - west, ``clk``
     - y = 75.024 um, the M6 track nearest the middle of the edge, in every copy
   * - east
     - ``bar_*``; then for each bank b = 0 to 7 ``spad_grant[b]`` with its byte enables,
       word address and data; then ``cmd_ready``, ``cmd_valid`` and ``cmd_data``
       (M4, every third track, 6 to 96 um, below the descriptor cache)

Port budgets
------------

A budget is the part of the 943 ps period that is spent outside the
partition. It is written as ``set_input_delay`` or ``set_output_delay -max``
against the mean clock arrival at the registers. The partition's share is the
period less the 28 ps of setup uncertainty and the budget. Every port is
registered inside the partition. The ``-min`` delays, which set hold at the
ports, are derived at the end of this section.

The budgets below are the initial ones, and the column "after" gives the
rebudget from flat timing of the routed cluster ("Flat timing of the
cluster", section "Rebudget"), on the trial layout with top signals on M8.
The spine-side values of that column are now in the partition's constraints
(``constraints/tdma_copy_ports.tcl``), with one change: ``spine_ret_*`` takes
700 ps, not 760 ps. With the 72 um pin strips each spine-side port carries
about 20 fF of strip, and at 760 ps the return inputs missed by 16.5 ps in
the partition, where the input buffer must also meet hold.

On the core side only the bank grant moved. Route D of the top on M2 to M7
read it 5.9 to 6.7 ps short in flat timing and 32.8 ps short in sign-off's
timing of the top, while every other core-side group kept 60 ps or more at
its initial budget. The grant now takes 678 ps, which leaves the top 65 ps
between the core's 613 ps and the partition pin: the port's driver (13 ps at
the slow corner), the top's edge buffer (25 ps), about 22 ps by which the
derates on the top's clock paths (some 420 ps to the spine's registers and
210 ps to the partition pin) exceed those inside the partition, and 5 ps for
the balance of the clock between the two levels. The other core-side ports
keep their initial budgets, which the column "after" repeats.

The two tables below are the source of the budgets' machine-readable copy.
``scripts/port_budgets.py`` writes them as CSV, one row per port group, with
the budget that ``constraints/tdma_copy_ports.tcl`` applies beside them, and
fails where the constraints hold a figure that the row does not give.
``make views`` puts the file in ``build/views/budgets/port_budgets.csv``.

Core side
~~~~~~~~~

The core-side ports face the block's left and right edges across a gap of
about 1 um. Their budgets are the block budgets of the requirements plus
35 ps for the short top-level connection: the top's own port buffer (an LVT
BUFx4 takes about 30 ps at the slow corner) and about 3 um of wire.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - block budget
     - partition budget
     - left inside
     - after
   * - ``spad_grant``
     - in
     - 613 ps
     - 648 ps
     - 267 ps
     - 678 ps
   * - ``spad_wr_be``, ``spad_wr_addr``, ``spad_wr_data``
     - out
     - 613 ps
     - 648 ps
     - 267 ps
     - 648 ps
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 425 ps
     - 460 ps
     - 455 ps
     - 460 ps
   * - ``cmd_ready``
     - out
     - 425 ps
     - 460 ps
     - 455 ps
     - 460 ps
   * - ``bar_valid``, ``bar_id``, ``bar_bytes``, ``bar_error``
     - out
     - 380 ps
     - 415 ps
     - 500 ps
     - 415 ps

Spine side
~~~~~~~~~~

Each spine-side path runs from a register on one side to a register on the
other. We first take out the fixed delays of each side at the slow corner:
clock to output of the launching flop (50 ps), a port or drive buffer
(45 ps for an RVT BUFx4), the logic that the RTL puts on that side and the
setup of the capturing flop (25 ps). What is left of the 915 ps is shared in
proportion to the wire length on each side, from the floorplan. The spine's
share is its fixed delay plus its part of what is left.

The wire lengths are those of the worst copy. The block is 2 x 104 + 12 um
wide and has a bottom band of 8 um, a 10 um channel between the upper and
lower partitions and a top band of 4 um. The request, tracking and release
pins sit 8 to 52 um up the west edge. We take the upper copies to be about
174 um of wire from the middle of the bottom band (4 + 150 + 10 + 10, to the
lowest of these pins). Pins higher in that group are up to 42 um further, or
about 20 ps of M7 wire, which the rebudget from flat timing has to settle. The return
pins face the spine's return output registers in the channel beside the
partition, about 10 um away. ``rst_n`` and ``spine_err`` run to the top band,
about 152 um from the lower copies. Inside the partition the port registers
are taken to be within 20 um of their pins.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - spine end
     - wire spine / partition
     - fixed spine / partition
     - budget
     - after
   * - ``spine_ret_*``
     - in
     - return output register in the channel
     - 10 / 20 um
     - 95 / 100 ps
     - 335 ps
     - 760 ps proposed, 700 ps applied
   * - ``spine_trk_*``
     - in
     - multicast pool register, bottom band
     - 174 / 20 um
     - 95 / 100 ps
     - 740 ps
     - 588 ps
   * - ``spine_sec_*`` (but ready)
     - out
     - line grouping register, bottom band
     - 174 / 20 um
     - 130 / 95 ps
     - 750 ps
     - 724 ps
   * - ``spine_sec_ready``
     - in
     - round trip through the line grouping and multicast grant
     - 348 / 40 um
     - see below
     - 665 ps
     - 648 ps
   * - ``spine_free_*``
     - out
     - multicast pool input register, bottom band
     - 174 / 20 um
     - 70 / 95 ps
     - 745 ps
     - 628 ps
   * - ``spine_err``
     - out
     - status register input, top band
     - 152 / 20 um
     - 70 / 95 ps
     - 735 ps
     - 644 ps
   * - ``rst_n``
     - in
     - partition reset register, top band
     - 152 / 20 um
     - 125 / 70 ps
     - 760 ps
     - 760 ps

For example, ``spine_trk_entry`` leaves 915 - 95 - 100 = 720 ps to be
shared, of which 174 / 194 goes to the spine: 95 + 646 = 741 ps, rounded to
740 ps. The partition keeps 175 ps for its port buffer, the tracking
clock gate's enable and the setup of its input register.

The spine's ``spine_sec_ready`` depends in the same cycle on the partition's
``spine_sec_valid`` and ``spine_sec_mcast`` (the line grouping and the
multicast grant are combinational). Inside the partition the ready enables
about 130 output and spare registers of the request issue, which takes about
240 ps with its buffer tree. The loop leaves the sector pins at 165 ps (the
sector outputs' budget of 750 ps), spends 87 ps of wire each way, about
150 ps of spine logic and a 45 ps buffer, and the remaining 141 ps is shared
in proportion to wire (348 um of spine against 40 um of partition), which
brings the ready to the pin at 665 ps and leaves the partition 250 ps.

The scan and test ports are static in the functional mode and get no
budget of their own there. The layout flow times them anyway, with 300 ps
each way, so that the path from ``test_mode`` through the scan output gate to
``scan_out`` fits one period. In the shift mode every port gets 2 ns of the
10 ns period, as the block's limits give.

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

Every functional input (``cmd_*``, ``spad_grant``, ``spine_ret_*``,
``spine_trk_*``, ``spine_sec_ready`` and ``rst_n``) is launched by a register
in the spine or in the core and leaves through that block's port buffer. The
earliest it can reach the pin is therefore the fast-corner clock-to-output of
an LVT DFFHQNx1 (about 29 ps at a 10 ps clock slew and 1.4 fF) and an LVT
BUFx4 driving the port (about 18 ps at 5 fF), 45 ps after the 5% early
derate. We keep 15 ps of that for the launching register standing early
against the mean arrival, so every spine-side functional input has
``-min 30``, in both modes. The core-side inputs (``cmd_*`` and
``spad_grant``) are launched in the core, and the block's own constraints
give them ``-min 0`` at the block's ports, from which only the top's edge
buffer and about 3 um of wire lead to the partition pin. They have ``-min -5``:
the top's clock paths are longer than the partition's, so the early derate
on the spine's registers and the late derate on the partition pin take
about 8 ps more of the hold than they do inside the partition, and the
partitions' registers stand up to 5 ps after the spine's at the fast corner
once the bank grant's setup is met at the slow one. With ``-min 30`` on them,
the top had to pad about 2,200 core inputs with hold buffers in its 1.6 um
edge strips, and its detailed routing did not close at the strips' lower
ends ("Cluster, route on M7"). With ``-min -25`` on the grant alone, the
partition's hold repair could not delay the grant's short paths apart from
its long ones and left them 21 ps short. Outputs keep ``-min 0``, which asks that no output change before the
mean arrival plus the 8 ps of hold uncertainty.

With every ``-min`` at 0, a trial clock tree needed 2,191 hold buffers, most of
them on the input ports. The test inputs (``test_mode``, ``scan_en`` and
``scan_in``) keep ``-min 0``. They come from the top's test logic and are
static in the functional mode.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, ``clk`` included, is driven by a BUFx4_ASAP7_75t_R, and every
port carries 5 fF, as at the top level. The SRAM and register file views are
typical only, so they carry a 10% derate against the 5% of every other
cell and net.

The partition's timing views are the exception. They are written without the
driving cell, because the view would count it into every arc, ``clk``'s
included, and the top already times its own buffers.

These budgets rest on the floorplan, not on flat timing. They are to be
revised once from flat timing with extracted parasitics.

Clock tree
----------

The clock plan allows 200 ps of insertion inside the partition and asks that
every port register stand within 47 ps (5% of the period) of the mean
arrival. The tree is built from LVT BUFx12, BUFx16f and BUFx24 with a skew
limit of 30 ps, and has five levels. With a limit of 20 ps the tree builder,
which balances the slow and the fast corner together, padded it to seven
levels and about 30 ps more. The twelve clock gates of the RTL are ICGx1
cells. Each drives a branch of up to 340 registers, which needed a buffer
level of its own below the gate, and the tree then padded every ungated
branch to match. Sized up to ICGx4, a gate drives its branch's first level
directly, and the whole tree is about 35 ps shorter.

The six macros are taken off the clock net before the tree is built, because
the tree builder would give them a branch of their own that arrives well ahead
of the registers. Afterwards each macro clock pin gets a BUFx16f of its own at
the pin, fed from the net that feeds the nearest leaf buffer. The macros then
stand within 5 ps of the registers' mean arrival. A register file clock pin
loads 25 fF, so two of them on one leaf buffer gave 125 ps of slew.

Measured on the routed partition (``make tdma_copy-gds``, report
``build/tdma_copy/final_clock.rpt`` from ``scripts/clock_report.tcl``) with the
sign-off constraints and extracted parasitics. Latencies count from the clock
source through the BUFx4 driving cell and the 36 um ``clk`` strip. The root
column is the arrival at the tree's root buffer, and insertion counts from
there.

.. list-table::
   :header-rows: 1

   * - corner
     - latency, registers
     - root
     - insertion, largest
     - skew
     - port registers from the mean
   * - slow
     - 199 to 215 ps, mean 206 ps
     - 40 ps
     - 174 ps
     - 16 ps
     - 7.8 ps
   * - typical
     - 146 to 159 ps, mean 151 ps
     - 28 ps
     - 131 ps
     - 13 ps
     - 6.9 ps
   * - fast
     - 115 to 129 ps, mean 121 ps
     - 22 ps
     - 107 ps
     - 14 ps
     - 6.5 ps

The 1,444 port registers are those on paths from the functional inputs or to
the functional outputs. The largest clock slew at a register at the typical
corner is 30 ps, against sign-off's 60 ps.

Views for the cluster
---------------------

``make tdma_copy-abstract`` (part of ``make tdma_copy-gds``) writes the
partition's views from the routed database:

.. list-table::
   :header-rows: 1

   * - view
     - path
   * - LEF
     - ``build/tdma_copy/abstract/tdma_copy.lef``
   * - Liberty, slow (SS)
     - ``build/tdma_copy/abstract/tdma_copy_slow.lib``
   * - Liberty, typical (TT)
     - ``build/tdma_copy/abstract/tdma_copy_typical.lib``
   * - Liberty, fast (FF)
     - ``build/tdma_copy/abstract/tdma_copy_fast.lib``
   * - parasitics of each view's session
     - ``build/tdma_copy/abstract/tdma_copy_CORNER.spef``

Each Liberty view is written in a session with only its corner's libraries
loaded. With several corners in one session, every view would get the slow
corner's clock-to-output, which hides hold misses at the top. The views are
written with the test inputs free, so they keep the scan arcs, and without
the driving cells. Their clock tree paths, for a sharp edge at ``clk``, are
149 to 178 ps at the slow corner, 117 to 139 ps at the typical and 96 to
117 ps at the fast one, with the 5% derates. Paths through the macros rest on
their typical-only views and are estimates.
