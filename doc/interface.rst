virtio_rx interface
===================

virtio_rx is the receive translation engine of the network-emulation tile.
It takes packets from a 256-bit AXI4-Stream, binds each packet to the oldest buffer
that the virtqueue fetcher has posted for its queue, translates the buffer's guest
address through an IOTLB and the device's memory-region table, and writes the payload
to host memory in one 256-bit AXI4 burst.
For every buffer that a packet binds, it returns one 64-bit used record, and the used
records of a queue leave in the order in which that queue's buffers were posted.
A translation miss parks the packet and queues a request for firmware, which answers
through the 32-bit AXI4-Lite control port.

This document gives what you see at the ports and registers.
How the block is built is in the *virtio_rx design plan*, and how it is connected in
the *virtio_rx integration notes*.

Clocks and parameter
--------------------

The block has two clocks.
``clk`` runs at 640 ps and clocks every port but the control port and the interrupt.
``ctrl_clk`` runs at 1,280 ps, synchronous to ``clk`` at a 2:1 ratio with rising edges
aligned, and clocks the ``csr_*`` ports and ``irq``.
Both clocks are timed with 20 ps of setup uncertainty and 5 ps of hold uncertainty, or
10 ps of hold in revision B0.
A cycle in this document is a ``clk`` cycle unless it says otherwise.

The parameter ``NUM_CONTEXTS`` (16 to 56, default 28) sets the number of packet
contexts.
It changes only how many packets can be in flight, never an outcome described here.

Ports
-----

Every valid/ready pair follows the AXI4 handshake rules.
Once raised, a valid and its payload hold until the cycle in which ready is sampled
high.
Every output comes straight from a flop, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``ctrl_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``, ``ctrl_rst_n``
     - in
     - 1
     -
     - resets of the ``clk`` and ``ctrl_clk`` domains, active low
   * - ``rx_axis_tvalid``, ``rx_axis_tready``
     - in, out
     - 1
     - clk
     - packet stream handshake
   * - ``rx_axis_tdata``
     - in
     - 256
     - clk
     - packet bytes, byte 0 in bits 7:0
   * - ``rx_axis_tkeep``
     - in
     - 32
     - clk
     - ignored (the length comes from ``rx_axis_tuser``)
   * - ``rx_axis_tlast``
     - in
     - 1
     - clk
     - ignored (the beat count comes from ``rx_axis_tuser``)
   * - ``rx_axis_tdest``
     - in
     - 8
     - clk
     - queue, sampled on the first beat
   * - ``rx_axis_tuser``
     - in
     - 16
     - clk
     - packet length in bytes, sampled on the first beat
   * - ``buf_valid``, ``buf_ready``
     - in, out
     - 1
     - clk
     - buffer record handshake
   * - ``buf_data``
     - in
     - 128
     - clk
     - buffer record
   * - ``used_valid``, ``used_ready``
     - out, in
     - 1
     - clk
     - used record handshake
   * - ``used_data``
     - out
     - 64
     - clk
     - used record
   * - ``dma_awvalid``, ``dma_awready``
     - out, in
     - 1
     - clk
     - write address handshake
   * - ``dma_awid``
     - out
     - 6
     - clk
     - retire entry of the packet, 0 to 31 (bit 5 is always 0)
   * - ``dma_awaddr``
     - out
     - 64
     - clk
     - host address of the first byte
   * - ``dma_awlen``
     - out
     - 8
     - clk
     - beats less one
   * - ``dma_awsize``
     - out
     - 3
     - clk
     - always 3'd5 (32 bytes)
   * - ``dma_awburst``
     - out
     - 2
     - clk
     - always 2'b01 (INCR)
   * - ``dma_awcache``
     - out
     - 4
     - clk
     - always 4'b0011
   * - ``dma_awprot``
     - out
     - 3
     - clk
     - always 3'b010
   * - ``dma_wvalid``, ``dma_wready``
     - out, in
     - 1
     - clk
     - write data handshake
   * - ``dma_wdata``
     - out
     - 256
     - clk
     - packet bytes, byte 0 of the beat in bits 7:0
   * - ``dma_wstrb``
     - out
     - 32
     - clk
     - all ones, except on the last beat (packet bytes only)
   * - ``dma_wlast``
     - out
     - 1
     - clk
     - last beat of the burst
   * - ``dma_bvalid``, ``dma_bready``
     - in, out
     - 1
     - clk
     - write response handshake
   * - ``dma_bid``
     - in
     - 6
     - clk
     - retire entry of the response (bit 5 is ignored)
   * - ``dma_bresp``
     - in
     - 2
     - clk
     - write response
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - 1
     - ctrl_clk
     - control write address handshake
   * - ``csr_awaddr``
     - in
     - 16
     - ctrl_clk
     - byte address
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - 1
     - ctrl_clk
     - control write data handshake
   * - ``csr_wdata``
     - in
     - 32
     - ctrl_clk
     - write data
   * - ``csr_wstrb``
     - in
     - 4
     - ctrl_clk
     - only full-word writes are defined, and any other strobe is written as 4'hF
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - 1
     - ctrl_clk
     - control write response handshake
   * - ``csr_bresp``
     - out
     - 2
     - ctrl_clk
     - OKAY or SLVERR
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - 1
     - ctrl_clk
     - control read address handshake
   * - ``csr_araddr``
     - in
     - 16
     - ctrl_clk
     - byte address
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - 1
     - ctrl_clk
     - control read data handshake
   * - ``csr_rdata``
     - out
     - 32
     - ctrl_clk
     - read data
   * - ``csr_rresp``
     - out
     - 2
     - ctrl_clk
     - OKAY or SLVERR
   * - ``irq``
     - out
     - 1
     - ctrl_clk
     - interrupt, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     -
     - 32 scan chains, 31 on ``clk`` and one on ``ctrl_clk``, balanced within each domain (``scan_out`` is tied low in the RTL and connected when the chains are stitched)

Records
-------

The fetcher posts one buffer record for each buffer.

============  ==========================================================
bits          buffer record field (``buf_data``)
============  ==========================================================
63:0          guest address (IOVA) of the buffer
95:64         buffer length in bytes
111:96        buffer ID
119:112       queue
127:120       flags, stored and not interpreted
============  ==========================================================

The block returns one used record for each buffer that a packet binds.

============  ==========================================================
bits          used record field (``used_data``)
============  ==========================================================
31:0          written length in bytes
47:32         buffer ID
55:48         flags
63:56         queue
============  ==========================================================

The used-record flags hold ERROR in bit 0, DROP in bit 1, WRITE_ERROR in bit 2 and a
reason code in bits 7:4.
Only reason 0 writes the packet and reports its length.
Every other reason reports a written length of zero.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 20 20

   * - reason
     - meaning
     - flags
     - written length
     - counter
   * - 0
     - packet written and write response OKAY
     - 0x00
     - packet length
     - CNT_WRITTEN
   * - 1
     - misaligned buffer (guest address bits 4:0 not zero)
     - 0x11
     - 0
     - CNT_ERRORS
   * - 2
     - buffer crosses a 4 KB page (guest address bits 11:0 plus buffer length above 4,096)
     - 0x21
     - 0
     - CNT_ERRORS
   * - 3
     - packet longer than the buffer
     - 0x31
     - 0
     - CNT_ERRORS
   * - 4
     - translation hit, but no region of the device matched
     - 0x41
     - 0
     - CNT_ERRORS
   * - 5
     - dropped at the queue's park cap
     - 0x52
     - 0
     - CNT_DROP_CAP
   * - 6
     - dropped at the staging budget of parked packets
     - 0x62
     - 0
     - CNT_DROP_BUDGET
   * - 7
     - dropped by a FAULT command
     - 0x72
     - 0
     - CNT_DROP_FAULT
   * - 8
     - dropped because the request queue was full
     - 0x82
     - 0
     - CNT_DROP_REQ_FULL
   * - 9
     - write response not OKAY
     - 0x94
     - 0
     - CNT_WRITE_ERRORS

Packet flow
-----------

Accepting a packet
~~~~~~~~~~~~~~~~~~

The first beat of a packet carries its queue in ``rx_axis_tdest`` and its length in
bytes in ``rx_axis_tuser``.
The length is 64 to 4,096 bytes, and the packet has exactly ceil(length/32) beats, the
last of which carries ``rx_axis_tlast``.
Any other length or beat count is outside this specification.

A first beat is accepted only when a packet context is free and at least 16 staging
blocks of 256 bytes are free and not reserved.
The packet then reserves ceil(length/256) blocks.
A first beat also waits while four or more packets that are not written wait to return
their staging blocks, or while four or more QDROP counts wait to be added.
Inside a packet, ``rx_axis_tready`` stays high, so every later beat is accepted in the
cycle it is offered, unless the ``clk`` domain enters reset.
CNT_RX_PACKETS counts every first beat accepted.

Binding a buffer
~~~~~~~~~~~~~~~~

At its first beat, the packet binds the oldest posted buffer of its queue that no
earlier packet has bound.
The handshake of the first beat is the buffer's accept.
A record accepted on ``buf_data`` in cycle t can be bound by a first beat accepted in
cycle t + 8 or later, provided its queue had a free slot.
For a first beat accepted earlier, the order between the two is free.
If the queue is disabled (QCFG.enable is 0) or has no such buffer, the packet's beats
are taken and discarded, QDROP and CNT_NO_BUFFER count it, no buffer is used and no
used record is made.

The bound record is then checked, in this order, and the first check that fails
decides.

1. The guest address must be 32-byte aligned (reason 1).
2. The buffer must not cross a 4 KB page (reason 2).
3. The packet must not be longer than the buffer (reason 3).

A buffer that fails a check is retired with that reason and nothing is written.
These packets need no translation.

Translation
~~~~~~~~~~~

A bound packet is looked up under the key (device, IOVA page), where the device is
QCFG.device of its queue when the buffer is bound and the IOVA page is guest address
bits 63:12.

The IOTLB has 256 sets of four ways.
The set is IOVA[19:12] XOR {2'b00, device[5:0]}.
A way hits when it is valid, its device equals the key's device and its tag equals
IOVA[63:20].
When several ways hit, the lowest way wins.
The winning entry gives a 40-bit GPA page (GPA[51:12]).

The device's eight regions are then compared with the GPA page.
Region r matches when it is valid and its first page is not above the GPA page and its
last page is not below it.
The lowest matching region wins, and the host address is
{12'b0, (GPA page + offset)[39:0], IOVA[11:0]}, with the sum taken modulo 2^40.
When no region matches, the buffer is retired with reason 4 and nothing is written.

Writing the payload
~~~~~~~~~~~~~~~~~~~

A packet that translates is written in exactly one AXI4 burst.
``dma_awaddr`` is the host address, ``dma_awlen`` is ceil(length/32) minus one and
``dma_awid`` is the packet's retire entry.
The W beats carry the packet's bytes in order.
``dma_wstrb`` is all ones on every beat but the last, where it sets the low
(length mod 32) bytes, or all 32 when the length is a multiple of 32.
A buffer that passes the record checks never crosses a 4 KB page and is at least as
long as the packet, so the burst stays inside the buffer and inside one page.

The payload is sent while it arrives, so ``dma_wvalid`` can be low between beats of a
burst when the stream source has not yet delivered the packet's later beats.
W beats follow the order of the AW transfers.
The order of bursts between packets is free, including packets of one queue, because
the used records restore each queue's buffer order.
The block has 32 retire entries, and an entry is reused only after retirement has taken
its write response, so at most 32 bursts are outstanding.

Write responses may come in any order.
An OKAY response retires the buffer with reason 0 and the packet length.
Any other response retires it with reason 9.
``dma_bready`` is low only while the ``clk`` domain is in reset and in the first cycle
after the reset ends.
It stays high at all other times, also while ``used_ready`` holds used records back.
Responses then wait inside the block and keep their retire entries, so AW stops once
every entry is taken.

Hit latency
~~~~~~~~~~~

``hit_to_dma_cycles`` counts the clock edges from the edge that completes a packet's
first-beat handshake to the first edge at which ``dma_awvalid`` is sampled high for
that packet.
It must be at most 8 for every packet whose translation hits on its first lookup,
provided ``dma_awready`` was high in the two cycles before the seventh edge after the
first-beat handshake, the edge at which the packet's AW is due.
An AW held back by ``dma_awready`` in those two cycles may delay the packet's AW.
The limit does not apply to a packet whose AW waits because every retire entry is taken.

Used records
~~~~~~~~~~~~

Every buffer that a packet binds gets exactly one used record.
The used records of a queue leave in the order in which the queue's buffers were
posted, whatever order their packets finished in.
Records of different queues are in any order.
While ``used_ready`` is low, records wait and their order is kept.

Buffer records
~~~~~~~~~~~~~~

A record is taken into an input register and stored in its queue's next free slot.
A queue has four slots.
A slot is free again once its buffer has its write response or has ended without a
write, in the queue's buffer order, and no later than the handshake of its used record.
After a take, ``buf_ready`` is low for one cycle and is high again in the second cycle
when the taken record's queue had a free slot, so the port takes one record every second
cycle while the queues have room.
A record for a queue that holds four records waits in the input register, and
``buf_ready`` stays low for every queue until a slot of that queue frees.
The fetcher should therefore keep at most four records outstanding per queue.
A record for a disabled queue is still stored.

Throughput
~~~~~~~~~~

``beats_per_kcycle`` is the number of beats accepted on ``rx_axis`` in each 1,000
cycles of a measurement window of at least 10,000 cycles after warm-up.
During the window the stream is always valid and carries packets of any mix of lengths
from 64 to 1,536 bytes on many queues, the record and host ports never stall, write
responses return 32 cycles after the last W beat, and 16 contexts stay parked because
firmware holds back its answers.
It must be at least 990 at ``NUM_CONTEXTS`` = 28, the size the block is built with.
The same figure must also be at least 990 when 16 queues (16 to 31) each hold one parked
64-byte head and the stream runs 64-byte packets back to back on the other 16 queues
(``parked_64b_beats_per_kcycle``).

Misses
------

Park and request
~~~~~~~~~~~~~~~~

A lookup that misses parks its packet's context.
The packet keeps its staging blocks while it is parked.

A parked context merges, which means it parks with no new request, in two cases only.
Either the key already has a request outstanding, or a lookup of the same key ahead of
it in the translation pipeline will end in a new request.
A request is outstanding while its flag, held by the context that queued it, is set.
The flag is set when the request is queued and cleared only by a RESOLVE or FAULT of the
key or by the end of a control-domain reset, never by a replay.
A lookup ahead passes on only the fact that it queued a new request.
One that hit, merged or was dropped gives nothing to merge onto.
Otherwise the miss queues a new request in the 64-entry request queue, and that request
is then outstanding.
CNT_MISS_REQUESTS counts requests queued and CNT_MERGED counts merged misses.

Drops at a miss
~~~~~~~~~~~~~~~

A miss is dropped instead of parked when one of the following applies.
They are checked in this order, and the first that applies gives the reason.

1. The queue's parked contexts number PARK_CAP or more (reason 5).
2. Parked contexts would then hold more than 96 of the 128 staging blocks (reason 6).
3. The miss needs a new request and the request queue holds 64 entries (reason 8).

A merging miss needs no request, so it is never dropped for reason 8.
A dropped packet's buffer is retired with its reason and a written length of zero, and
QDROP counts it.
The packet's context and blocks are freed once its last beat has been staged.

A context waiting to replay, or replaying, still counts as parked for its queue's cap,
and its blocks still count against the 96, until its replay hits or it is dropped.
A replay that misses again parks again and is never dropped at the cap or the budget.
It merges or queues a new request, and it can only be dropped with reason 8 or by FAULT.

Resolve and replay
~~~~~~~~~~~~~~~~~~

Firmware reads the head request from REQ_LO and REQ_HI, removes it with REQ_POP, writes
the IOTLB entry with IOTLB_WRITE and then issues RESOLVE for the key.

When RESOLVE takes effect, the key's request is no longer outstanding, and every context
parked on the key and not already waiting to replay is released to replay.
So is every lookup of the key that misses in pipeline edges E4 to E7, from the IOTLB
read at E4 to the park decision at E6, including the lookup whose decision is made at
E6 in that same cycle.
For that lookup the replay overrides its own decision.
A lookup of the key that hits goes on.
A lookup selected at E3 in the cycle the RESOLVE takes effect is not touched by it, and
reads the IOTLB at E4 with the command's result.

A replay enters the translation pipeline again.
The pipeline takes one lookup a cycle.
A new lookup goes first, then the head command, then a replay.
New lookups take at most one cycle in two, so commands are never starved and never
delay a hit.
A replay that hits is written as above.
A replay that misses again, for example because its entry was invalidated in between,
follows the miss rules again and may request anew.

Fault
~~~~~

When FAULT takes effect, the key's request is no longer outstanding.
Every context parked on the key is dropped with reason 7, and so is every lookup of the
key that misses in E4 to E7, as for RESOLVE.
Contexts already released to replay go on, and their replay hits or asks again.

Freeing contexts
~~~~~~~~~~~~~~~~

A context is freed when the last W beat of its packet is accepted.
A packet that is dropped, fails a check or matches no region frees its context once its
last beat has been staged.
A packet that finds no buffer, or whose queue is disabled, frees its context within
three cycles of its first beat and its blocks once its last beat has been staged.
CTX_STATUS shows the contexts in use and parked.
A parked packet at the head of a queue therefore holds only buffer slots of its queue,
never contexts of later packets.

SYNC
~~~~

An invalidate is an IOTLB_WRITE with the valid bit clear.
A packet translated with an entry before the invalidate took effect can still be writing
with the old translation.
SYNC tells you when such writes have ended.

SYNC completes, and sets IRQ_STATUS.SYNC_DONE, when every packet translated before the
SYNC took effect has its write response or has been dropped.
A lookup that entered the translation pipeline before the SYNC counts as translated
before it.
A SYNC issued while another is waiting extends the wait to cover both, and one
completion is signalled.
Firmware invalidates, issues SYNC, and reuses the page only after SYNC_DONE.
The same holds after a REGION_WRITE that changes or removes a region.

A ``clk``-domain reset discards a waiting SYNC, and no SYNC_DONE follows.
A control reset clears IRQ_STATUS, and a SYNC that completes while the control domain is
in reset is lost.
When SYNC_DONE is set in the cycle that a write of 1 clears it, it stays set.
If you were waiting for SYNC_DONE when the control domain was reset, you issue SYNC again.

Registers
---------

The control port uses 16-bit byte addresses and 32-bit data, and address bits 1:0 are
ignored.
One access is served at a time, and AR and AW may be accepted in either order.
Every access completes unless ``csr_bready`` or ``csr_rready`` is held low.

Bits that a register does not define read as 0, and writes to them are ignored.
Reads and writes of unmapped addresses complete with SLVERR.
In the control domain these are 0x0010 to 0x001C and 0x0044 to 0x00FC.
Accesses to ``clk``-domain registers (0x0100 and up) while the ``clk`` domain is in
reset, or when it enters reset while the access is outstanding, complete the same way.
A read answered with SLVERR returns 0.
Writes to read-only registers are ignored and complete with OKAY.
Reads of the write-only registers CMD and REQ_POP return 0 with OKAY.

Control domain (``ctrl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 12 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x56525830
     -
   * - 0x0004
     - IRQ_STATUS
     - RO, W1C
     - 0
     - bit 0 REQ, set while the request queue is not empty (read only). Bit 1 SYNC_DONE, cleared by writing 1.
   * - 0x0008
     - IRQ_ENABLE
     - RW
     - 0
     - bits 1:0 enable the matching IRQ_STATUS bits
   * - 0x000C
     - CMD_STATUS
     - RO
     - 0
     - bit 0 BUSY, a command written to CMD is not yet handed to the ``clk`` domain. With one access served at a time, a single master normally reads 0.
   * - 0x0020 to 0x003C
     - CMD_ARG0 to CMD_ARG7
     - RW
     - 0
     - command arguments
   * - 0x0040
     - CMD
     - WO
     -
     - writing it issues a command

``irq`` is high when any bit of IRQ_STATUS[1:0] AND IRQ_ENABLE[1:0] is set.

Core domain (``clk``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0100
     - PARK_CAP
     - RW
     - 8
     - bits 5:0 parked contexts allowed per queue (0 drops every miss)
   * - 0x0104
     - CTX_STATUS
     - RO
     -
     - bits 7:0 contexts in use, parked ones included, bits 15:8 contexts parked, bits 23:16 staging blocks held by parked contexts
   * - 0x0108
     - STAGE_STATUS
     - RO
     - 128
     - bits 7:0 staging blocks free. A block that a packet has reserved counts as free until the packet's first beat for that block arrives.
   * - 0x0110
     - REQ_LO
     - RO
     -
     - head request. Bit 0 valid, bits 11:6 device, bits 31:12 IOVA[31:12].
   * - 0x0114
     - REQ_HI
     - RO
     -
     - head request IOVA[63:32]
   * - 0x0118
     - REQ_POP
     - WO
     -
     - any write removes the head request, and does nothing when the queue is empty
   * - 0x011C
     - REQ_COUNT
     - RO
     - 0
     - bits 6:0 requests queued
   * - 0x0200
     - CNT_RX_PACKETS
     - RO
     - 0
     - first beats accepted
   * - 0x0204
     - CNT_NO_BUFFER
     - RO
     - 0
     - packets discarded for no buffer or a disabled queue
   * - 0x0208
     - CNT_WRITTEN
     - RO
     - 0
     - used records with reason 0
   * - 0x020C
     - CNT_MISS_REQUESTS
     - RO
     - 0
     - requests queued
   * - 0x0210
     - CNT_MERGED
     - RO
     - 0
     - misses merged
   * - 0x0214
     - CNT_DROP_CAP
     - RO
     - 0
     - reason 5
   * - 0x0218
     - CNT_DROP_BUDGET
     - RO
     - 0
     - reason 6
   * - 0x021C
     - CNT_DROP_FAULT
     - RO
     - 0
     - reason 7
   * - 0x0220
     - CNT_ERRORS
     - RO
     - 0
     - reasons 1 to 4
   * - 0x0224
     - CNT_DROP_REQ_FULL
     - RO
     - 0
     - reason 8
   * - 0x0228
     - CNT_WRITE_ERRORS
     - RO
     - 0
     - reason 9
   * - 0x1000 + 16q
     - QCFG[q]
     - RW
     - 0
     - bit 0 enable, bits 13:8 device
   * - 0x1004 + 16q
     - QDROP[q]
     - RO
     - 0
     - packets of queue q not written for no buffer, a disabled queue or reasons 5 to 8
   * - 0x1008 + 16q
     - QSTATUS[q]
     - RO
     - 0
     - bits 2:0 records posted and not bound, bits 6:4 records held (posted and not retired), bits 9:8 next slot to bind, bits 13:12 next slot to retire. A record waiting in the input register is counted once it is stored.

The queue index q runs from 0 to 255.
Counters, QDROP included, are 32 bits wide, wrap, and clear only at a ``clk``-domain
reset.
A read of QDROP returns the exact count at the time of the read.

Commands
~~~~~~~~

Writing CMD issues a command with the arguments held in CMD_ARG0 to CMD_ARG7.
The write response is held until the command is handed to the ``clk`` domain, which
holds a queue of four commands.
A CMD write while the ``clk`` domain is in reset, or whose hand-over is still waiting
when the ``clk`` domain enters reset, completes with SLVERR and the command is
discarded.
Commands take effect one at a time in the order written.
A lookup that enters the translation pipeline after a command has taken effect sees its
result.
A RESOLVE takes effect only after the IOTLB_WRITE ahead of it has been written.

=========  ==============================================================
CMD bits   field
=========  ==============================================================
3:0        opcode
9:4        device
11:10      way (IOTLB_WRITE) or region pair (REGION_WRITE)
12         valid (IOTLB_WRITE, 1 fills and 0 invalidates)
31:13      ignored
=========  ==============================================================

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - opcode
     - name
     - action and arguments
   * - 1
     - IOTLB_WRITE
     - Writes the entry {valid, device, IOVA[63:20], GPA page} into the given way of the set of (device, IOVA). ARG0 holds IOVA[31:0] (bits 11:0 ignored), ARG1 IOVA[63:32], ARG2 GPA[31:0] (bits 11:0 ignored), ARG3 bits 19:0 GPA[51:32].
   * - 2
     - RESOLVE
     - Resolves the key (CMD.device, IOVA in ARG1 and ARG0).
   * - 3
     - FAULT
     - Faults the key (CMD.device, IOVA in ARG1 and ARG0).
   * - 4
     - REGION_WRITE
     - Writes regions 2p and 2p+1 of the device, where p is the pair field. ARG0 to ARG3 hold region 2p, bits 31:0 to 127:96, and ARG4 to ARG7 hold region 2p+1.
   * - 5
     - SYNC
     - No arguments.
   * - other
     -
     - ignored

A region is 128 bits wide.

=========  ==============================================================
bits       region field
=========  ==============================================================
39:0       first GPA page (GPA[51:12])
79:40      last GPA page, inclusive
119:80     offset, so host page = GPA page + offset modulo 2^40
127        valid
=========  ==============================================================

All regions and IOTLB entries are invalid after a ``clk``-domain reset.

Time bounds
~~~~~~~~~~~

The table gives the longest time from an event to the answer that follows it, so you can
tell a slow answer from a hang.
A bound counts the edges of the named clock from the edge of the event to the edge at
which the answer is set or its handshake completes.
The bounds hold while ``csr_bready`` and ``csr_rready`` are high, no other control
access waits, and neither domain is in reset or in the clear after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - from
     - to
     - at most
   * - handshake of the last host write response that a SYNC waits for
     - IRQ_STATUS.SYNC_DONE set, and ``irq`` when enabled
     - 5 ``clk`` cycles
   * - request queue turning empty or not empty
     - IRQ_STATUS.REQ follows, and ``irq`` when enabled
     - 2 ``clk`` cycles
   * - handshake of the control write response of a RESOLVE, with no other command queued and no other context waiting to replay
     - the k-th context it releases enters the translation pipeline, even with new lookups at their full rate
     - 5 + 2k ``clk`` cycles, or 8 + 2k when lookups of the key in the pipeline are released too
   * - handshake of a control request (the read address, or the later of write address and write data)
     - its response handshake
     - 2 ``ctrl_clk`` cycles for a control-domain register, 11 for a ``clk``-domain register, 4 for a CMD write once every earlier command has taken effect
   * - a first beat offered and the conditions of section Accepting a packet met
     - handshake of that first beat
     - 3 ``clk`` cycles, or 5 after the handshake of the last W beat whose packet frees the context and blocks

When requests meet
------------------

The table gives the outcome wherever two requests can meet on one key, entry, queue,
register or port.
Where it says that the order is free, either outcome is correct and a testbench must
accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A miss on a key whose request is outstanding
     - It merges and parks with no request. The cap and budget drops still apply first.
   * - A miss on a key with contexts parked but no request outstanding (after RESOLVE, FAULT or the end of a control reset)
     - It queues a new request.
   * - Two lookups of one key in the pipeline, both missing
     - The second merges onto the first only if the first ends in a new request. If the first hits, merges, or is dropped at the cap, the budget or a full request queue, the second decides on its own and may queue the request itself.
   * - A miss on a queue at its cap whose key has a request outstanding
     - Dropped with reason 5. The cap is checked before any merge. Contexts waiting to replay or replaying count toward the cap.
   * - A replay that misses again at the cap or the budget
     - It parks again and is not dropped. Only a full request queue (reason 8) or a FAULT drops it.
   * - A miss that would take parked blocks above 96
     - Dropped with reason 6, after the cap check.
   * - A miss that needs a new request while the request queue holds 64 entries
     - Dropped with reason 8. Merging misses still park.
   * - A fill, invalidate or region write and a lookup of the same set or device
     - A lookup that enters the pipeline after the command took effect sees the new contents. A lookup that read the IOTLB and region row before sees the old contents. For a lookup that had entered the pipeline but not yet read them when the command took effect, the order is free. RESOLVE and SYNC cover both outcomes.
   * - RESOLVE and lookups of its key in flight
     - Parked contexts not already waiting to replay, and lookups of the key that miss in E4 to E7, including the one deciding at E6 in that cycle, replay. Lookups that hit go on. Lookups at E3 or earlier read the IOTLB after the fill ahead of the RESOLVE, and hit if the entry is still valid.
   * - RESOLVE with no fill ahead of it, or after the entry was invalidated or overwritten
     - The replays miss again and follow the miss rules, so a new request is queued.
   * - FAULT and lookups of its key in flight
     - Parked contexts, and lookups of the key that miss in E4 to E7, including the one deciding at E6 in that cycle, are dropped with reason 7. Contexts already released to replay and later lookups of the key follow the normal rules.
   * - A command and a new lookup or replay offered to the pipeline together
     - The new lookup enters first, then the head command, then a replay.
   * - Two commands
     - They take effect one at a time, in the order written.
   * - A CMD write while the command queue holds four commands
     - The write response is held until a command leaves the queue. No other control access is served meanwhile.
   * - A CMD write and a core reset
     - A CMD write while the ``clk`` domain is in reset, or still waiting for hand-over when it enters reset, completes with SLVERR and the command is discarded.
   * - A request whose key has nothing parked
     - Commands handed over before a control reset take effect after it, so a RESOLVE can clear a flag set after the reset and replay the contexts merged onto it. The request stays queued, and the queue can hold two requests for one key. Firmware must accept such a request and answer it as any other.
   * - REQ_POP and a new request in the same cycle
     - A new request joins the tail and never changes the head. If the queue is empty when the pop takes effect, the order between the pop and the new request is free, so you should read REQ_LO and pop only a valid head.
   * - A register write during traffic (QCFG, PARK_CAP)
     - The order between the write and a packet or lookup at the same time is free. Packets bound after the write took effect see the new QCFG. Misses decided after it see the new PARK_CAP, and contexts already parked stay parked.
   * - A counter or status read during traffic
     - The order between the read and an event in the same cycle is free.
   * - AR and AW offered together
     - Either is served first. The order is free.
   * - A buffer record for a queue that holds four records
     - It waits in the input register, and ``buf_ready`` stays low for every queue until that queue retires a buffer.
   * - A buffer record and a first beat of its queue close together
     - A record accepted in cycle t is bound by a first beat accepted in cycle t + 8 or later, when its queue had a free slot. For a first beat accepted earlier, the order is free, and a packet that finds no record is discarded as having no buffer.
   * - Write responses out of order
     - Used records still leave in each queue's buffer order.
   * - ``used_ready`` held low
     - Used records wait and their order is kept.
   * - ``dma_awready`` or ``dma_wready`` held low
     - Bursts wait. The stream is accepted until contexts or staging run out. The hit latency limit does not apply to a packet whose AW is held back.
   * - SYNC while another SYNC waits
     - The wait covers both, and one completion is signalled.
   * - SYNC_DONE set and cleared by a write of 1 in the same cycle
     - It stays set.
   * - SYNC and a reset
     - A core reset discards a waiting SYNC, with no SYNC_DONE. A SYNC that completes during a control reset is lost.
   * - A control access outstanding when the ``clk`` domain enters reset
     - An access to a ``clk``-domain register completes with SLVERR.
   * - A register write and a control reset
     - A write already handed to the ``clk`` domain when the control reset starts takes effect. One not yet handed over is discarded.

Resets
------

Each domain has its own reset.
Assertion and release are both synchronised into the domain's own clock by two flops,
and the reset is applied synchronously, so the clock must run while the pin is low.
The synchronised reset falls at the second rising edge of the domain's clock after the
pin falls, and the outputs change at the third.
A handshake that completes at that third edge is lost with the reset.
The reset ends two cycles after the pin rises.
In test mode the pin drives the reset directly.
No port accepts a transfer while the logic behind it is in reset.

The system resets the stream source, the host AXI4 slave, the virtqueue fetcher and the
used-record sink with ``rst_n``, and the AXI4-Lite master with ``ctrl_rst_n``.

Core reset alone
~~~~~~~~~~~~~~~~

While the ``clk`` domain is in reset, ``rx_axis_tready``, ``buf_ready``, ``dma_bready``,
``used_valid``, ``dma_awvalid`` and ``dma_wvalid`` are low.
Every context, the staging free list, the buffer-store pointers, the IOTLB and region
valid bits, the request queue, the command queue, a waiting SYNC, the counters and the
queue configuration are cleared.
Control accesses to ``clk``-domain registers, and CMD writes, complete with SLVERR.
The ``ctrl_clk`` domain keeps running, so control-domain registers can be read and
written.

A core reset in mid-traffic ends every packet and burst in flight without a used record,
and forgets every posted buffer record.
Since the neighbours on the ``clk`` ports are reset with ``rst_n``, no beat, burst,
response or record is owed across the reset, and the first beat after it is a first
beat of a new packet.

After ``rst_n`` is released, the block clears every IOTLB and region entry in 256
cycles.
In that time ``rx_axis_tready`` stays low, and a CMD write is handed over, and its write
response given, only when the clear ends.

Control reset alone
~~~~~~~~~~~~~~~~~~~

While the ``ctrl_clk`` domain is in reset, ``csr_awready``, ``csr_wready`` and
``csr_arready`` are low from one ``ctrl_clk`` cycle after the synchronised reset falls,
and ``csr_bvalid``, ``csr_rvalid`` and ``irq`` are low.
IRQ_ENABLE, IRQ_STATUS and the command arguments are cleared.
A register write or command already handed to the ``clk`` domain when the reset starts
takes effect in order, and one not yet handed over is discarded.
The datapath keeps running.

When a control reset ends, every request flag is cleared and the request queue is
emptied.
Then every parked context replays, and so does every lookup between E4 and E6, as if
every key were resolved.
A replay that misses queues a new request, so a request or resolve lost with the reset
is asked for again.
The order between these replays and commands handed over before the reset is free.
A RESOLVE handed over before the reset can therefore take effect after it, clear a flag
set after it, and leave its request in the queue with nothing parked on the key
(section When requests meet).

After a reset ends
~~~~~~~~~~~~~~~~~~

Every ready output may rise from the first cycle after its domain's reset ends, except
``rx_axis_tready``, which waits for the 256-cycle clear.
A transfer offered in that time waits for ready under the handshake rules.
The clear takes the 256 cycles that follow the edge at which the core reset ends, which
is the second ``clk`` edge after ``rst_n`` rises.
``rx_axis_tready`` rises at the 260th ``clk`` edge after ``rst_n`` rises, so the first beat
can be accepted at the 261st.
After a core reset ends, a control access to a ``clk``-domain register is answered
normally, with OKAY and the register's reset value, from the first ``ctrl_clk`` cycle
in which the ``clk`` domain is out of reset.
After a control reset ends, the first access is served normally and sees the control
registers at their reset values.
