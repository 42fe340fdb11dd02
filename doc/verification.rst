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
reset, and the AHB-Lite response rules.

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
       from four cores at once (DR-1)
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
       widths, scratchpad wrap, the largest box, boxes wholly out of bounds
   * - ``reload``
     - descriptor reloads and two loads of one slot (R2-3)
   * - ``errors``
     - error returns, failed fills, unloaded slots, malformed descriptors,
       unaligned inner starts (R2-4), a multicast copy of a failed slot (R2-1),
       a reused tag after an error return, STATUS clears against events (DR-7)
   * - ``clk_reset``
     - clk resets in mid-traffic with responses in the network (DR-4), during
       AHB reads and writes (DR-6), and a credit owed across a reset
   * - ``hclk_reset``
     - the register map, transfers in the first hclk cycle after ``hresetn``
       (DR-5), an hclk reset during a write (R2-6), a phase with ``test_mode``
       high
   * - ``pool``
     - the multicast pool held empty by four cores, slow and fast cores
       sharing tags, exact request counts while the spine stalls

Results
-------

From ``signoff run signoff/tdma_cluster.toml --only lock,design,bench,coverage,mutants``
on the RTL at the commit that added the ``pool`` run:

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
     - 18 of 20

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - status
   * - multicast pool, partition 3's pending bit cleared at every free
       (``free_valid_q[3]`` stuck at 1)
     - open: no test found that makes the pool reuse a tag that partition 3
       still holds; the specification does not fix which free tag the pool
       offers
   * - walker setup, im2col wrap reload (bit 23)
     - open: windows with every corner and offset, images up to 2^31 pixels
       and strides up to 2^28 bytes do not reach it
   * - barrier count, bit 9 (an update of more than 8 KB)
     - taken as unreachable: the largest update seen was 128 bytes, and a
       barrier is held back only by ERROR updates, one about every four cycles
   * - walker setup, ``below_rank[0]`` stuck at 1
     - unreachable: every rank that a fill accepts is 1 to 5
   * - line group, ``!sec_mcast`` stuck in partition 1
     - unreachable from the top: unicast ZERO and ERROR sectors never leave
       the partition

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

- The exact clk cycle in which a STATUS clear meets an event on the same bit
  cannot be seen from the ports; the bench sweeps the clear across the event
  and requires both outcomes, but does not decide the same-cycle rule.
- SECTORS wrapping at 2^32 is not reached.
- Gate-level runs of the bench are made only by sign-off's ``gatesim``.
