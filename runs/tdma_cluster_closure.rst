Cluster closure: the clock as sign-off times it
===============================================

Route D ("Cluster at the 54% outline") left the top 32.8 ps short of setup
on the bank grant and 2.66% / 3.26% of static drop. This record follows the
runs that closed the grant on both levels and in flat timing.

The clock report read no parasitics
-----------------------------------

``scripts/clock_report_top.tcl`` extracted the routed top but never read the
result back, and in the router the timer sees an extraction only through a
SPEF file, so its "extracted" figures were those of a layout without wires.
Route D's report gave the partition pins 118.4 ps and the partitions'
registers 4.3 ps after the spine's mean at the slow corner. Read again with
route D's own extraction and with sign-off's parasitics (the report now takes
either), the same layout gives:

.. list-table::
   :header-rows: 1

   * - parasitics
     - partition pins (SS)
     - spine mean (SS)
     - partitions against the spine, SS / TT / FF
   * - none (the old report)
     - 118.4 ps
     - 292.1 ps
     - +4.3 / +7.8 / +10.6 ps
   * - the flow's extraction
     - 201.2 ps
     - 417.3 ps
     - -38.1 / -25.5 / -17.7 ps
   * - sign-off's
     - 213.4 ps
     - 421.7 ps
     - -30.3 / -18.5 / -11.0 ps

So the partitions' registers stood 30 ps before the mean that the top's port
budgets count from, and the routed shift of 33.5 ps in the trunk's balance
had been calibrated against the wrong figures. That is most of route D's
-32.8 ps on the grant. Sign-off's own setup report agreed: the grant's
reference register at 453.9 ps (late) against the partition pin at 197.7 ps
(early) and the partition view's setup arc of 40.9 ps.

The partition on the new grant budget
--------------------------------------

The grant was rebudgeted to 678 ps and the core inputs' ``-min`` to -5 ps
("Copy partition floorplan and port budgets", Port budgets). Three partition
runs, each from synthesis (about four minutes):

.. list-table::
   :header-rows: 1

   * - run
     - grant budget, core ``-min``
     - ECO's slack after routing (flow)
     - outcome
   * - b
     - 678 ps, -15 ps on every core input
     - setup -11.7 ps at 155 ends
     - 1,473 hold buffers at the core inputs; the sector paths from ``spine_sec_ready`` lost 17 ps with the clock root's load at 21 fF
   * - c
     - 678 ps, -5 ps
     - setup +3.2 ps, hold +1.2 ps
     - kept: sign-off passes 28 of 29 (``record`` until the figures were recorded), setup +31.8 ps, hold +1.7 ps
   * - d
     - 678 ps, -25 ps on the grant alone
     - setup -8.1 ps, hold -21.3 ps at 210 ends
     - the grant's short paths into the bank data and owner registers could not be delayed apart from its long path

.. image:: tdma_copy_closure_route.png
   :width: 360

Run c, routed (``make tdma_copy-route-picture``): the four staging SRAMs
along the spine-side edge (left) under the pin strips, the tracking table
below the middle, the descriptor cache at the top of the core-side half,
and the M6 supply straps (blue) across the whole width.

Run c's timing view moves the grant's setup arc at the slow corner from
46 to 94 ps (route D's view) to -12 to 36 ps, and its insertion to 185.8,
139.0 and 112.8 ps at the three corners.

Top runs
--------

Each top run starts from route D's scripts with the partition of run c.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup SS / hold FF
     - partitions against the spine in sign-off's timing, SS / FF
   * - rE
     - routed shift 7 ps
     - -0.1 ps (a sector intake path behind six hold buffers) / -14.6 ps (32 grant ends)
     - +17.5 / +21.4 ps
   * - rF
     - trunk balanced again after the return banks hang on it; four common clock buffers at the port
     - +10.3 / -9.6 ps (23 grant ends)
     - -2.5 / +5.0 ps
   * - rG
     - no common buffers; LVT delay cells on the spine side; shift 13 ps
     - +10.4 / -1.6 ps (2 grant ends)
     - -5.2 / +0.2 ps
   * - rH
     - ECO hold repair to a 10 ps margin over the whole design
     - not run to sign-off: the repair put in 1,966 buffers and left the grant's worst bit at 4.4 ps in the flow's extraction
     -
   * - rH2
     - ECO: a core input short of 10 ps of hold gets one delay cell where setup allows
     - +6.4 / -1.6 ps (1 grant end): five inputs padded, ``u_part0/spad_grant[2]`` not, since a cell cost more setup than it had
     -
   * - rI
     - ECO: a core input short of 10 ps of hold gets the first weaker driver, or delay cell, that reaches the margin
     - not run to sign-off: ``u_part0/spad_grant[2]`` had no option that reached it and was left at 4.4 ps
     -
   * - rJ
     - ECO: the best weaker driver that keeps setup, then a delay cell if still short
     - +9.8 / +3.2 ps (``--only slack,electrical,clocks``: slack 36 of 37, the 37th the pending row to remove)
     - -5.2 / +0.2 ps
   * - rL
     - rJ's scripts with at most five rows of cuts in the M5-to-M8 stacks (seven in rJ)
     - +10.2 / +11.1 ps (``--only slack,electrical,clocks``: slack and electrical pass)
     -
   * - rM
     - rJ's scripts with the M7 pairs centred on each partition (first pair at 2.488 um instead of 4.0 um)
     - +9.6 / +3.2 ps; static drop 0.95% VDD, 1.53% VSS
     - -12.3 / -3.4 ps
   * - rK
     - rJ's scripts with M7 strap pairs at 8 um over the partitions, for the static drop
     - not routed: 8,926 tracks over at global route (rJ 3,098), 251 faults after 13 minutes of detailed routing (rJ: none after 2), stopped
     -
   * - rN
     - rM with the fine trim of the balance (``CLOCK_TRUNK_TRIM=1``)
     - setup met / -0.8 ps (``u_part1/spad_grant[2]``, 2 ends); one pin 12 ps over its slew limit (``--only slack,electrical,clocks``)
     - -10.2 / -1.1 ps
   * - rNe
     - rN's routed database with an ECO round timed on rN's sign-off parasitics (``make tdma_cluster-signoff-eco``)
     - as rN: -0.8 ps on ``u_part1/spad_grant[2]``, which the round read above its margin and left; the same slew pin
     -
   * - rNf
     - rNe's round with each corner timed in a session of its own
     - not run to sign-off: five drivers changed, ``u_part1/spad_grant[2]`` read at +1.1 ps (sign-off -0.8 ps) and left
     -
   * - rO
     - rN with repeaters on the trunk at most 48 um apart (``CLOCK_TRUNK_SEGMENT_UM=48``)
     - not run to sign-off: the flow's extraction put the partitions 31.1 ps early at the slow corner and 17.0 ps at the fast one (rM: 19.1 and 8.9)
     -

rE: the trunk was balanced before the upper return banks were hung on its
branch point, and their first delay cells (a BUFx24 among them) loaded the
branch and made the trunk 28 ps slower in the placement estimate, after the
balance. The partitions then came 17.5 ps late, and hold on the core inputs
failed. The balance now runs twice, trunk and banks, and reports the gap
that is left (``FLW-0143``).

rF: sign-off credits the derates back on a clock path that launch and
capture share, so four buffers at the port ahead of both the trunk and the
spine's tree were tried. Sign-off's hold report showed no credit on the
grant (``clock reconvergence pessimism 0.0000``): an input's launch is
counted from its reference register, not through a shared clock path. The
buffers only lengthened both sides' derated paths, and were taken out.

rG: the estimate after the banks left the partitions 15.2 ps early; sign-off
put them 5.2 ps early at the slow corner and level at the fast one. Setup
met everywhere, with +10.4 ps on the grant. Two grant bits of ``u_part0`` and ``u_part1`` missed
hold by 1.6 and 0.3 ps, which the flow's extraction read as +4.4 ps: it takes
the trunk's branch net (3.2 kOhm, 40 fF) about 7 ps faster at the fast corner
than sign-off's extraction, whose capacitance sits nearer the far ends.

rH: hold repair to 10 ps over the whole design added 1,966 buffers in 15
passes without moving the grant's worst bit. Taken back.

rH2 to rJ: the ECO looks at each core input below 10 ps of hold in the
flow's extraction. rH2 tried one delay cell, which costs about 25 ps of setup
for 11 ps of hold, and padded five inputs. rI first tried a weaker driver
(from BUFx12f or BUFx6f down to BUFx4), 2 to 5 ps of setup for 1 to 6 ps of
hold, taking the first that reached the margin, and left
``u_part0/spad_grant[2]`` unchanged, since none did. rJ keeps the best
driver that holds setup at or above zero, then a delay cell if the input is
still short and setup allows. rJ changed the driver of 16 inputs and padded
none.

rL differs from rJ only in the grid's via stacks, and placement moved with
them (2,630 tracks over at global route against 3,098, the flow's ECO found
no core input short of hold). Setup, hold and slew meet at every corner on
both, setup by 9.8 and 10.2 ps on the grant, so the spine's timing no longer
swings with the grid as route C's did (100 ps from a change of vias).

rK: with its current drawn at the middle of each of the partition's M6
supply straps (below), the partition's 89 mA enter the top's grid through
the one M7 pair nearest its centre, so pairs at 8 um instead of 16 um were
tried. They take twice the M7 tracks over the spine-side pin band, where
the spine's buses climb onto the partition pins, and routing did not close
there. The grid stays at 16 um.

Balance at both corners: rN and rO
----------------------------------

The plan asks each partition pin, with the partition's own insertion, to
arrive within 10 ps of the spine's mean at the slow and the fast corner.
Route rM misses at the slow corner: sign-off's timing puts the partitions
12.3 ps early there and 3.4 ps early at the fast corner. rG and rJ had met
it (-5.2 / +0.2 ps), but rJ's grid missed the VSS drop and the M7 pairs that
mended the drop moved the placement and with it the balance. In all these
runs the fast corner stands about 9 ps later than the slow one, since the
trunk's wire delay is the same at every corner in sign-off's extraction
while the trees' cell delays scale (pins 219.1 ps at the slow corner and
140.6 ps at the fast one on rN, a ratio of 1.56, against 1.65 for the
partition's own tree and 1.63 for the spine's). The bank grant, whose
setup and hold at the core inputs leave a window of about 13 ps, wants the
partitions early at the fast corner.

rN: the balance stops when no further delay cell brings the gap nearer
zero, and rM's estimate ended 4.2 ps past its aim. A fine trim then resizes
the trunk's root, repeater and branch point and the delay cells ahead of
the early side, one at a time, each to every size of its list
(``FLW-0156``), and keeps the resize that leaves the smallest gap
(``FLW-0157``): the repeater as a BUFx24 took the estimate from -4.2 to
0.0 ps. After routing, the flow's extraction read the partitions 20.9 ps
early at the slow corner (rM 19.1 ps), and sign-off's 10.2 ps, 0.2 ps short
of the plan, with the fast corner at -1.1 ps. The ECO's core-input step
gave two grant bits a weaker driver and read ``u_part1/spad_grant[2]`` at
9.8 ps of hold, its setup then 4.5 ps; sign-off's hold there was -0.8 ps. So
the flow's extraction puts the partitions 7 to 11 ps earlier against the
spine than sign-off's does (rM 6.8 ps, rN 10.7 ps at the slow corner), more
than the trim gains. ``rebuffer19006/A`` was 12 ps over its slew limit.

rO: with repeaters every 48 um (three up the channel and one on each arm)
less of the trunk's delay is wire, and its ratio of slow to fast delay in
the flow's extraction rose from 1.60 to 1.64. But the trunk got slower, the
spine's registers were given three delay cells to wait for it (mean 458.6 ps
against 410.4 ps), and routing took the balance 18 ps past the estimate's
aim: the partitions came 31.1 ps early at the slow corner and 17.0 ps at the
fast one in the flow's extraction. It was not taken to sign-off.

The clock after global routing was no better a guide: on rM's global routes
the estimate put the spine's mean at 481.9 ps and the partitions 72 ps
early at the slow corner, against 410.4 ps and 19.1 ps once routed
(``make tdma_cluster-clock-grt``). Both trials are settings of the scripts,
off by default. With them off the committed scripts make rM's layout byte
for byte (the DEF's checksum); ``make CLOCK_TRUNK_TRIM=1`` made rN's DEF
again byte for byte, and ``make CLOCK_TRUNK_TRIM=1
CLOCK_TRUNK_SEGMENT_UM=48`` gave rO's clock report and ECO figures again,
with no routing fault (rO's first layout was not kept to compare its DEF).
The balance stayed rM's, listed in ``signoff/pending``, until run rX (section "Sign-off ECO: rW to rX"). A balance and a
hold repair read from sign-off's own parasitics, in an ECO on the routed top
after a first sign-off run, would remove the 7 to 11 ps that separate the
two extractions.

rNe: such a round, as a first trial (``flow/tdma_cluster/signoff_eco.tcl``,
``make tdma_cluster-signoff-eco SIGNOFF_ECO_STEPS=all
SIGNOFF_PARASITICS=...``), for hold and slew only. It reads rN's routed database and the SPEF files of rN's sign-off
run for the slow and the fast corner in one session, gives each core input
short of 4 ps of hold the weaker driver that keeps 4 ps of setup, and
routes the changed nets again (18 drivers, 48 nets, no routing fault).
Sign-off of the result read exactly rN's figures: the session found hold
misses at 11 endpoints down to -4.8 ps where sign-off has two, and read
``u_part1/spad_grant[2]`` above its margin, where sign-off reads -0.8 ps.
The capture side of that path is the same in both (261.1 ps required); the
launch is not. An input's delays count from the register that
``at_mean_arrival`` picks as the one nearest the mean arrival, and with two
corners loaded it picks the register whose worst distance over both
corners is least: the session counted from
``u_mcast.g_trk[3].entry_register[12]`` (231.9 ps at the fast corner),
sign-off's fast-corner run from ``u_router.g_entry[10].entry_payload[17]``
(235.8 ps). The flow's own ECO also times both corners in one session,
which is a second cause, beside the extraction, of the hold that it reads
too high on the core inputs. The round's slew step found no pin over the
limit in its session, where sign-off reads ``rebuffer19006/A`` 12 ps over.

rNf: the same round with hold taken from a session of the fast corner alone
and setup and slew from one of the slow corner alone, as sign-off times
them (``SIGNOFF_ECO_STEPS="hold setup apply"``, now the default). It gave
five grant bits a weaker driver and read no hold miss. It read
``u_part1/spad_grant[2]`` at +1.1 ps, counted from a third reference
register (``g_group[0].u_group.req_data[0]``, 237.8 ps), where sign-off's
run of the same corner, on the same layout and parasitics, counts from one
2.0 ps earlier and reads -0.8 ps. No weaker driver gives that bit more hold
(the next best leaves -1.5 ps), the round has no delay-cell step, and its
setup at the slow corner is 27.2 ps, room for one. It was not taken to
sign-off, since that bit was left as it was. So sign-off's hold on a core
input moves by a few ps with the register that the constraints' helper
picks as the one nearest the mean, among hundreds of registers within a few
ps of it; a margin of that size, or a reference that does not move, belongs
in the next round.

Unit regions: rP to rT
----------------------

The plan places the spine's units by the data flow: the return buffers at
the network return ports, the request arbiter and the line grouping at the
request port, the multicast pool, and the AHB-Lite slave in the top band.
Route rM holds the upper output banks and the pool by the scripts; the rest
is where the global placer puts it (``tdma_cluster_closure_units.png``):
the return buffers' 3,168 payload registers spread over x = 8.6 to
191.5 um of the 222 um band (5th to 95th percentile), the arbiter's and the
grouping's registers about the foot of the spine channel with a tenth of
them up in the pair channel, the four sector intakes in the pair channel
and the AHB-Lite registers along the top band.

Trials hold a unit's registers in a region of the placer
(``UNIT_REGIONS_UM`` in ``flow/tdma_cluster/config.mk``, read by
``flow/tdma_cluster/place_banks.tcl``; empty by default). A region binds
only the registers named in it: the logic between them has no unit in its
name after flat synthesis, and clock and repair buffers join no region. Each
trial starts from rM's netlist and scripts and was judged at the clock tree
or at global routing, against rM's figures at the same steps.

.. list-table::
   :header-rows: 1

   * - run
     - regions (um)
     - repair at placement (resized, buffers)
     - after the tree (setup, hold, hold buffers)
     - global route overflow
   * - rM
     - none
     - 893, 1,899
     - +5.5, +0.4, 1,025
     - 1,340 (3.7% of the die over 100%)
   * - rP
     - each channel's buffer above its ports (x 33.6 to 111.5 and 111.6 to
       179.0), arbiter and grouping at the request port (x 81.6 to 141.6),
       both over the band's height; AHB-Lite in the top band, x 11.6 to 131.6
     - 2,293, 6,560
     - -134.1 (376 ends), not read
     - not run
   * - rP2
     - rP, with the sector intakes joining the arbiter and grouping
       (x 71.6 to 151.6) and AHB-Lite over x 11.6 to 199.6
     - 1,959, 6,306
     - -146.9 (1,571 ends), not read
     - not run
   * - rQ
     - rP2, with one region for all twelve buffers (x 33.6 to 179.0)
     - 1,982, 5,779
     - -35.5 (17 ends), not read
     - not run
   * - rR
     - rQ without the region of arbiter, grouping and intakes
     - 1,788, 4,349
     - +17.6, +3.8, 1,994
     - 165,091 (28.7% over 100%)
   * - rS
     - rR, the buffers in the band's lower half (y 0.54 to 17.28)
     - 1,318, 2,922
     - +17.1, -10.3 (``u_part2/spad_grant[2]``), 1,461
     - 17,746 (7.9% over 100%)
   * - rT
     - rS without the AHB-Lite region
     - 1,125, 2,974
     - +0.8, -13.9 (``u_part3/spad_grant[4]``), 1,188
     - 7,862 (6.0% over 100%)

What the paths and pictures showed:

- rP: the worst paths ran from the arbiter's round-robin state
  (``u_arb.u_rr.last[2]``) through the grant and the grouping's ready into
  ``g_intake[2]``'s buffer (-123.5 ps). The intake, the grouping and the
  arbiter close one loop in a cycle, and the upper pair's intakes stand by
  their partitions' sector pins, 150 um and more above the band; in rM the
  placer had put a tenth of the arbiter's and grouping's registers up there.
  The AHB-Lite read path from ``held_offset`` to ``held_rdata``, squeezed
  into 120 um of the top band, went from +249.9 ps (rM) to -50.9 ps.
- rP2: with the intakes in the band as well, the return buffers' per-channel
  halves became the worst (``net_ret0_valid`` into ``u_router.ahead[11][4]``,
  -141.6 ps). Every partition's select spans all twelve entries bit by bit,
  and the placer had laid the entries out bit-sliced across both port
  groups; split by channel, each select spans the band.
- rR and rS: the placer treats a region much as a fence for the cells that
  are not in it. In rR the router's other logic and the repair buffers
  were pushed to the band's ends beyond the region, and global routing
  overflowed 120 times rM's. In rS the arbiter and the grouping went to the
  band's left end, away from the request port, and the worst spot was at the
  top band's left end (11.4, 329.5 um). Without the AHB-Lite region (rT) the
  return buffers' region alone still left six times rM's overflow, worst at
  the foot of the spine channel (118.6, 37.6 um).

.. image:: tdma_cluster_regions_rR.png
   :width: 640

.. image:: tdma_cluster_regions_rS.png
   :width: 640

None of these was taken to detailed routing. The units other than the upper
output banks and the multicast pool stay with the placer, which places them
alike in every run at a fixed thread count (with ``UNIT_REGIONS_UM`` empty
the committed scripts make rM's DEF again byte for byte). That is the
repeatability the plan asked for only while the netlist and the grid stay
as they are; the item stays open in ``signoff/pending``.

Sign-off ECO: rW to rX
----------------------

rN had come within 0.2 ps of the balance at the slow corner with the fine
trim, and missed only a grant bit's hold by 0.8 ps and one pin's slew by
12 ps. rW keeps the trim and aims the estimate 10 ps early instead of 13 ps
(``CLOCK_ROUTED_SHIFT_PS``), so that the partitions come about 3 ps later at
both corners. The trim ended at 0.2 ps from its aim (``FLW-0157``, two
resizes), and the flow's extraction read the partitions 7.6 ps early at the
slow corner and 3.3 ps at the fast one.

Sign-off's slack and electrical checks on rW's routed layout (its clock
checks were stopped unfinished, to free the machine), and the clock report
on sign-off's own SPEF files of that run::

    corner    pins_ps spine_mean partition
    slow        224.0      412.4     409.8     partitions -2.6 ps
    typical     171.8      311.3     310.8                -0.5 ps
    fast        142.1      254.4     254.9                +0.5 ps

    FAIL  electrical   fail slew/func/SS: rebuffer19006/A 0.3283 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.004195 ns, u_mcast.u_rr.last[0]
                       to g_intake[2].u_intake.second[66]; 3 of 16763 endpoints
    hold at the fast corner: +2.5 ps (core2_spad_grant[2] into u_part2), met

So the balance is met at both corners, and the bank grant's hold held. What
was left were two misses that the flow's extraction and timer did not see:
the router's timer read that setup path at +11.0 ps, and the slew at
``rebuffer19006/A`` at 216 ps (209 ps with sign-off's SPEF files read into
it) where sign-off reads 328 ps. That pin ends a 150 um net up the spine
channel driven by a BUFx3.

The sign-off ECO round (``flow/tdma_cluster/signoff_eco.tcl``, run before
as rNe and rNf) was given three more steps: a setup repair by resizing
alone, timed on sign-off's SPEF at the slow corner with the layout's list of
cells kept out; the drivers of the pins in sign-off's own slew report take
the strongest buffer of the list; and, as an option, a delay cell before a
core input's partition pin.

- rWe: with a hold margin of 4 ps the round padded ``u_part2/spad_grant[2]``
  and ``u_part3/spad_grant[2]`` with a BUFx2 each. The round had timed the
  pad at the pin, without the wire that legalization and routing gave it,
  and sign-off read those two bits 3.7 ps short of setup. Electrical passed.
- rWf: hold margin 0, no pads. Eleven cells changed: the slew pin's driver
  to a BUFx12f, seven output buffers from BUFx2 to BUFx3, one rebuffer
  smaller, and two hold buffers of the intake paths from HB2xp67 to BUFx2.
  37 nets routed again, no routing fault. Sign-off::

      PASS  electrical   13 of 13 items passed
      PASS  slack        36 of 36 items passed
      figures: setup_slack_ns=0.00115 hold_slack_ns=0.004944

rX makes this the flow: the trim on, the estimate aimed 10 ps early, and a
sign-off ECO stage after the routed layout (``make tdma_cluster-final``,
``SIGNOFF_ECO=1``): a first sign-off run of slack and electrical on the
routed layout, the round on its SPEF files and slew report, and the flow's
final report and GDS merge from the round's database.

rX made rW's routed layout again byte for byte (the DEFs' checksums), the
same first pass (the same three setup ends and slew pin) and the same eleven
changes, and its final DEF holds rWf's cells and places. In sign-off's
parasitics of its whole run the partitions stand 2.6 ps before the spine's
mean at the slow corner, 0.6 ps at the typical and 0.4 ps after it at the
fast one. Flat timing meets every port group on every copy (the grant
+8.5 ps of setup and +10.6 ps of hold at the least; "Flat timing of the
cluster", section "On run rX"). The whole sign-off is under "Clean
checkout".

A second grid: rY, and the ECO's reading of the ports
----------------------------------------------------

The plan's exit for the spine's placement is setup and slew met at every
corner in two layouts that differ only in the grid. rJ and rL showed it
before the sign-off ECO existed. rY repeats the test on the present flow:
rX's scripts with at most five rows of cuts in the M5-to-M8 via stacks
(``PDN_STACK_MAX_ROWS=5``, as rL), laid out from the floorplan on. Global
routing read 1,896 tracks over (rX 1,371), detailed routing left no fault,
and the partitions stood 1.9 ps after the spine's mean at the slow corner
and 1.1 ps at the fast one (pins 235.8 ps). Sign-off's first pass::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        fail setup/func/SS: -0.008272 ns, u_mcast.u_rr.last[0]
                       to g_intake[2].u_intake.second[69]; 4 of 16763 endpoints
    hold at the fast corner +2.7 ps

The failing ends are the spine's longest path, the one that rW missed by
4.2 ps: the multicast pool's round robin at the bottom band's right end to
the sector intake of ``u_part2`` by its sector pins at the upper left, 21
cells, among them a chain of seven BUFx12f that spreads one select over the
intake's register bits. It moves with the grid.

The sign-off ECO changed nothing on rY. Its own timing put 954 ends below
zero, the worst -19.6 ps on the partitions' scratchpad outputs, which
sign-off does not see failing, and its setup repair stopped there. Two
causes were found:

- The constraints take each port's delay from the register nearest the
  mean clock arrival, chosen when they are read. The round read them before
  the SPEF files, so the register was chosen on wire-less timing: in the
  round's session its clock came 41 ps before the spine's mean. It now reads
  the SPEF files first, as sign-off does (rY2), and picks sign-off's
  register where the two agree on it.
- Even with the same register and the same SPEF file, the router's timer
  puts that register's clock at 387.8 ps where sign-off's timer (and
  OpenROAD's, checked here with the same files) put it at 451.6 ps, so rY2
  still read the scratchpad outputs 10.8 ps short (437 ends) where sign-off
  reads 53.2 ps to spare. The round's setup repair now leaves the paths
  from and to ports out, in its own session only (rY3); sign-off still
  times them. Paths between registers read alike in both timers (the
  multicast path -8.4 ps in the round against -8.3 ps in sign-off).

rY3's round resized eight cells on the multicast path and read +4.2 ps
after them, on the old parasitics. Routed again and timed by sign-off, the
layout missed setup by 14.1 ps on 14 ends of the same path, worse than
before the round: the round judges a resize on the wires it had, and the
upsized cells' new loads and the rerouted nets cost more than it gained.
Electrical passed and hold held (+4.0 ps). A second round on that
layout's own sign-off parasitics (rY4) read the path at -16.2 ps on 15
ends and found no resize that helped: sizing alone cannot mend it.

On rX's routed layout (rX2, made again byte for byte from the committed
scripts with every trial setting off) the corrected round made four changes
in place of rX's eleven (the slew pin's driver and three hold buffers on the
same multicast path) and sign-off's slack and electrical pass::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.000944 hold_slack_ns=0.004908

So with the ECO alone the layout did not close across a change of grid:
rX closes after its round and rY does not (-8.3 ps before its round,
-14.1 ps after), on the one path from the multicast pool to the upper left
intake.

The flow's setup repair on the global routes (``grt_repair.tcl``) had no
margin. Its estimates read that path about right, but the repair stops on
its worst end, a grant input that the same estimates read 31.8 ps (rX) and
46.1 ps (rY) short and sign-off reads met. gA and gB keep 10 ps of setup in
hand there (``GRT_SETUP_MARGIN_PS=10``), with everything else as before:

- gA: rY's grid, from the global route on. The repair resized 3,386 cells
  (rY 2,619), global routing kept rY's 1,896 tracks over, and sign-off's
  first pass met setup and hold (one slew pin 341.5 ps against 320 ps,
  which the round's slew step gave a BUFx12f). After the round::

      PASS  electrical   13 of 13 items passed
      PASS  slack        36 of 36 items passed
      figures: setup_slack_ns=0.007346 hold_slack_ns=0.001773

- gB: rX's grid, from rX's tree on. Sign-off's first pass already passed
  slack and electrical (setup +3.1 ps, hold +2.2 ps, against rX's -4.2 ps);
  the round resized one cell for its 4 ps of setup margin::

      PASS  electrical   13 of 13 items passed
      PASS  slack        36 of 36 items passed
      figures: setup_slack_ns=0.00393 hold_slack_ns=0.002156

  Flat timing of gB meets every partition port group on every copy (setup
  +6.4 ps and hold +10.1 ps at the least, the whole design +6.4 ps and
  +9.3 ps).

.. image:: tdma_cluster_closure_gA_units.png
   :width: 640

Run gA, routed, with the spine's cells coloured by unit (``make
tdma_cluster-unit-picture``): the units stand where rX's do (section
"Layout"), with only the upper output banks and the multicast pool held in
place as before.

Two layouts that differ only in the grid now meet setup, hold and slew at
every corner in sign-off's timing, which is the plan's exit for the spine's
placement. The margin is the flow's default from commit be8db94, and gB is
the layout that ``make signoff`` makes from it. The units other than the
return banks and the multicast pool are still placed by the placer, not in
the plan's regions (section "Unit regions").

Clock insertion: cA to fC
-------------------------

The plan gives at most 150 ps from the clk port to a partition clock pin.
Run rX, in sign-off's parasitics at the slow corner, puts the pins at
224.0 ps and the spine's registers at 412.4 ps. Its clock paths, read with
the same SPEF file (``report_checks -format full_clock_expanded``), show
where the time goes:

- the trunk: the port 16.1 ps, the root (BUFx12) 37.3 ps, the repeater
  (BUFx16f) 53.8 ps, the branch point (BUFx16f, four loads, 37.8 fF)
  61.0 ps, a tap (BUFx12, two partition pins, 35.8 fF) 63.1 to 67.3 ps, and
  4.4 ps of wire to the pin. Its three long nets run on M7 (90, 97 and
  193 um) at the layer's least width; the branch net reads 3.2 kOhm.
- the spine: the balance's two delay cells at the port (51.7 ps), then nine
  buffers of the tree builder down to a register (a clock gate and seven
  buffers on a gated branch). Without the two
  cells the spine's mean would be 360.7 ps, so that a balanced pin can come
  no earlier than 360.7 - 185.8 = 174.9 ps, whatever the trunk.

The trunk sets the pins today (the spine waits 51.7 ps for it), and its
long nets looked like the cause, so three runs gave them wide wires, the
next width of the layers' width tables (five times the least) at the wide
wires' spacing (``CLOCK_WIDE_WIRE_UM``, ``CLOCK_WIDE_FROM`` and
``CLOCK_WIDE_GATED`` in the top's settings, off by default):

- cA: the trunk and every net of the spine's tree spanning 30 um or more
  that feeds only buffers (44 nets, the gated branches of the return
  buffers among them), wide from M4 to M7. Detailed routing left 370
  faults, 300 of them on the gated branches' M4 and M6 in the bottom band
  (metal spacing, rect-only and right-way-on-grid). Not taken further.
- cB: wide on M6 and M7 only, and only the nets above the clock gates
  (23 nets). Routed with one fault, but the tree builder had balanced its
  branches for narrow wires: the widened branches came early, and the
  flow's extraction read hold -99.0 ps at 2,810 ends and setup -109.2 ps.
  The ECO's reroute then overflowed and the run stopped.
- cC: the trunk's three long nets alone. Routed clean (1,544 tracks over at
  global route). In sign-off's parasitics the pins came at 209.0 ps
  (224.0 ps), the spine's mean at 419.7 ps, and the partitions 24.9 ps
  before the spine at the slow corner and 17.4 ps at the fast one, since
  the placement estimate that the balance reads does not see the widths.
  Sign-off's first pass: electrical passed, setup -19.3 ps on 13 spine ends
  (the multicast round robin into ``g_intake[2]``), hold +11.9 ps.

cC's trunk stages, same corner and extraction::

    stage          rX (ps)   cC (ps)
    root            37.3      37.1
    repeater        53.8      45.8
    branch          61.0      56.5
    tap          63.1-67.3    60.5
    pins           224.0     209.0

The wide wire took 15 ps off the trunk, and not by its resistance:
sign-off's extraction gives the three nets the same ohms as at the least
width (root net 1,472.5 against 1,460.0 Ohm, branch net 2,970.9 against
2,940.1 Ohm, about 16 Ohm/um), and the gain came from their capacitance,
13 to 21% lower at the wider spacing (root net 15.2 against 19.4 fF).
Balanced again, cC could at best bring the pins to the spine's floor of
about 175 ps. To reach 150 ps, the spine's own registers would have to
arrive about 25 ps sooner, which the tree builder's nine levels do not give:
its depth is set by the sinks farthest from the port (the top band and the
upper intakes in the edge strips, 340 um above it). Counted on rX's
database, the registers and clock gates 300 um or more from the port (by
x and y) hang 7.6 to 7.9 cells below it on average, those within 180 um
9.9 to 10.1: the near ones are padded to the far ones' wire. Feeding those from the
trunk's branch point through a tree of their own, as the upper output
banks are fed, was the next step (fC).

- fC: the 368 registers and clock gates of clk more than 300 um from the
  port (``CLOCK_FAR_UM``) behind a buffer of their own at their centre,
  which the tree builder gives its own branch and the balance then feeds
  from the trunk's branch point like a bank; and the trunk without its
  repeater, every trunk cell a BUFx24 and its two long nets wide
  (``CLOCK_TRUNK_REPEATER=0``, ``CLOCK_TRUNK_CELLS``). The placement
  estimate put the spine's registers at 333.5 ps before the balance's delay
  cells (rX 367.7 ps). Routed (4,294 tracks over at global route, rX
  1,371), sign-off's parasitics put the spine's mean at 392.0 ps, 20.4 ps
  before rX's, but the pins at 211.7 ps: the root's 185 um net with no
  repeater reads 2,701 Ohm and 31.0 fF at 0.16 um, and the branch stage took
  97.4 ps. The partitions came 5.5 ps after the spine at the slow corner and
  20.0 ps at the fast one, and sign-off's first pass failed hold by 14.8 ps
  on 29 grant inputs and setup by 15.3 ps on 4 spine ends. Not taken
  further.

The far sinks' own branch takes about 20 ps off the spine, but the trunk
cannot follow: with sign-off's extraction a wire's resistance does not fall
with its width on these layers, and each of the trunk's buffer stages over
about 100 um of M7 costs 45 to 67 ps at the slow corner. The pins stayed
between 209 and 224 ps in every arrangement tried. The item stays in
``signoff/pending`` with rX's figure; the trial settings stay in the
scripts, off.

Layout
------

.. image:: tdma_cluster_closure_route.png
   :width: 480

.. image:: tdma_cluster_closure_units.png
   :width: 640

Route rM, routed (``make tdma_cluster-route-picture``) and with the spine's
cells coloured by unit (``make tdma_cluster-unit-picture``). The placement is
r10's as before: the return router across the bottom band, the multicast
pool at its right end, the upper output banks in the pair channels, the
sector intake split between the bands and the edge strips.

.. image:: tdma_cluster_closure_rX_route.png
   :width: 480

.. image:: tdma_cluster_closure_rX_units.png
   :width: 640

Run rX, the same two pictures. Its placement is rM's: the trim and the aim
act after the tree, and the sign-off ECO changed 11 cells.

Static drop
-----------

Sign-off's IR check of route D's layout, fed on one point a bump, read 2.66%
on VDD and 3.26% on VSS. Fed on 16 um pads (every M9 strap of the net under
the pad, points 2 um apart), the same layout reads 1.73% on VDD and 2.13% on
VSS (``signoff run --only power,ir``), at ``u_part3`` and ``u_part2``. The
current file of that run shows how a partition's power enters: on each of
its 13 M6 supply straps, at the x of the partition's centre (54.414 um for
the left copies), from where 5.1 to 6.2 mA of each strap's 6.8 mA run 2.2 um
to the M7 pair at x = 52.216 um. The drop is read at that point. VDD has a
bump 10 um from the left copies' centres, VSS the nearest at about 20 um.

The mirrored copies stood with their nearest VSS pair 2.2 um from that
point (x = 52.216 um against 54.414 um), the others 0.8 um. The stretch of
0.544 um M6 between them carries about 5 mA of each strap's 6.8 mA, which at
about 0.4 ohm a square is some 8 mV of the 14.9 mV. Route rM centres the
pairs on the partition (first pair at 2.488 um, the same in both
orientations), so that a pair stands over the partition's middle on every
copy: 0.95% on VDD at ``u_part2`` and 1.53% on VSS at ``u_part3``
(``signoff run --only slack,electrical,clocks,power,ir``). The placement
moved with the pin segments of the top's view, which keep clear of the
pairs: 1,340 tracks over at global route, the ECO gave 17 core inputs a
weaker driver, and sign-off's slack check meets setup by 9.6 ps and hold by
3.2 ps, both on the grant.

Whole sign-off of route rM
--------------------------

``signoff run signoff/tdma_cluster.toml -j 12 --record`` on route rM, after
the partition's own whole run had passed (SIGNOFF PASS, 29 checks)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks, constrained, exceptions, sdc, routing, power, gatesim,
          mutants, equiv, crossings, levels, goals, ...
    figures: setup_slack_ns=0.009559 hold_slack_ns=0.00316 power_mw=268.72
             wire_length_um=7.9001e+05 die_area_um2=75667
    SIGNOFF PASS tdma_cluster: 29 passed; not applicable: frozen, antenna,
             rebuilt, faults, record

The record check wrote the figures (``--record``) rather than comparing them.

Clean checkout
--------------

``make signoff`` on a clean checkout of commit ae1dcc2 (94.5 minutes) made
both layouts again byte for byte (the DEFs' checksums equal the working
build's) and gave SIGNOFF PASS at ``tdma_copy`` (29 passed) and at
``tdma_cluster`` (30 passed, ``record`` comparing the figures above). Of the
project's own checks only the floorplan check failed: its trace from
``u_part0``'s scan output to the port stopped after 16 buffers, where
repair had put 17. With the trace at 32 buffers it passes 26 of 26 on that
build.

``make signoff`` on a clean checkout of commit dff238b, which carries the
clock trials as settings that are off by default, made both layouts again
byte for byte and gave SIGNOFF PASS at both levels (29 and 30 passed), with
every one of the project's own checks passing (171 minutes, beside other
runs on the same machine).

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
c7b6855, which makes run rX the flow's default, made the partition's layout
again byte for byte (run c) and the top's byte for byte that of rX in the
trial tree, and gave SIGNOFF PASS at ``tdma_copy`` (29 passed) and
SIGNOFF PASS at ``tdma_cluster`` (29 passed; ``record`` not applicable while it records). The top's figures were recorded (``--record``) rather than
compared. Excerpt of the top's run::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks, constrained, exceptions, sdc, routing, power, gatesim,
          mutants, equiv, crossings, levels, goals, ...
    figures: setup_slack_ns=0.00115 hold_slack_ns=0.004944 power_mw=268.89
             wire_length_um=7.9611e+05 die_area_um2=75667
    SIGNOFF PASS tdma_cluster: 29 passed; not applicable: frozen, antenna,
             rebuilt, faults, record

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
be8db94, which makes run gB the flow's default (the corrected sign-off ECO
and 10 ps of setup kept on the global routes), made the partition's layout
again byte for byte (run c) and the top's byte for byte that of gB in the
trial tree, and gave SIGNOFF PASS at ``tdma_copy`` (29 passed) and at
``tdma_cluster`` (29 passed; ``record`` not applicable while it records),
with every one of the project's own checks passing (154 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: setup_slack_ns=0.00393 hold_slack_ns=0.002156 power_mw=268.86
             wire_length_um=7.9059e+05 die_area_um2=75667
    SIGNOFF PASS tdma_cluster: 29 passed; not applicable: frozen, antenna,
             rebuilt, faults, record

Cells outside the dont-use list
-------------------------------

The synthesis and layout dont-use lists exclude every ``*xp*`` and ``*x1p*``
cell, the HB delay cells among them. Run gB's routed top still holds 2,594
HB1xp67 cells that repair placed as buffers (input 927, output 147,
rebuffer 1,265, load_slew 168, max_length 83, scan_out_buffer 4), 2,133
hold cells (HB1xp67 1,396, HB2xp67 737) and 3,887 ``*xp*`` gates and
inverters that repair resized. We counted them in each stage's database of
the clean-checkout build of be8db94 (a script of database queries, not kept):

.. list-table::
   :header-rows: 1

   * - stage
     - excluded cells
     - where they came from
   * - global placement, resizing
     - none
     - the stock stage scripts set the list
   * - detailed placement
     - 5,256 HB1xp67 and 4,913 ``*xp*`` gates
     - ``place_repair.tcl`` (repair_design and setup repair) runs in a
       stage whose stock script sets no list
   * - clock tree, global route
     - 2,797 and 2,578 HB1xp67, 4,008 and 3,887 gates: repair there sizes
       some away under the list
     - the stock scripts set the list
   * - fill (routed ECO)
     - 1,396 HB1xp67 and 737 HB2xp67 hold cells, 16 port buffers
     - ``route_eco.tcl`` runs ahead of fill, whose stock script sets no list

The HB1 cells on the return wires are the detailed placement's rebuffer
and load_slew cells on the upper pair's long buses. The partition's own
layout has one (an input buffer from its routed ECO), since its placement
repair runs in the resizing stage. Sign-off does not judge the list, and the
release keeps this flow unchanged. The list is applied in both hooks from
the next flow on.

Global-route overflow of run gB
-------------------------------

Route gB went to detailed routing with 1,371 tracks over at global route
(``make tdma_cluster-congestion-summary``, the router's congestion report
summed by floorplan region):

.. list-table::
   :header-rows: 1

   * - region
     - direction
     - gcells
     - tracks over
   * - over a partition, spine-side half (the pin band)
     - horizontal
     - 608
     - 626
   * - bottom band
     - horizontal
     - 218
     - 375
   * - spine channel
     - vertical
     - 173
     - 186
   * - over a partition, spine-side half (the pin band)
     - vertical
     - 130
     - 130
   * - pair channel
     - horizontal
     - 23
     - 33
   * - spine channel and bottom band, other direction
     -
     - 16
     - 21

By layer the overflow is 800 tracks on M6, 172 on M4, 146 on M7, 128 on M3,
81 on M2 and 44 on M5. No gcell is more than two tracks over, and the 1,168
crowded gcells are spread along the pin bands, the bottom band under the
return router and the spine channel. Detailed routing closes such spread
overflow by short detours into the neighbouring gcells, and it ended with no
violation (the route's last report, 0 DRC violations) and sign-off's DRC and
LVS passed on the merged GDS.

Burn-down
---------

Route D is the layout of release 1.0 ("Cluster at the 54% outline").

.. list-table::
   :header-rows: 1

   * - class
     - route D
     - route rM
     - run rX
     - run gB
     - fix
   * - setup at SS (top, sign-off)
     - -32.8 ps, 38 ends (32 bank-grant core inputs)
     - +9.6 ps
     - +1.2 ps
     - +3.9 ps (gA, other grid: +7.3 ps)
     - clock report read with its parasitics, trunk balanced after the banks, grant at 678 ps; rX: sign-off ECO's setup resizing on sign-off's parasitics
   * - hold at FF (top, sign-off)
     - +5.7 ps
     - +3.2 ps
     - +4.9 ps
     - +2.2 ps (gA: +1.8 ps)
     - core inputs' ``-min`` at -5 ps, the ECO's weaker drivers on core inputs short of hold
   * - slew (top, sign-off)
     - met
     - met
     - met (rW: one pin 8 ps over)
     - met (gA: one pin fixed by the ECO)
     - rX: the sign-off ECO gives the drivers of sign-off's slew list the strongest buffer
   * - flat ``spad_grant``
     - -5.9 to -6.7 ps
     - +20.4 to +23.8 ps (hold +8.5 ps or more)
     - +8.5 ps or more (hold +10.6 ps or more)
     - +6.4 ps or more (hold +10.1 ps or more)
     - as for setup; gB: 10 ps of setup kept by the repair on the global routes
   * - static drop (top)
     - 2.66% VDD, 3.26% VSS
     - 0.95% VDD, 1.53% VSS
     - 0.95% VDD, 1.53% VSS
     - 0.95% VDD, 1.53% VSS
     - bumps fed as 16 um pads, M7 pairs centred on the partitions
   * - clock pins, partitions against the spine (sign-off, SS / FF)
     - 213.4 ps, -30.3 ps (the report read 118.4 ps and +4.3 ps)
     - 217.3 ps, -12.3 ps / -3.4 ps
     - 224.0 ps, -2.6 ps / +0.4 ps
     - 227.4 ps, -1.0 ps / +1.4 ps
     - the report reads its extraction; rX: fine trim, estimate aimed 10 ps early, the grant's hold kept by the sign-off ECO
