Verification
============

The design is verified at the top level by one self-checking testbench
(``tb/``) that was written from the specification and the interface document,
not from the RTL. A SystemVerilog reference model predicts every scratchpad
byte and every barrier total for the command stream of a run, including
multicast, zero-fill, swizzle, im2col and both layouts. The network model
returns sectors after a configurable latency, out of order and on either
channel, keeps the credit rules, injects error returns, and shares ``rst_n``
with the cluster, discarding responses to requests sent before a reset. Each
core model drives commands, grants banks (always, or at random) and keeps a
128 KB scratchpad. An AHB-Lite master drives the configuration slave on
``hclk``. The partition is tested where it stands, as ``dut.u_part0`` to
``dut.u_part3``, through the same bench.

Besides comparing every touched scratchpad byte and every barrier at the end
of each phase, the bench checks at the ports in every cycle: no request
without a credit, each requested sector answered once, words held while
their grant is low, controls at 0 in reset, no unknown control output after
reset, and the AHB-Lite response rules. Each core model also checks the
reporting bound of DOTTEREL-TDMA interface, "Barrier update": every written
byte is reported within 22 cycles of the last grant of its sector, not
counting cycles that carry an update of a copy that cannot run. The core
cannot see sectors, so it applies the bound in each cycle in which its
partition presents no word, because every sector written until then is whole.
We derive the 22 cycles from the pipeline. A slot is done in the cycle after
its last grant, retires in the next, and its count leaves at the earliest in
the fourth cycle after the grant (``workload`` and ``rate`` measure 4). Three
older done slots of the window can retire ahead of it, and the round robin can
send 15 other barriers ahead of it, which gives 4 + 3 + 15 = 22.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - a 64x64 BF16 tile multicast from core 0 to all four cores, grants high,
       network latency 32; prints ``FIGURE mcast_tile_cycles``
   * - ``rate``
     - return latency without contention, then unicast copies from two and
       from four cores at once (DR-1), each failing under two sectors per
       cycle
   * - ``random``
     - random shapes, layouts and swizzles under random grants and latency
   * - ``credits``
     - the same with slow request credits and stalled return channels
   * - ``im2col``
     - 16-byte rows starting on an odd row under every swizzle, the tiled case
       (DR-2), windows with corners and offsets, rank-3 windows past the last
       image
   * - ``bounds``
     - every edge, 5-D boxes, every element size, tile-major at six tile
       widths, scratchpad wrap, the largest box, boxes wholly out of bounds,
       rank-5 boxes of up to 100 in dimensions 1 to 4 on every core
   * - ``reload``
     - descriptor reloads and two loads of one slot (R2-3)
   * - ``errors``
     - a descriptor fill with one errored sector and nothing else running,
       whose STATUS must read exactly 0x40 (``fill_failed`` of core 1 alone),
       error returns, failed fills, unloaded slots, malformed descriptors,
       unaligned inner starts (R2-4), a multicast copy of a failed slot (R2-1),
       a reused tag after an error return, STATUS clears against events
       checked edge by edge (DR-7)
   * - ``clk_reset``
     - clk resets in mid-traffic with responses in the network (DR-4), during
       AHB reads and writes (DR-6), and a credit owed across a reset
   * - ``hclk_reset``
     - the register map, transfers in the first hclk cycle after ``hresetn``
       (DR-5), an hclk reset during a write (R2-6), a phase with ``test_mode``
       high
   * - ``pool``
     - the multicast pool held empty by four cores, slow and fast cores
       sharing tags, exact request counts while the spine stalls, every pool
       tag held by a core that grants nothing while the other destination
       frees it
   * - ``streams``
     - copies that cannot run sent to core 0 by three cores as fast as the
       spine takes them, with one-sector copies among them; multicast copies
       of three cores into all four while core 1 runs a unicast copy

Results
-------

From ``signoff run signoff/tdma_cluster.toml --only bench,coverage,mutants``
on the RTL as it stands, with the ``streams`` run added (the ``design`` check
passed on the same bench in a run of its own):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - ``mcast_tile_cycles``
     - at most 256
     - 256 on every core
   * - ``return_rate_2core_x100``, ``return_rate_4core_x100``
     - 200 (two sectors per cycle)
     - 200, 200
   * - ``return_latency_cycles``
     - at most 9
     - 8 (7 for the lower pair)
   * - line coverage
     - at least 90%
     - 99.7%
   * - branch coverage
     - at least 90%
     - 99.8%
   * - mutants, all modules
     - at least 26 of 30
     - 27 of 30
   * - mutants, control logic
     - at least 14 of 20
     - 19 of 20

All twelve runs take 4.9 s of simulation together, against the 40 s that
sign-off allows.

Mutants
~~~~~~~

Before the tests described below were added, ``signoff run
signoff/tdma_cluster.toml --only mutants`` caught 27 of 30 and 18 of 20, with
five survivors. Mutant numbers are those of that draw, which the new tests do
not move.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - status
   * - 110, walker setup, bit 23 of the reload counts, partition 3
     - Killed by ``bounds``. The register holds each walk level's reload
       count, ``box[d] - 1`` for a tile box, and bit 23 is bit 5 of level 2
       (dimension 3). The mutant loads that bit from dimension 4's count
       instead, which matters only for a rank-5 box whose ``box[3] - 1`` and
       ``box[4] - 1`` differ in bit 5. Earlier runs had rank-5 boxes of at
       most 8, and the mutant had been sought in im2col windows, where both
       counts are 511. With the new rank-5 boxes (33 by 2, 2 by 40 and 64 by
       3 in dimensions 3 and 4) the mutant fetches sectors that no command
       reads: "request for sector 00000001f00000cd that no command reads",
       then a hang. The sign-off run above lists it as caught by
       ``test=bounds``.
   * - 105, multicast pool, partition 3's pending bit of pool tag 78
     - Survives, and no test can kill it (see below).
   * - 10, barrier count, bit 9
     - Unreachable by the specification (see below).
   * - 1, walker setup, ``below_rank[0]`` stuck at 1
     - Unreachable: every rank that a fill accepts is 1 to 5.
   * - 0, line group, ``!sec_mcast`` stuck in partition 1
     - Unreachable from the top: unicast ZERO and ERROR sectors never leave
       the partition.

Mutant 11 (a prefix node of partition 2's pick arbiter) is caught only by a
hang in the ``pool`` phase "multicast with core 2 fast". When the new held-tag
phase ran first, the later phases saw other grants and the mutant survived, so
that phase runs last.

Mutant 105 clears partition 3's pending bit of tag 78 (pool index 14) in any
cycle in which the spine's registered free tag of partition 3 reads 14, valid
or not. It differs from the design only in a cycle in which that tag reads 14
while the free's valid bit is low, and the design never reaches one. The
partition loads its free tag and valid bit from one round-robin grant in the
same cycle, and the grant's index is 14 only while the grant is valid. A reset
splits the pair at the partition's first reset edge alone, and the spine,
whose reset comes a cycle earlier, is then in reset with every mask at 0.
Sign-off's proof does not show this because it cuts the partitions out. A
probe on a copy of the bench (not kept) counted the state over all twelve
runs and found none in about 168,000 cycles with the spine out of reset,
while partition 3 held tag 78 in about 39,000 of them. The ``pool`` run now
ends with the test the review asked for: a core that grants nothing shares a
copy of 256 multicast sectors with a core that frees each tag at once, so the
slow core alone holds every tag. The bench checks at the network port that
all 64 pool tags are requested once and none twice while the slow core grants
nothing, once with partition 3 and once with partition 0 as the slow core.
The mutant survives it, as the argument says it must.

Bit 9 of the barrier count stands for 512 halves, so it is set only in an
update of 8 KB or more. The specification rules that out. By DOTTEREL-TDMA
specification, "Barrier update", a barrier that holds a count is sent round
robin over the 16 barriers in every cycle that carries no ERROR update, so at
most 15 such cycles pass between two of its updates. An ERROR entry reaches
the barrier unit from the pick ("Bank scheduler and swizzle"), which takes
one ready tag per cycle, so a cycle with an ERROR update follows a pick that
brought no sector into the window. Between two updates of one barrier at most
16 sectors are therefore picked, and the window's four slots ("Window") and
the pick register hold at most five sectors picked before. One update carries
at most 21 sectors, 672 bytes, so bit 6 (1 KB) is out of reach as well. The
largest update in any run is 128 bytes (``errors``).

Cases found by reading
----------------------

Three cases were found by reading and had no test. Each now has a directed
test, and the interface document states the rule that the test checks.

Copies that cannot run in every cycle. In ``streams``, cores 1 to 3 send
core 0 468 multicast copies that cannot run and 12 one-sector copies among
them, as fast as the spine takes multicast sectors. Core 0 sent up to 111
updates of refused copies in a row, and the bytes of a one-sector copy waited
up to 112 cycles for their update, only 3 of them without such an update. The
specification puts these updates first and gives no bound, so we wrote the
order as free and added the bound outside those cycles (DOTTEREL-TDMA
interface, "Barrier update"). Every run meets it: the longest wait outside
those cycles is 6 cycles (``random`` and ``credits``) against 22. No RTL fault
was found.

A multicast entry in every cycle. In ``streams``, cores 0, 2 and 3 multicast
32 KB into all four cores, and core 1 issues an 8 KB unicast copy 120 cycles
later. Partition 1 then takes a multicast entry in every cycle until the
stream ends (a probe of its input on a copy of the bench, not kept, counted
1,024 entries in one unbroken run), so core 1's first request left 950 cycles
after its copy was issued and 8 cycles after the last multicast request for core 1. The
specification states no bound, and the tracking table's one write port has to
give the spine every cycle to hold the multicast tile to 256 cycles (DR-3). We
wrote the rule in DOTTEREL-TDMA interface, "Copy command": a core's own copies
wait while the stream lasts, and its next unicast request leaves within 16
cycles of the last multicast request for it. From the pipeline the gap is 8
cycles with the arbiter free: the partition's write port is free again two
cycles after the last multicast entry, and a line group of four of its own
sectors then closes and waits one cycle for the arbiter. The run measures 8,
and the bound leaves 8 cycles for the arbiter's turns and for requests of
other partitions already waiting. The bench checks the 16 cycles. A
guaranteed share for a core's own copies would need the spine to skip a
destination now and then, at a cost in multicast rate, and is a question for
the specification.

STATUS clear against an event. The RTL sets a bit over a clear at the same
``clk`` edge, and DOTTEREL-TDMA interface, "Configuration registers", now
places both edges from the ports: the write at the third ``clk`` edge after
the ``hclk`` edge that takes its data, and the ``cannot_run`` event of an
unloaded slot at the fourth ``clk`` edge after the edge that took the copy.
``errors`` moves the copy against the write one ``clk`` cycle at a time, and
again near the edge until the event has fallen one edge before, on and one
edge after the clear's own edge, and requires the bit as the rule gives it
each time.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run against a copy of the RTL with one fault, built beside
the project and not kept:

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 34

   * - check
     - fault
     - run
     - first message
   * - held pool tags
     - any free of pool tag 78 also clears partition 3's bit, from cycle
       59,250 on so that the earlier phases pass
     - ``pool``
     - "pool tag 78 requested again while core 3 still holds it"
   * - reporting bound
     - the barrier unit sends a count in one cycle of 32 only
     - ``streams``, ``workload``
     - "64 written bytes not reported 22 cycles after their last grant (32
       reported)"
   * - unicast after a multicast stream
     - the partition's own writes wait for 40 cycles without a spine entry
     - ``streams``
     - "core 1's unicast requests went on 48 cycles after its last multicast
       request, more than 16"
   * - STATUS clear on the event's edge
     - a clear wins over an event at the same edge
     - ``errors``
     - "cannot_run event at edge 7385, STATUS clear at edge 7385: bit reads 0"
   * - rank-5 boxes
     - mutant 110
     - ``bounds``
     - "request for sector 00000001f00000cd that no command reads"

Other checks
------------

``make xprop`` runs a four-state simulation of the cluster, on RTL and on the
synthesized and placed netlists, and checks that no control output is unknown
after reset. It was seen to fail with the reset of the command queue's valid
flags removed. ``make scan-shift`` shifts patterns through every scan chain
of the stitched partition and top and checks them at ``scan_out`` after
exactly each chain's length; it was seen to fail on a moved scan input.

The protocol models (``make model``) are described in the specification,
section "Protocol models". Each of their counterexamples is a directed test
in the bench: the stale error bit (``errors``), the barrier send meeting a
retire (``bounds``) and the credit owed across a reset (``clk_reset``). With a
network model that kept the owed credit, ``clk_reset`` failed with "9 requests
without a credit, more than 8".

Not covered
-----------

- The STATUS rule is checked with the request's synchronizer resolving in its
  first cycle, as it always does in simulation. The cycle more that silicon
  can take is not simulated.
- The reporting bound is checked only in cycles in which a partition presents
  no word, and from the last grant before such a cycle.
- A core's unicast copy can wait as long as other cores keep a multicast
  stream into its partition going (950 cycles in ``streams``). The interface
  allows it, and no bound is set.
- Mutant 105 stays a survivor of the draw.
- SECTORS wrapping at 2^32 is not reached.
- Gate-level runs of the bench are made only by sign-off's ``gatesim``, which
  was not run for the new tests. All twelve runs pass in the four-state
  simulator (seed 1) as well as in Verilator.
