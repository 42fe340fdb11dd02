Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements later found six more cases (R2-1 to R2-6). Every case below held
for the plan as it then stood. The fix is now part of the specification or the
floorplan, and the last column names the test or run that covers it.
Row OB-1 records how outline B reads the requirement on channels between
partitions.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two cores each copy a 256-sector tile and the network spreads their
       lines over both return channels. With FIFO return buffers both heads
       want partition 0, line B waits behind line A, and the cluster gets about
       one sector per cycle instead of two.
     - high
     - Return buffers are not FIFOs. Each partition takes the oldest entry for
       it from either buffer, a credit returns for each freed entry, and
       ``RET_DEPTH`` = 6 is the five-cycle credit round trip plus one
       (DOTTEREL-TDMA specification, "Return buffers and credits").
     - bench runs with two and with four cores copying at once
       (``FIGURE return_rate_2core_x100``, ``return_rate_4core_x100``), each
       failing below 200
   * - DR-2
     - Im2col, BF16, 8 channels, 128-byte swizzle, first pixel on an odd
       16-byte row. Rows 7 and 8 share one global sector, and both halves land
       in banks 4 to 7 (logical bytes 112 and 128 become 112 and 144). A slot
       that holds eight words in bank order drops one half.
     - high
     - A window slot holds two 16-byte halves, each with its own bank group and
       word address, and is done when both are granted. The walker's merge
       stage joins halves of one sector from consecutive rows.
     - bench im2col run with 16-byte rows on an odd row under every swizzle,
       and the tiled case
   * - DR-3
     - 256 sectors at one write per cycle take exactly 256 cycles, so a single
       bubble in the tracking writes, staging write, staging read or window
       misses the multicast tile target.
     - medium
     - Every stage of the multicast path streams one sector per cycle without a
       turnaround (specification, "Bank scheduler and swizzle"); the return
       pipeline model checks it.
     - bench workload run, ``FIGURE mcast_tile_cycles`` against 256
   * - DR-4
     - A clk reset with tags in the network. After the reset a new copy reuses
       tag 0, and the old response for tag 0 lands at the new copy's address
       and counts in its barrier.
     - high
     - The network's port for the cluster shares ``rst_n``, restarts its
       credits and discards every response to a request sent before the reset
       (interface, "Network return"). The bench's network model does the same.
     - bench reset run: clk reset in mid-traffic, then new copies checked
       byte by byte
   * - DR-5
     - ``hresetn`` rises and the master writes in the next hclk cycle. A
       synchronized slave reset still holds the slave, which answers OKAY and
       loses the write.
     - high
     - ``hresetn`` is deasserted in step with hclk and used directly as a
       synchronous reset. Only its copy into clk is synchronized.
     - bench reset run: AHB write and read in the first hclk cycle after
       ``hresetn``
   * - DR-6
     - A clk reset right after the clk half set its acknowledge clears the
       acknowledge and the held read data while the hclk side samples them.
     - high
     - Both halves of the crossing are reset by ``hresetn`` only. While the clk
       domain is in reset the clk half answers with an error flag and the
       master gets a two-cycle ERROR.
     - bench reset run: clk reset during an AHB read and during a write
   * - DR-7
     - An error return, a failed fill, a never-loaded slot or a malformed
       descriptor had no defined result: the core hangs or a garbage
       descriptor is walked.
     - high
     - Slot states in flops reset to invalid; a copy that cannot run sends one
       barrier update with ``bar_error`` and no bytes; an error sector is
       written as zeros, counted and flagged; sticky STATUS bits.
     - bench error run: error return, failed fill, unloaded slot, malformed
       descriptor
   * - DR-8
     - Without a clock latency plan the upper partitions' port registers
       launch well after the spine's mean arrival and miss the 380 and 425 ps
       budgets differently per pair.
     - high
     - Clock plan: a balanced trunk to the same point of every partition's
       spine-side edge, partition pins treated as sinks with the partition's
       insertion delay, port registers within 47 ps of the mean.
     - flat timing with extracted parasitics per port and instance; port
       register skew in each level's sign-off
   * - DR-9
     - A 30 um spine strip reads as a 30 um channel against the 12 um limit,
       and a 12 um strip has about 770 vertical tracks for about 1,250 spine
       signals.
     - medium
     - Every gap between partitions is at most 12 um; spine logic lives in a
       bottom band, a top band and the channels; wide buses run on M7 over the
       partitions.
     - the project's floorplan check in CI (channel widths, aspect ratios)
   * - R2-1
     - A multicast copy to cores 0 to 3 names a failed slot. Only core 0 gets
       the ``bar_error`` update; cores 1 to 3 never hear of the copy and wait
       forever.
     - high
     - The issuer sends one ERROR entry to the spine, which allocates a
       multicast tag and writes the entry into every destination; each
       destination sends its own ``bar_error`` update.
     - bench error run: multicast copy of a failed slot
   * - R2-2
     - Over a partition only M7 is free to the top and it is vertical, so a
       spine bus wire on M7 cannot turn into the channel to reach the
       partition's edge pins, and the channel alone has too few tracks for the
       upper pair's buses.
     - high
     - The partition's spine-side signal pins are M6 strips reaching inward
       from its edge, under the M7 tracks, so each bus wire drops onto its pin
       from above.
     - top global routing; the floorplan check of pin layers
   * - R2-3
     - Two loads of one slot with no copy between them are outstanding
       together; out-of-order returns leave a mix of both descriptors, and the
       slot can turn valid while sectors still land.
     - high
     - A fill also waits while its slot is filling, so at most one fill per
       slot is outstanding.
     - bench error run: two loads of one slot with returns B0, B1, A0, B2, B3,
       A1, A2, A3, then a copy
   * - R2-4
     - A box whose inner start is not 16-byte aligned (BF16, coordinate 1, or a
       halo at -1) cannot be placed, because a tracking entry moves 16-byte
       halves without a byte shift.
     - medium
     - The inner start times the element size must be a multiple of 16 bytes;
       otherwise the copy cannot run and reports ``bar_error``. The reference
       document shows no unaligned use, so no rotate network is built.
     - bench error run: coordinate 1 and -1
   * - R2-5
     - The top's IR check gets no power for the four partitions and their 24
       SRAMs (80 mW for the macros alone), so the top can pass while the real
       drop exceeds the 3% total.
     - medium
     - Sign-off takes each hardened partition's power from its own run,
       SRAM estimates included, and the floorplan document states it.
     - the top's ir check, with the partition's run in place
   * - R2-6
     - An hclk reset right after a write was handed to the crossing clears the
       held address and data while the clk half, which has already seen the
       request, writes the register with changing values.
     - high
     - Only the request and acknowledge flops are reset by ``hresetn``; the held
       address, write flag and data have no reset, so the write is done whole
       with stable values.
     - bench reset run: hclk reset 1 ns after a write transfer
   * - OB-1
     - Under DR-9's reading the spine channel is a channel too, so the block
       cannot come to about 1.4 with partitions of about 1.5. With partitions
       of 1.5 and a 12 um spine channel, a block of 1.4 leaves about 5.4 um
       for both bands and the pair channel, where outline A's spine needs
       38.9 um of bands. Outline A, with partitions of 1.414, makes a block of
       1.52.
     - medium
     - Outline B reads the spine as a strip of its own between the columns,
       running the block's full height and taking cells (``SPINE_CHANNEL_UM``,
       18 to 30 um). A channel is a gap between partitions that the strip does
       not fill: the pair channel between the upper and lower partition of a
       column, and the gap between a partition and the nearest row of the
       strip. Each is at most 12 um. The strip adds to the block's width and
       not to its height, so the bands can bring the block to about 1.4 with
       partitions of 1.502.
     - the floorplan check on outline B (both aspects, the strip's width,
       every pair channel and every partition's gap to the strip), which
       fails on 13 um pair channels and on a block of 1.52
       (``tdma_cluster-check-fails``). On the placed outline-B top of
       4fe0966 every item passes, with a block of 1.399, pair channels of
       1.254 um and strip gaps of at most 1.098 um.

R2-2 holds on route D of "Cluster at the 54% outline": the strips reach
72 um into the partition, the top reads each as a 1 um segment spread across
the band, the spine's cells keep out of the spine channel, and the top
routes with signals on M2 to M7, no detailed-routing fault and sign-off's
layer check passing. R2-5 holds on route rM of "Cluster closure": with the
partitions' power from their own run and the bumps fed as 16 um pads, the
top's drop check reads 0.95% on VDD and 1.53% on VSS against 2.0% (route D
read 2.66% and 3.26% fed at one point a bump, route B of "Cluster, route on
M7" 2.47% and 2.43%). The 0.81% and 1.19% quoted for route A came from a run
of the check without the partitions' power.
