DOTTEREL-TDMA interface
=======================

This document gives everything that is seen at the ports and registers of
``tdma_cluster`` and of its copy partition ``tdma_copy``, in enough detail to
verify the design from it. Bit 0 is the least significant bit of a field, and a
byte string is stored with byte 0 in bits 7 to 0. All ports of the ``clk``
domain are sampled and driven on the rising edge of ``clk``, and all AHB-Lite
ports on the rising edge of ``hclk``.

Top-level ports
---------------

``k`` is the core index, 0 to 3. Each core has its own copy partition, and core
``k``'s ports go to partition ``k``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, deasserted in step with ``hclk``
   * - ``corek_cmd_valid``
     - in
     - 1
     - clk
     - copy command valid
   * - ``corek_cmd_data``
     - in
     - 208
     - clk
     - copy command (see `Copy command`_)
   * - ``corek_cmd_ready``
     - out
     - 1
     - clk
     - command accepted in a cycle where valid and ready are both high
   * - ``corek_spad_wr_be``
     - out
     - 32
     - clk
     - byte enables, 4 per bank (bank ``b`` in bits ``4b+3`` to ``4b``)
   * - ``corek_spad_wr_addr``
     - out
     - 96
     - clk
     - word address, 12 per bank (bank ``b`` in bits ``12b+11`` to ``12b``)
   * - ``corek_spad_wr_data``
     - out
     - 256
     - clk
     - write data, 32 per bank (bank ``b`` in bits ``32b+31`` to ``32b``)
   * - ``corek_spad_grant``
     - in
     - 8
     - clk
     - bank grant, one bit per bank
   * - ``corek_bar_valid``
     - out
     - 1
     - clk
     - barrier update valid (no back-pressure)
   * - ``corek_bar_id``
     - out
     - 4
     - clk
     - barrier index
   * - ``corek_bar_bytes``
     - out
     - 16
     - clk
     - bytes added to the barrier
   * - ``corek_bar_error``
     - out
     - 1
     - clk
     - at least one counted byte or copy of this update failed
   * - ``net_req_valid``
     - out
     - 1
     - clk
     - network request sent this cycle
   * - ``net_req_data``
     - out
     - 80
     - clk
     - network request (see `Network request`_)
   * - ``net_req_credit``
     - in
     - 1
     - clk
     - one request credit returned
   * - ``net_ret0_valid``, ``net_ret1_valid``
     - in
     - 1
     - clk
     - returned sector on channel 0 or 1
   * - ``net_ret0_data``, ``net_ret1_data``
     - in
     - 276
     - clk
     - returned sector with its header (see `Network return`_)
   * - ``net_ret0_credit``, ``net_ret1_credit``
     - out
     - 1
     - clk
     - one return credit given back on that channel
   * - ``ahb_hsel`` and the other AHB-Lite ports
     - in/out
     - AMBA
     - hclk
     - 32-bit AHB-Lite slave (see `Configuration registers`_)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; gates the scan outputs and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in func
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - scan chain outputs, 0 while ``test_mode`` is 0

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hmastlock``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` (inputs), and
``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and ``ahb_hresp`` (outputs).

Scan chains 0 to 15 belong to the partitions (chains ``4k`` to ``4k+3`` to
partition ``k``), chains 16 to 18 to the spine's clk registers and chain 19 to
the spine's hclk registers.

Copy command
------------

A command is taken when ``cmd_valid`` and ``cmd_ready`` are both high. The
partition holds up to two commands in its queue, and ``cmd_ready`` is low while
the queue is full or the clk domain is in reset. Commands of one core are
carried out in the order given.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``op``
     - 0 COPY, 1 LOAD_DESC; 2 and 3 are reserved and treated as a COPY that cannot run
   * - 5:2
     - ``slot``
     - descriptor slot, 0 to 15
   * - 9:6
     - ``bar_id``
     - barrier that counts the copy's bytes (COPY)
   * - 13:10
     - ``dest``
     - 0 for a unicast copy into this core's scratchpad; otherwise a multicast copy into every core ``k`` with bit ``k`` set (this core included only if its bit is set)
   * - 26:14
     - ``spad_chunk``
     - scratchpad start address in 16-byte units (byte address = value x 16)
   * - 31:27
     - reserved
     - ignored
   * - 63:32
     - ``coord0``
     - start coordinate of dimension 0, signed, in elements (COPY); for LOAD_DESC, bits 79:32 hold the descriptor's global byte address, whose bits 6:0 are ignored
   * - 95:64
     - ``coord1``
     - start coordinate of dimension 1, signed
   * - 127:96
     - ``coord2``
     - start coordinate of dimension 2, signed
   * - 159:128
     - ``coord3``
     - start coordinate of dimension 3, signed
   * - 191:160
     - ``coord4``
     - start coordinate of dimension 4, signed
   * - 199:192
     - ``offset_w``
     - im2col filter offset in dimension 1, signed
   * - 207:200
     - ``offset_h``
     - im2col filter offset in dimension 2, signed

LOAD_DESC fetches one 128-byte line from global memory into the slot. It sends
no barrier update. Its slot is in the ``filling`` state until all four sectors
have landed, and then ``valid`` or ``failed``.

Multicast sectors go into a partition's tracking table ahead of the
partition's own entries. The table has one write port, and a multicast copy
must stream one sector per cycle into every destination. ZERO and ERROR
multicast sectors are allocated and written like the others, but are not
requested from the network. While the spine allocates a multicast sector for a
core in every cycle, that core's unicast copies (those that cannot run
included) and its descriptor loads wait, for as long as the multicast copies
of all cores keep this up. They go on in the first cycle without such a
sector, and the core's next unicast request leaves within 16 cycles of that
cycle, as long as request credits are available. The order between the two
streams is otherwise free.

Descriptor
----------

A descriptor is 128 bytes, stored as four 256-bit rows (row ``r`` is the
line's sector ``r``, bytes ``32r`` to ``32r+31``). Bit positions below are within
the row.

.. list-table::
   :header-rows: 1

   * - row
     - bits
     - field
     - meaning
   * - 0
     - 47:0
     - ``base``
     - global byte address of element 0
   * - 0
     - 50:48
     - ``rank``
     - number of dimensions, 1 to 5
   * - 0
     - 52:51
     - ``esize``
     - element size, 1 << value bytes (1, 2, 4 or 8)
   * - 0
     - 53
     - ``layout``
     - 0 row-major, 1 tile-major
   * - 0
     - 54
     - ``mode``
     - 0 tile box, 1 im2col
   * - 0
     - 56:55
     - ``swizzle``
     - 0 none, 1 32-byte, 2 64-byte, 3 128-byte
   * - 0
     - 60:57
     - ``tile_w``
     - tile-major memory tile width, 1 << value bytes (4 to 12)
   * - 0
     - 63:61
     - reserved
     -
   * - 0
     - 95:64 + 32d
     - ``dim[d]``
     - size of dimension ``d`` in elements, unsigned, d = 0 to 4
   * - 1
     - 47:0 + 64(d-1)
     - ``stride[d]``
     - byte distance between consecutive indices of dimension ``d``, d = 1 to 4 (unsigned)
   * - 2
     - 8:0 + 16d
     - ``box[d]``
     - box size of dimension ``d`` in elements, 1 to 256, d = 0 to 4
   * - 2
     - 135:128
     - ``lower_w``
     - im2col lower corner in dimension 1, signed
   * - 2
     - 143:136
     - ``lower_h``
     - im2col lower corner in dimension 2, signed
   * - 2
     - 151:144
     - ``upper_w``
     - im2col upper corner in dimension 1, signed
   * - 2
     - 159:152
     - ``upper_h``
     - im2col upper corner in dimension 2, signed
   * - 3
     - 255:0
     - reserved
     - ignored

Dimension 0 is contiguous in memory (its stride is the element size). Fields of
dimensions at or above ``rank`` are ignored, and those dimensions count as size
1 with a box of 1 and coordinate 0.

A fill is checked as its rows land. The slot becomes ``failed`` if any sector
returns with its error flag, or if any of these rules is broken:

- ``rank`` is 1 to 5; in im2col mode it is 3 or 4.
- ``base`` and every ``stride[d]`` of a dimension below ``rank`` are multiples of 16.
- ``box[d]`` is 1 to 256 for every dimension below ``rank``, and
  ``box[0] << esize`` (the row length) is a multiple of 16 and at most 256.
- Tile-major: ``mode`` is 0, ``rank`` is at least 2, ``tile_w`` is 4 to 12,
  ``base`` and ``stride[1]`` are multiples of 4096.

Copy semantics
--------------

A copy moves a box of rows into the scratchpad. A row is ``box[0]`` elements of
dimension 0, ``R = box[0] << esize`` bytes. Rows are written one after another at
logical offset ``L = row_index x R + byte``, so the box is dense in the
scratchpad before the swizzle.

Tile box mode walks the rows with dimension 1 fastest, then 2, 3 and 4, over
``coord[d]`` to ``coord[d] + box[d] - 1``. Row ``(c1, c2, c3, c4)`` starts at element
``coord0``.

Im2col mode walks ``box[1]`` pixels, each a row of ``box[0]`` channels (dimension
0) starting at channel ``coord0``. The pixel position ``(w, h, n)`` starts at
``(coord1, coord2, coord3)`` and advances with ``w`` fastest. When a step makes
``w`` equal to ``dim[1] + upper_w``, ``w`` returns to ``lower_w`` and ``h``
advances. Likewise, when a step makes ``h`` equal to ``dim[2] + upper_h``, ``h``
returns to ``lower_h`` and ``n`` advances. A start at or past either value
therefore does not wrap. The row is read at position
``(w + offset_w, h + offset_h, n)``. With rank 3, ``n`` is not part of the
address and ``dim[3]`` counts as 1, so every pixel after ``n`` has advanced is
out of bounds and written as zeros.

Coordinates, with the im2col offsets, are summed as integers, without wrapping
at 32 bits. A byte at element coordinates ``(e0, e1, e2, e3, e4)`` is in bounds
when ``0 <= e_d < dim[d]`` for every dimension. An out-of-bounds byte is
written to the scratchpad as zero. It is fetched only where it shares a 32-byte
global sector with an in-bounds byte of the copy.

Global address of an in-bounds byte:

- Row-major: ``base + (e0 << esize) + sum over d >= 1 of e_d x stride[d]``.
- Tile-major: with ``x = (e0 << esize)`` (byte column), ``y = e1``,
  ``W = 1 << tile_w`` and ``H = 4096 / W``:
  ``base + (y / H) x stride[1] + (x / W) x 4096 + (y % H) x W + (x % W)
  + sum over d >= 2 of e_d x stride[d]``. Each 4096-byte block then holds a
  rectangle of H rows and W bytes, as in "TileLens: Efficiently Using
  Large-Granularity Memory Systems with Transparent Two-Dimensional Memory
  Layout", section "Tile-Major Layout".

Global addresses are taken modulo 2^48.

Scratchpad address of logical offset ``L``: ``A = (spad_chunk x 16 + L) mod
131072``, then the swizzle gives ``P = A xor (((A >> 7) and m) << 4)`` with
``m`` = 0, 1, 3 or 7 for none, 32-, 64- and 128-byte. Byte ``P`` is in bank
``P[4:2]``, at word address ``P[16:5]``, byte lane ``P[1:0]``.

A copy cannot run, and makes no request and no write, when its slot is not
``valid``, ``op`` is reserved, ``coord0 << esize`` is not a multiple of 16, or
the box holds more than 131072 bytes. It then sends exactly one barrier update
with ``bar_error`` set and ``bar_bytes`` 0 to every destination core (its own
core for a unicast copy), and sets the partition's ``cannot_run`` status bit.
That update is never merged with bytes of other copies. A core must not rely on
the order between it and updates of other copies.

A copy adds exactly the number of bytes of the box (in-bounds and zero-filled
alike) to barrier ``bar_id`` of every destination core (its own core for a
unicast copy), split over any number of updates. ``bar_error`` is set on an
update that counts a sector that returned with its error flag; such a sector is
written as zeros. An update is sent only after every write that it counts was
granted.

Scratchpad write and grant
--------------------------

Each of the eight banks has its own byte enables, word address and data, and
its own grant bit. A bank's word is written in a cycle where any of its byte
enables is set and its grant is high in that same cycle. While the grant is
low, the partition holds the word, its address and enables unchanged until the
grant comes. The partition drives all four byte enables of every word it
presents; zero-filled bytes are written as 0. The grant is sampled only in
cycles where the bank presents a word. Two words of one copy never go to the
same bank address in one cycle. Writes of different copies to the same
scratchpad byte land in a free order, even for two unicast copies of one
core, because sectors return from the network in any order. A core that
needs one copy's bytes to land before another's waits for the first copy's
barrier before it issues the second.

Barrier update
--------------

``bar_valid`` is high for one cycle per update, with ``bar_id``, ``bar_bytes`` and
``bar_error``. There is no back-pressure. At most one update leaves a
partition per cycle; bytes of one barrier from several sectors may be added up
into one update.

Updates of copies that cannot run go first. While a partition sends one in
every cycle, its other updates wait, so a steady stream of such copies, from
the core itself or multicast by other cores, holds back the counts of every
other copy for as long as it lasts. Apart from those cycles, counts leave
promptly: a written byte is reported in an update that leaves at most 22
cycles after the grant of the last word of its 32-byte global sector, not
counting cycles in which the partition sends an update of a copy that cannot
run. For example, a sector whose last word is granted in cycle 100, followed by
an update of a refused copy in each of cycles 101 to 150, is reported by cycle
172 at the latest.

Network request
---------------

One request is sent in each cycle where ``net_req_valid`` is high; the cluster
does so only while it holds a request credit. The cluster has 8 credits after
reset and gets one back for each cycle in which ``net_req_credit`` is high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 40:0
     - ``line``
     - 128-byte line address (global byte address bits 47:7)
   * - 44:41
     - ``sectors``
     - sector mask; bit ``s`` asks for bytes ``32s`` to ``32s+31`` of the line
   * - 48:45
     - ``dest``
     - destination partitions, bit ``k`` for partition ``k``
   * - 55:49 + 7s
     - ``tag[s]``
     - tag of sector ``s``, s = 0 to 3 (meaningful where the sector's bit is set)
   * - 79:77
     - reserved
     - 0

The network answers every requested sector exactly once, on either return
channel, in any order, with the request's ``dest`` and that sector's tag.

Network return
--------------

A return channel sends a sector in a cycle where ``net_retN_valid`` is high, and
only while it holds a credit for that channel. The network has 6 credits for
each channel after reset (``RET_DEPTH``), and gets one back in each cycle where
``net_retN_credit`` is high. The cluster's return rate of two sectors per cycle
holds only when the network sends on a returned credit at most three cycles
after the cycle of its credit pulse (a pulse in cycle t and a sector by cycle
t + 3).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 255:0
     - ``data``
     - the sector, byte 0 in bits 7:0
   * - 259:256
     - ``dest``
     - destination partitions, copied from the request
   * - 266:260
     - ``tag``
     - tag, copied from the request
   * - 267
     - ``error``
     - the read failed; ``data`` is not used
   * - 275:268
     - reserved
     - ignored

The network's port for the cluster shares ``rst_n``. At a clk reset both sides
set their credit counters to the values above, and the network discards every
response to a request that was sent before the reset and returns no credit
for it afterwards.

Configuration registers
-----------------------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``; higher bits are not decoded. Any
transfer size reads or writes the whole word. A transfer is taken when
``ahb_htrans[1]`` is high (NONSEQ or SEQ), so ``ahb_htrans[0]`` is not read, and
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` do not change an access and are
not read either: each beat of a burst is a single register access. An access to an offset not listed
gets an ERROR response. A write to a read-only register is ignored and gets an
OKAY response. Registers live in the clk domain, so every access
waits with ``ahb_hreadyout`` low until the crossing has completed.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x54444D41
     - identifies the block
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0
     - sticky error bits; bit ``4k`` cannot_run, ``4k+1`` error_return, ``4k+2`` fill_failed of partition ``k``; other bits read 0
   * - 0x008
     - ``SECTORS``
     - RO
     - 0
     - sectors accepted from the two return channels, wrapping at 2^32
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - free for software

``STATUS`` and ``SECTORS`` are reset by ``rst_n``; ``SCRATCH`` is reset by ``rst_n``
too. A write of 1 to a ``STATUS`` bit clears it, and an event sets it, each at
a rising edge of ``clk``. When a clear and an event on the same bit fall on the
same edge, the bit stays set, so no event is lost to a clear.

The clk half of the register crossing carries out a write at the third ``clk``
edge after the ``hclk`` edge that takes the write data (the end of the first
data-phase cycle), when no earlier transfer is still in the crossing. The
request passes a two-flop synchronizer, which in silicon can take one ``clk``
cycle more. A ``SECTORS`` read returns the count as it stood at one ``clk``
edge between the transfer's address phase and its end, and that count holds
every sector taken from a return channel at least two ``clk`` edges before that
edge. A copy that cannot run because its slot is not ``valid`` or its ``op`` is
reserved sets ``cannot_run`` at the fourth ``clk`` edge after the edge that
took the command, when the partition holds no earlier command. Other events
have no fixed distance from a port.

The status events of partition ``k`` are these. ``cannot_run`` is set by the
partition that took the copy, once per copy that cannot run, multicast or
not. ``error_return`` is set by each partition that writes a sector of a copy
as zeros because it returned with its error flag, so a multicast sets it in
every destination. ``fill_failed`` is set when a slot of the partition becomes
``failed``; a descriptor sector that returns with its error flag sets only
``fill_failed``.

An OKAY response has ``ahb_hreadyout`` high and ``ahb_hresp`` low in its last
cycle. An ERROR response takes two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high.

Resets
------

``rst_n`` is synchronized in the spine, and every clk register is reset
synchronously. ``rst_n`` must stay low for at least 8 clk cycles. A fall of
``rst_n`` takes effect at the fifth rising ``clk`` edge after it. From that edge
until the domain is out of reset, every ``cmd_ready``, ``spad_wr_be``,
``bar_valid``, ``net_req_valid`` and ``net_retN_credit`` output is 0, and returns
and credits are ignored. A command taken before that edge is dropped with the
others. The clk domain leaves reset within 6 clk cycles after ``rst_n`` rises;
``cmd_ready`` then rises, and from then on commands are accepted.

``hresetn`` must stay low for at least 2 hclk cycles. The AHB-Lite slave uses it
as a synchronous reset, and takes a transfer in the first hclk cycle after it
rises.

A reset of the clk domain alone ends every copy and drops all state of the
partitions and the spine (descriptor slots become ``invalid``). The AHB-Lite
side keeps working: while the clk domain is in reset, every transfer ends with
an ERROR response, and a transfer already waiting on the crossing ends with
either its correct result or ERROR.

A reset of the hclk domain alone leaves copies running. A transfer that is in
its data phase at the reset is abandoned by the master; a write that had
already been handed to the crossing is either done whole or not at all.

The clk domain does not use ``hclk``, which may be stopped. Copies then go on,
and AHB-Lite transfers wait for ``hclk``.

Scan
----

In shift mode (``test_mode`` 1, ``scan_en`` 1) every register is on one of the
chains. Chains never mix clk and hclk registers. A partition's four chains
start and end at its spine-side edge. ``scan_out`` reads 0 whenever
``test_mode`` is 0.

With ``test_mode`` 1 and ``scan_en`` 0 (capture) the design works as in the
functional mode, except that the clk-domain resets come straight from the
``rst_n`` pin, past their synchronizers, and ``scan_out`` shows the chains'
last flops.

Copy partition ports
--------------------

The partition ``tdma_copy`` has the core-side ports of one core without the
``corek_`` prefix (``cmd_valid``, ``cmd_data``, ``cmd_ready``, ``spad_wr_be``,
``spad_wr_addr``, ``spad_wr_data``, ``spad_grant``, ``bar_valid``, ``bar_id``,
``bar_bytes``, ``bar_error``), with the meanings above, and these spine-side
ports. Every partition port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous active-low reset, registered by the spine
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's scan chains
   * - ``spine_sec_valid``
     - out
     - 1
     - a sector for the spine
   * - ``spine_sec_ready``
     - in
     - 1
     - the spine takes the sector in this cycle
   * - ``spine_sec_addr``
     - out
     - 43
     - global sector address (byte address bits 47:5)
   * - ``spine_sec_tag``
     - out
     - 6
     - local tag 0 to 63 (unicast)
   * - ``spine_sec_mcast``
     - out
     - 1
     - multicast sector; the spine allocates its tag
   * - ``spine_sec_dest``
     - out
     - 4
     - multicast destinations
   * - ``spine_sec_last``
     - out
     - 1
     - the last sector of its line group; the spine sends the line request
   * - ``spine_sec_entry``
     - out
     - 64
     - tracking entry of a multicast sector
   * - ``spine_trk_valid``
     - in
     - 1
     - write a multicast tracking entry
   * - ``spine_trk_tag``
     - in
     - 6
     - multicast tag index (tag 64 + index)
   * - ``spine_trk_entry``
     - in
     - 64
     - the tracking entry
   * - ``spine_ret_valid``
     - in
     - 1
     - a returned sector for this partition
   * - ``spine_ret_tag``
     - in
     - 7
     - its tag
   * - ``spine_ret_error``
     - in
     - 1
     - its error flag
   * - ``spine_ret_data``
     - in
     - 256
     - the sector
   * - ``spine_free_valid``
     - out
     - 1
     - this partition has finished with a multicast tag
   * - ``spine_free_tag``
     - out
     - 6
     - its index
   * - ``spine_err``
     - out
     - 3
     - one-cycle events: bit 0 cannot_run, bit 1 error_return, bit 2 fill_failed

The partition always accepts ``spine_trk_*`` and ``spine_ret_*`` in the cycle
they are valid. A tag's tracking entry and its returned sector may reach the
partition in either order, with no minimum distance between them, at any time
after the tag's previous use was freed. A unicast sector's tag is one of the
partition's own (0 to 63); the spine sends its request with ``dest`` set to
this partition only. A multicast sector carries its tracking entry, and the
spine writes that entry into every destination partition at a tag of the
multicast pool (64 to 127) before the request leaves. Sectors of one line group
are consecutive on ``spine_sec_*``, lie in one 128-byte line, are at most four,
are all unicast or all multicast with one ``dest``, and end with
``spine_sec_last``.

An entry on ``spine_trk_*`` takes the tracking table's write port in the next
cycle, and the partition writes an entry of its own only in a cycle that
follows one with ``spine_trk_valid`` low.

Tracking entry
--------------

A tracking entry is 64 bits and describes one 32-byte global sector: where its
two 16-byte halves go (half 0 is bytes 0 to 15 of the sector) and how many of
their bytes are real.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - ``chunk0``
     - scratchpad address of half 0 before the swizzle, in 16-byte units
   * - 17:13
     - ``count0``
     - bytes 0 to ``count0 - 1`` of half 0 are data; the rest are written as 0 (0 to 16)
   * - 18
     - ``en0``
     - half 0 is written
   * - 31:19
     - ``chunk1``
     - as ``chunk0``, for half 1
   * - 36:32
     - ``count1``
     - as ``count0``, for half 1
   * - 37
     - ``en1``
     - half 1 is written
   * - 41:38
     - ``bar_id``
     - barrier
   * - 43:42
     - ``swizzle``
     - swizzle mode
   * - 45:44
     - ``kind``
     - 0 DATA, 1 ZERO (no data is fetched), 2 ERROR (a copy that cannot run), 3 DESC (a descriptor row)
   * - 49:46
     - ``slot``
     - descriptor slot (DESC)
   * - 51:50
     - ``row``
     - descriptor row (DESC)
   * - 63:52
     - reserved
     - 0

A ZERO or ERROR entry needs no returned sector, so writing it also marks its
tag's data as present. An ERROR entry writes nothing and makes one barrier
update with ``bar_error`` set and no bytes.
