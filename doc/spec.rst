DOTTEREL-TDMA specification
===========================

DOTTEREL-TDMA is the tensor-tile copy engine cluster of one GPU core group. It
serves four shader cores, each through its own copy partition ``tdma_copy``,
and a spine between them talks to the on-chip network and to the configuration
fabric. A copy command names a cached tensor descriptor and a box or im2col
window. The partition walks the box, asks the network for the 32-byte sectors
it needs, writes the returned sectors into its core's scratchpad with the
requested swizzle, and adds the written bytes to the core's barrier. A
multicast copy fetches each sector once and writes it into up to four
scratchpads.

The ports, formats and registers are in the interface document (DOTTEREL-TDMA
interface). This document describes how the design meets them.

Copy partition
--------------

The partition is a pipeline from the command queue to the scratchpad write
registers. Every tag (0 to 127) indexes both the tracking table and the
staging buffer. Tags 0 to 63 belong to the partition and tags 64 to 127 to the
cluster's multicast pool.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memory
   * - command intake
     - ``tdma_copy_intake``
     -
   * - descriptor cache
     - ``tdma_copy_desc_cache``
     - one fakeram7_64x256
   * - address walker
     - ``tdma_copy_walker``
     -
   * - request issue
     - ``tdma_copy_issue``
     -
   * - tracking table
     - ``tdma_copy_track``
     - one fakeregfile_128x64
   * - return staging
     - ``tdma_copy_staging``
     - four fakeregfile_128x64
   * - bank scheduler and swizzle
     - ``tdma_copy_sched``
     -
   * - barrier update
     - ``tdma_copy_barrier``
     -

Command intake and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commands enter a two-entry queue. ``cmd_ready`` is a register: it is high when
the queue will have a free entry in the next cycle. The head command is
dispatched to the walker in order, when the walker can take it and:

- for COPY, its slot is not ``filling``;
- for LOAD_DESC, its slot is not ``filling`` and the walker has no earlier
  command still reading the descriptor cache.

Slot states are kept in flops and reset to ``invalid``. Dispatching a
LOAD_DESC sets its slot to ``filling`` at once, so at most one fill per slot is
ever outstanding, and a later copy of that slot waits for the fill to end.
A copy reads its descriptor (four rows) from the cache when it is dispatched,
before any later command is dispatched, so a fill never overwrites a
descriptor that an earlier copy still needs. A copy whose slot is ``invalid``
or ``failed`` is dispatched as a copy that cannot run.

Descriptor cache
~~~~~~~~~~~~~~~~

The single-port 64x256 SRAM holds slot ``s`` row ``r`` at address ``4s + r``.
Fill rows come from the scheduler's pick stage (``kind`` DESC) and are written
in the cycle they arrive; a walker read that meets a fill write waits one
cycle. Each row is checked as it lands against the rules of the interface
document, and a slot becomes ``valid`` when its four rows have landed with no
error and no broken rule, and ``failed`` otherwise; the state changes one cycle
after the fourth row lands. A fill row for a slot that is not filling is
dropped.

Address walker
~~~~~~~~~~~~~~

The walker turns one command into a stream of sectors, at most one per cycle.
Its setup computes the start addresses with a multi-cycle shift-and-add
multiply-accumulate (no single-cycle wide multiplier), and this overlaps the
walk of the previous command. The walk keeps one address register per
dimension and only adds strides while it walks.

Each cycle the walker emits the chunks of the current row that fall into the
next 32-byte global sector (one or two 16-byte chunks). A merge stage holds a
lone chunk that ends a row for one cycle, and joins it with the first chunk of
the next row when both halves lie in the same global sector (16-byte rows,
DR-2). Each sector then carries a tracking entry with the scratchpad address,
valid byte count and enable of each half. A sector whose enabled halves have
no valid byte is of kind ZERO and fetches nothing. A LOAD_DESC walks one line
of four sectors of kind DESC. A copy that cannot run emits one ERROR entry.

Two chunks pair into one sector when the first starts on a 32-byte boundary of
global memory and the second lies 16 bytes above it, so sectors are formed by
global address (in tile-major this also pairs across a block edge when the next
block is contiguous). Out-of-bounds chunks are paired by the address the formula
gives them, so a sector with one out-of-bounds half and one in-bounds half is of
kind DATA. The merge stage holds a lone chunk until the next sector of the same
command arrives, which keeps merges independent of stalls.

The setup takes about 15 cycles plus one per significant bit of the largest
coordinate or box product it multiplies, up to about 200 cycles for 32-bit
coordinates, and runs while the previous command walks. Short commands are
therefore limited by the setup, not by the walk.

Request issue
~~~~~~~~~~~~~

Unicast sectors take a tag from the 64-bit free list (lowest free tag first)
and write their entry into the tracking table. DATA and DESC sectors go to the
spine on ``spine_sec_*``; ZERO and ERROR sectors stay local. Multicast sectors
of every kind go to the spine with their entry, which allocates the tag and
mirrors the entry. ``spine_sec_last`` closes a line group when the next sector
to the spine is in another line, is of the other cast, repeats a sector already
in the group (a line request holds one tag per sector, and a box with a stride
of 0 fetches one sector twice), when the next sector stays local, when the
group has four sectors, or when the command has ended. A LOAD_DESC is always
unicast and ignores ``dest``; it waits until the setup is idle, so no earlier
command still reads the descriptor cache.

Tracking table and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracking table has one write port, shared between the partition's own
entries and the spine's multicast entries. The spine's write wins, and a local
write then waits one cycle. Writing an entry sets the tag's tracking-valid
bit, and for ZERO and ERROR entries also its data-valid bit.

A returned sector is registered at the partition's input, written into the
four staging macros at its tag in the next cycle, and sets the tag's data-valid
bit and its error bit. A tag is ready when both valid bits are set.

Bank scheduler and swizzle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline of a returned sector, counted in clock edges from the spine's input
register:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - spine return buffer (input register at the bottom band)
   * - 1
     - routing and replication into the spine output register of the partition
   * - 2
     - partition input register
   * - 3
     - staging write; data-valid set
   * - 4
     - pick of a ready tag (round robin from the last pick); staging and tracking read
   * - 5
     - swizzle into a window slot
   * - 6
     - bank pick into the scratchpad write register

The pick at edge 4 clears both valid bits of the picked tag. It picks only
while a window slot will be free at edge 5; the window has ``SCHED_WINDOW``
slots. DESC sectors go to the descriptor cache instead of the window, and
ERROR entries to the barrier unit; both free their tag at once.

A window slot holds two 16-byte halves, each with its own bank group (banks 0
to 3 or 4 to 7, from bit 4 of its swizzled address), word address, data and
four per-bank pending bits. Bytes at or above a half's count, and every byte of
a sector that returned with its error flag, are zero. Each bank has an output
register. A bank whose register is empty or whose presented word is granted
loads the oldest pending word of its bank from the window. The late grant only
selects between that precomputed next word and holding the current one, marks
the presented word done, and ends in registers within four gate levels.

A slot is done when every word of its enabled halves has been granted. One done
slot retires per cycle, oldest first: its tag is freed (local tags back to the
free list, multicast tags to the spine on ``spine_free_*``) and its bytes, 16
for each enabled half, go to the barrier unit.

Barrier update
~~~~~~~~~~~~~~

The barrier unit keeps a byte count and an error flag for each of the 16
barriers. A retired slot adds its bytes (and its error flag) to its barrier.
Each cycle one barrier with a non-zero count or a set flag is sent, round robin,
and cleared. An ERROR entry is sent as an update of its own with ``bar_error``
set and no bytes, ahead of accumulated counts.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - sector intake and line grouping
     - ``tdma_spine_intake``, ``tdma_spine_group``
     - takes ``spine_sec_*`` from each partition; groups unicast and multicast sectors into line requests
   * - multicast pool
     - ``tdma_spine_mcast``
     - allocates tags 64 to 127, writes the entries into every destination, frees a tag when all destinations have freed it
   * - request arbiter
     - ``tdma_spine_arb``
     - round robin over the four partitions, one request per cycle while a credit is held
   * - return router
     - ``tdma_spine_router``
     - two return buffers of ``RET_DEPTH`` entries, oldest entry first for each partition, replication
   * - AHB-Lite slave and registers
     - ``tdma_spine_ahb``, ``tdma_spine_regs``
     - hclk slave, four-phase crossing with held data, clk-domain registers
   * - reset and test
     - ``tdma_spine_reset``
     - reset synchronizers, the registered partition reset, test-mode bypass

Line grouping
~~~~~~~~~~~~~

Each partition's sectors first enter a two-entry intake buffer in the spine,
and ``spine_sec_ready`` is a flop that is high while the buffer will have room
in the next cycle. No combinational path therefore runs from a partition's
flops through the spine's arbitration and back, which for the upper pair would
cross about 350 um of wire in one cycle. Two entries keep one sector per cycle
flowing.

The spine keeps one open line group per partition. A unicast sector at the head
of the intake buffer joins it with its own tag; a multicast sector first gets a
tag from the pool. The group closes on ``spine_sec_last`` and waits for the
arbiter in a request register of its partition. The head waits while that
register is full and the sector would close a group, and a multicast head also
waits while the pool has no free tag or another partition's multicast sector
wins the cycle.

Multicast pool
~~~~~~~~~~~~~~

Each multicast tag has a four-bit pending mask. Allocating a tag sets the mask
to the sector's ``dest`` and writes the entry to every destination on
``spine_trk_*`` in the next cycle; one multicast sector is taken per cycle for
the whole cluster. A ZERO or ERROR multicast sector is not requested from the
network. Each ``spine_free_*`` from partition ``k`` clears bit ``k``; the tag is
free again when its mask is zero.

Return router
~~~~~~~~~~~~~

Each return channel has a buffer of ``RET_DEPTH`` = 6 entries (see "Return
buffers and credits"). An entry keeps its sector, a pending mask (its ``dest``)
and its arrival order. Each cycle, for every partition, the oldest entry of
either buffer whose mask has that partition's bit is copied into the
partition's output register, and the bit is cleared. An entry with an empty
mask is freed and its credit returned. A sector therefore waits only for older
sectors of the same partition, and the router moves two sectors per cycle
whenever they go to two or more partitions (DR-1).

AHB-Lite slave
~~~~~~~~~~~~~~

The hclk half takes a transfer in its address phase, holds the address, the
write flag and (one cycle later) the write data, and raises a request. The clk
half synchronizes the request, carries out the access (or flags an error while
the clk domain is in reset or the offset is not decoded), holds the read data
and the error flag, and raises an acknowledge. The hclk half synchronizes the
acknowledge, ends the data phase with OKAY or a two-cycle ERROR, and lowers the
request; the clk half then lowers the acknowledge. The request and acknowledge
flops are reset by ``hresetn`` (the clk half by its synchronized copy), never by
``rst_n``. The held address, write flag and data have no reset, so a write that
the clk half has started completes with stable values after an hclk reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk
     - clk
     - 943 ps (1.06 GHz) at SS 0.63 V 100 C
     - spine, partitions, network and core interfaces
   * - hclk
     - hclk
     - 2.5 ns (400 MHz), asynchronous to clk
     - AHB-Lite slave only

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - func
     - test_mode = 0, scan_en = 0
     - clk 943 ps, hclk 2.5 ns
   * - shift
     - test_mode = 1, scan_en = 1
     - clk and hclk both 10 ns (100 MHz)

Sizes and margins
-----------------

Tags
~~~~

A tag is busy from its request until its sector retires: the network latency
plus about 20 cycles of spine, staging and window. At the nominal network
latency of 32 cycles that is 52 cycles, so one sector per cycle needs 52 tags.
Each partition has 64 tags of its own, which keeps a unicast stream at full
rate up to a network latency of about 44 cycles. The 64 multicast tags sustain
one multicast sector per cycle for the cluster at the same latency, which is
what a 64x64 BF16 tile (8 KB, 256 sectors) multicast to all four cores needs to
land in 256 cycles at each core. The cycles are counted from the first to the
last scratchpad write at each core, with grants high and aligned rows (see
"Scratchpad").

Return buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sector that is valid on a return channel in cycle t enters the buffer at the
end of that cycle, and at the earliest is routed and freed in cycle t + 1. Its
credit pulse is in cycle t + 2, and the network sends on it again by cycle
t + 5 (DOTTEREL-TDMA interface, "Network return"). A credit is therefore away
for five cycles when the router drains its entry at once. ``RET_DEPTH`` = 6
leaves one entry to spare for a sector that waits behind an older sector of the
same partition, because the router passes only one sector per partition per
cycle. That spare keeps each channel close to one sector per cycle when two
cores receive sectors spread over both channels. A network that takes four
cycles needs all six credits for the round trip, so every such wait then costs
its channel a sector, and two cores fall short of two sectors per cycle. The
request channel starts with 8 credits for the same reason, with margin for a
longer round trip at the router's end.

Window
~~~~~~

A sector enters the window at edge 5, its words are presented at edge 6, and
with grants high its slot is done at edge 7 and retires at edge 8. A stream of
one sector per cycle therefore keeps about four slots busy, and the pick
counts a slot that retires in the same cycle as free, so four slots stream
without a bubble. ``SCHED_WINDOW`` is 4 to 16; the plan was 8. The first
synthesis of the partition at 8 slots gave 29,817 cells against the estimate of
24,000, at about 300 cells a slot, so the window is set to 4, the size nearest
the estimate. More slots would only help when grants are often low or when
many sectors put both halves into one bank group.

Return latency
~~~~~~~~~~~~~~

A sector takes 7 cycles for the lower pair and 8 for the upper pair, counted
from the cycle in which it is valid on ``net_retN_*`` to the first cycle in
which one of its words is presented on ``spad_wr_*``. The spine's input
register takes it at the end of its valid cycle (edge 0), and the scratchpad
write register presents it after edge 6. The upper pair has one more register
half way up the spine channel (``RET_UPPER_STAGE`` = 1), which moves that edge
to 7. Without it the return wire to partition 3 missed by 227 ps in the first
flat timing of the top. The requirement is at most 9 cycles without contention,
so at least one cycle is left. The bench's ``return_latency_cycles`` figure
reads 8.

Grant path
~~~~~~~~~~

The grant arrives 613 ps into the 943 ps cycle. After 28 ps of uncertainty,
about 25 ps of flop setup and the wire from the partition's pin, about 270 ps
remain. That is enough for the mux that holds or reloads a bank's output
register, the done flag of the presented word and the pending bits, about four
gate levels and their fanout buffers at the slow corner, but not for any
search over the window. The search for each bank's next word is therefore done
from registered state earlier in the cycle.

Scratchpad
~~~~~~~~~~

Eight banks of 4-byte words at 4096 words each give 128 KB per core. A copy
writes 32 bytes per cycle when the two halves of each sector fall into
different bank groups, which is the case for every sector of an aligned row of
32 bytes or more under each swizzle. A row is aligned when its global and
scratchpad start addresses are equal modulo 32 bytes. The two halves of each
of its sectors then lie in one 128-byte block of the scratchpad, where the
swizzle flips bit 4 of both alike. Halves in two blocks can land in one bank
group.

Protocol models
---------------

Two Murphi models in ``model/`` check the protocol between the partitions, the
spine and the network, and the return pipeline of one partition, at the
smallest sizes where requests collide. ``make model`` runs them with rumur,
whose C output is compiled with ``-O2 -mcx16`` and run on 4 threads. The target
also runs each probe below, a copy of a model with one rule broken, and fails
unless that probe ends in its expected error, so every check is seen to fail
once.

Message model
~~~~~~~~~~~~~

``model/protocol.m`` has two partitions with two local tags each, three
multicast tags, one request credit, two return channels of two entries and
lines of two sectors. A copy is one line, unicast or multicast (to both
partitions or to the other one only), with DATA or ZERO sectors, or a copy that
cannot run. Partition 0 runs two copies and partition 1 one. The network
answers each requested sector once, on either channel and in any order. A
message that its receiver does not expect is an error: a return for a tag that
is not outstanding, a tracking write to a busy tag, a free of a multicast tag
that is not held, a tag requested while it is still in the network. The model
also checks that a returned sector carries its own data and none from before a
reset, that the credits stay within their limits, that a multicast tag is held
only where its pending mask says so, and that each barrier receives exactly the
sectors of its copies once everything is idle. Every rule except the idle one
moves a sector, a credit or a copy forward, so the state graph has no cycle and
a state with no enabled rule is a deadlock.

A clk reset clears every partition and the spine, restarts the credits and
drops whatever the network still holds. Because the reset rule is enabled in
any state, it would hide a deadlock, so the deadlock check is made by a run
without reset, and the run with one reset uses three copies on partition 0 and
none on partition 1 to stay short.

The model leaves out descriptor fills, returns with the error flag, line
addresses and barrier indices (one line per copy and one barrier per
partition), the spine's intake buffer, the cycle timing of the tracking write
port, the accumulation in the barrier unit and the skew between the spine's
reset and the partitions' registered reset. The scratchpad write, retire and
barrier update of a sector are one step here and are checked cycle by cycle in
the return pipeline model.

Return pipeline model
~~~~~~~~~~~~~~~~~~~~~

``model/return_pipe.m`` fires one rule per clk cycle. The inputs of each cycle
are the grant of each bank, a returned sector with its error flag and a new
tracking entry (DATA with halves in both groups, DATA with both halves in one
group, or ZERO). The model keeps the tracking-valid, data-valid and error bits
of every tag, the partition input register, the pick register, the window with
two halves per slot, each with its bank group, pending and done bits, one
output register per bank, the retire of the oldest done slot, the free list
and the barrier counter. It runs with three tags, a window of two slots and
one bank per group (a half is one word), and checks that no word is written
twice or from a free slot, that no slot is freed before both halves were
granted, that no tag is reused while it is in the pipeline, that the barrier
never counts a word before its grant and is exact once the pipeline is idle,
that a picked sector carries its own error flag, and that from every state the
pipeline can drain (with grants high on that path). A second run has eight
tags and a window of four slots, with grants always high, one sector returned
and one entry written in every cycle and halves in different groups. It fails
on any cycle without a write on both banks once the first word has been
written (DR-3).

The pipeline model leaves out descriptor and ERROR entries, the reset, the
swizzle and word addresses, multicast frees and a local tracking write that
lands after its sector has returned.

Runs
~~~~

Figures from one ``make model`` run on 4 threads (rumur 2025.02.02):

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
     - result
   * - ``protocol``
     - message model, no reset
     - 18,590,315
     - 164 s
     - pass
   * - ``protocol_reset``
     - message model, one reset, three copies on partition 0
     - 7,658,568
     - 73 s
     - pass
   * - ``return_pipe``
     - pipeline, 3 tags, window of 2
     - 84,110
     - 10 s
     - pass
   * - ``return_pipe_stream``
     - pipeline, 8 tags, window of 4, streaming
     - 29
     - 0 s
     - pass

Each probe runs on one thread and ends in its expected error. The slowest,
``probe_unicast_order``, takes 2,542,859 states and 58 s, and the others at
most 33,490 states and 2 s.

Timing as modelled
~~~~~~~~~~~~~~~~~~

The model needed a few rules that the sections above leave open. We took these
as the design's rules:

- The late grant marks a word done at the edge that ends the cycle of the
  grant. Retire uses the registered done bits, so a slot filled at edge 5 is
  done at edge 7 and retires at edge 8.
- The pick at edge 4 counts as free every empty slot, plus the slot that
  retires at edge 4, minus one slot for a sector already in the pick register.
  A slot that the retire frees at an edge can be filled at that same edge.
- A bank takes the oldest pending word of its bank, and within one slot half 0
  before half 1.

Findings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - probe
     - finding
     - rule
   * - ``probe_unicast_order``
     - Two unicast copies of one core that write the same scratchpad bytes can
       land out of command order, because a later copy's sector can return and
       be picked first.
     - The order is free (DOTTEREL-TDMA interface, "Scratchpad write and
       grant"). The probe keeps the old rule to show the case.
   * - ``probe_small_pool``
     - With two multicast tags, two partitions that each hold one tag in an open
       multicast group wait for a second tag to close their groups, and neither
       can proceed.
     - The pool must have more tags than the partitions can hold in open groups,
       which is three per partition. With 64 tags and at most 12 in open groups
       the design meets this.
   * - ``probe_stale_return``
     - A response kept by the network across a reset reaches a tag that is free
       or reused by a new copy (DR-4).
     - The network drops every response to a request sent before the reset.
   * - ``probe_stale_credit``
     - A request credit that the network owed from before a reset, returned
       after it, gives the cluster one credit above its limit.
     - The network returns no request credit after a reset for a request sent
       before it.
   * - ``probe_error_bit``
     - A ZERO entry that reuses a tag whose previous sector returned with its
       error flag is picked with that stale flag and counted with
       ``bar_error``, because a ZERO entry sets no error bit of its own.
     - The pick clears the tag's error bit together with its two valid bits.
   * - ``probe_barrier_clear``
     - When a barrier is sent in the cycle in which a slot of that barrier
       retires, clearing the counter loses the retired bytes.
     - The counter then takes the retired bytes as its new value.
   * - ``probe_window_3``
     - With three window slots and grants always high the pick has to wait
       for a slot, and the banks see a cycle without a write within the
       first ten cycles.
     - ``SCHED_WINDOW`` is at least 4, with the pick rule above.

Two weaknesses were found by reading and are not checked by the models. An
ERROR entry goes to the barrier unit ahead of accumulated counts, so a
partition that is sent copies that cannot run in every cycle delays every
other update of its barrier unit for as long as they come. And the tracking
table's local write loses to every spine write, so a partition that receives a
multicast entry in every cycle cannot write its own entries until that stream
ends.
