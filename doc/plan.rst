virtio_rx design plan
=====================

virtio_rx is the receive translation engine of the network-emulation tile, one per
400 Gb/s port.
Packets arrive on a 256-bit AXI4-Stream at one beat a cycle and wait in 32 KB of
staging.
Each packet binds the next buffer that the virtqueue fetcher has posted for its queue.
The buffer's guest address is translated through a 1,024-entry, 4-way IOTLB and then
through the device's memory-region table, and the payload is written to host memory in
one AXI4 burst.
Used records return in each queue's buffer order.
A miss parks the packet and queues a request for firmware, and later misses to the same
page merge onto it.

The block is one flat level built in ASAP7 at 1.5625 GHz (640 ps) at the SS corner
(0.63 V, 100 C), with 22 SRAM macros.
The requirements estimated about 80,000 placed instances.
Measured at 32 contexts, the layout of r22 holds 133,203 cells and macros and 15,659 taps; at
28 contexts, the layout of r42 holds 126,022 and the same taps (section Sizing parameter).
It has no hardened level inside it, so it is timed flat in one run, and timing across a
hierarchy of levels does not apply.
The behaviour at the ports and registers is given in the *virtio_rx interface*, and
this document describes how it is built, placed and clocked.
Figures marked as estimates come from the cell and macro libraries or from hand
counts, not from a run.

Data flow
---------

A packet's first beat names its queue and length.
Ingress reads the queue's hot state, takes a free context and staging blocks, and
binds the queue's head buffer, so the buffer is accepted with the first beat.
The beats are written to staging while the bound buffer's guest address enters the
translation pipeline.
On a hit the DMA engine issues the packet's burst and reads the W beats from staging as
they arrive.
When its burst is posted the packet takes a retire entry, indexed by its AXI ID, and its
context is freed once the last W beat is accepted.
The write response marks the buffer slot done, and retirement issues used records from
the slots in each queue's buffer order.

On a miss the context parks, with its staging blocks, and either merges onto a request
already outstanding for its key or queues a new one.
Firmware reads the request, writes the IOTLB entry and resolves the key, which replays
every context parked on it.
Fills, invalidates, region writes, resolves, faults and SYNC pass through one ordered
command queue.

Packets enter on the west edge, buffer records arrive and used records leave on the
north edge, and host writes leave on the east edge.
The floorplan follows that flow, with staging along the south, record storage and the
IOTLB along the north, the region table in the north-east and the DMA engine in the
east.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 38 20

   * - module
     - instance
     - job
     - macros
   * - ``rx_ingress``
     - ``u_rx_ingress``
     - stream slave, queue lookup, buffer bind, context and staging allocation, staging write, discard of packets with no buffer
     -
   * - ``staging_buffer``
     - ``u_staging_buffer``
     - 32 KB of packet staging, write and read ports, two-stage read mux
     - 8 x 256x128
   * - ``buffer_store``
     - ``u_buffer_store``
     - buffer record slave, four slots per queue, slot rotation
     - 4 x 256x128
   * - ``queue_state``
     - ``u_queue_state``
     - per-queue configuration and drop counters in the macro, hot fields in flops
     - 1 x 256x128
   * - ``translation_unit``
     - ``u_translation_unit``
     - translation pipeline E3 to E8, command queue, and the four units below
     -
   * - ``context_array``
     - ``u_translation_unit/u_context_array``
     - ``NUM_CONTEXTS`` packet contexts in flops, park state, page compare, three read ports
     -
   * - ``iotlb``
     - ``u_translation_unit/u_iotlb``
     - 4 ways of 256 sets, tag compare, fills from firmware
     - 4 x 256x128
   * - ``region_table``
     - ``u_translation_unit/u_region_table``
     - eight regions for each of 64 devices, eight range compares, host address
     - 4 x 64x256
   * - ``miss_handler``
     - ``u_translation_unit/u_miss_handler``
     - merge, park cap, staging budget, request queue, replay
     - 1 x 64x64
   * - ``dma_engine``
     - ``u_dma_engine``
     - AW output and skid registers, end queue, W streaming from an eight-line store, write response buffer, block freeing
     -
   * - ``retire``
     - ``u_retire``
     - 32 retire entries, per-queue buffer order, used records, SYNC completion
     -
   * - ``csr``
     - ``u_csr``
     - AXI4-Lite slave, control registers, interrupt, command handover, the 2:1 crossing
     -
   * - ``reset_sync``
     - ``u_rst_sync_clk``, ``u_rst_sync_ctrl``
     - two-flop reset synchroniser for each domain
     -
   * - wrappers
     - ``u_macro`` inside each
     - ``sram_256x128``, ``sram_64x256``, ``regfile_64x64``, ``clock_gate``
     -

The top module ``virtio_rx`` holds the units, both reset synchronisers and the register
address decode.
Registers at 0x0100, 0x0104, 0x0110 to 0x011C and 0x020C to 0x0224 are answered by
``translation_unit`` four cycles after the request, and the rest of the ``clk``-domain
registers by the datapath units.

The translation unit meets the datapath at four points.
The datapath binds a context at E3 with the queue, device, slot, length, staging blocks
and the selected buffer record.
The translation unit answers each bound context with exactly one end, either a burst to
a host address or a retirement without a write and its reason, on a channel with no
back-pressure.
The datapath releases contexts when the last W beat is accepted or a discard ends, and
reads context fields through a combinational port.
The control slave hands over commands on a valid/ready channel and register accesses as
single pulses, one access at a time.

SRAMs, clock gates and synchronisers are only instantiated through the wrappers.
The wrappers add no register, so every macro has its own address, control and data
registers in the unit that drives it.
This follows the split memories with separate address drivers in *How to solve FPGA
place-and-route congestion*, section 3.
Registers that drive many loads, such as the merge key and the staging addresses, are
duplicated (section 1 of the same notes), and only control flops are reset (section 2).

Translation pipeline
--------------------

Edge E1 ends the cycle of the first beat's handshake.
``dma_awvalid`` rises after E8, in the eighth cycle after the handshake, which meets the
8-cycle limit for a hit with no margin.
The AW arbiter therefore adds no cycle when one context is ready.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - edge
     - registered at the edge
     - where
   * - E1
     - queue and length into the ingress registers and the four buffer-store address registers
     - west strip, buffer store
   * - E2
     - buffer-store read of the queue's four slots, hot queue state (slots, counts, device, enable)
     - buffer store, ingress
   * - E3
     - head-slot select and set index into the four IOTLB address registers, device into the region address registers, key into the merge broadcast registers (one copy for every eight contexts)
     - buffer store to IOTLB
   * - E4
     - IOTLB read of four ways and region-row read, merge compare against every context and every key still in E4 to E6
     - IOTLB, region table, context array
   * - E5
     - IOTLB and region outputs registered in the channels at the macros, merge result
     - macro channels
   * - E6
     - tag compare and way select, hit or miss, park, request or drop decision written
     - centre band
   * - E7
     - eight range compares and eight 40-bit offset sums in parallel
     - south of the region table
   * - E8
     - region select into the AW registers
     - east

The pipeline takes one lookup a cycle, new or replayed.
A new lookup enters first, then the head command, then a replay.
New lookups come at most every other cycle, so commands are never starved and never
delay a hit.
The IOTLB and the region table are read in the same cycle, so back-to-back lookups
never see each other's rows.
A key is compared at E4 and its park state is written at E6, and every lookup that
enters in between compares against the keys ahead of it, so a second request cannot
leave for a key already requested.

The buffer store's output is the only SRAM output that feeds logic (a 4:1 select and
the set hash) before a register, so the IOTLB sits beside the buffer store.
The region table stores an offset (host page less GPA page) with each region, so E7 is
one compare pair and one add per region.

Staging
-------

The eight staging macros form two halves of four macros.
A line is 512 bits, two beats, and line L lives in half L mod 2.
Half 0 is written on even cycles and read on odd cycles, and half 1 the reverse, so one
beat is written and one beat read every cycle with no bank conflict.
Space is allocated in blocks of 256 bytes (four lines) from a free list of 128 blocks,
linked for each packet, and a block is freed once its beats have been sent on W.
A packet reserves ceil(length/256) blocks, and a first beat waits for 16 free blocks,
the size of the longest packet.
Parked packets may hold at most 96 blocks, so 32 blocks always serve packets that
are moving.

Every staging macro has its own duplicated address, write enable and data registers, its
outputs are registered in the channel in front of it, and the read mux is two
registered stages.
The extra mux stages follow *How to solve FPGA place-and-route congestion*, section 3.

Write path
----------

The AW output register has two skid registers behind it, one for ends from the translation
unit and one for writes posted from the end queue.
An end that can write takes the output register whenever it is empty or sends in the same
cycle, and the end skid otherwise, so a hit is never held behind a queued write such as a
replay.
An end that finds the end skid full waits in the end queue.
The queue dispatches only into a cycle with no end that can write and with the post skid
free, and its post takes the output register in a cycle without such an end, or the post
skid.
With 64-byte hits back to back the queue still moves one write in four cycles.
The order of bursts between packets is free, so an end that bypasses the queue may go
ahead of older writes.
A SYNC counts the ends given before it, and such an end counts only when it came in the
SYNC's own cycle, because it is newer than every write that waits.
Since the skids let a burst reach the output register ahead of one posted before it, the data
channel takes its bursts in the order in which they enter the output register, which is the
order of AW, and not in the order of their posts.

W beats are read from staging ahead of the data channel into a line store.
A line keeps its place from its staging read until its second beat has loaded an output
slot, about nine cycles with the read latency of five.
The store therefore holds eight lines, which keeps W at one beat a cycle while beats are
staged, also for bursts that end on a line of one beat.
Each 16-bit group of the beat multiplexer has its own copy of the one-hot line and half
select, so a select register drives 16 data bits (*How to solve FPGA place-and-route
congestion*, section 1).

Write responses reach retirement through two head registers, which keep the retire entry
read on a short path, and wait in a spill queue of 32 places while those are full.
A retire entry's ID returns only when retirement takes its response, so the queue has a
place for every response that can be owed, and ``dma_bready`` stays high from the end of
reset.

Memories
--------

Sizes are those of the kit's LEF views, and every pin of all three macros lies on the
left edge on M4, with obstructions on M1 to M4 only.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 20 14 14

   * - unit
     - cell
     - count
     - size (um)
     - area each (um²)
     - area (um²)
   * - staging_buffer
     - fakeram_256x128
     - 8
     - 16.72 x 84.00
     - 1,404.48
     - 11,235.84
   * - buffer_store
     - fakeram_256x128
     - 4
     - 16.72 x 84.00
     - 1,404.48
     - 5,617.92
   * - queue_state
     - fakeram_256x128
     - 1
     - 16.72 x 84.00
     - 1,404.48
     - 1,404.48
   * - iotlb
     - fakeram_256x128
     - 4
     - 16.72 x 84.00
     - 1,404.48
     - 5,617.92
   * - region_table
     - fakeram7_64x256
     - 4
     - 33.25 x 46.80
     - 1,556.10
     - 6,224.40
   * - miss_handler
     - fakeregfile_64x64
     - 1
     - 8.36 x 28.00
     - 234.08
     - 234.08
   * - total
     -
     - 22
     -
     -
     - 30,334.64

Each macro is accessed at most once a cycle.
The buffer store reads all four slots of a queue for every packet, at most one packet
every two cycles.
Slot s of queue q is held in macro (s + q) mod 4, so queues that all start at slot 0
spread their record writes over the four macros.
A packet whose slot is the queue's oldest unretired one retires straight from its retire
entry, with no completion write and no retire read.
Each slot macro takes at most 0.875 accesses a cycle.
The queue-state macro takes one read per packet and a firmware slot, and the drop
counters keep their low four bits per queue in flops and write the macro only on a
carry, as the counter split in *How to raise the operating speed of an FPGA*,
section 2.
The IOTLB and the region table take one lookup a cycle, and a command takes a cycle of
its own.

Timing budgets
--------------

Stage budgets
~~~~~~~~~~~~~

At SS the period less the 20 ps setup uncertainty leaves 620 ps.
Flops and clock buffers are LVT, with a clock to output of 73 to 90 ps and a setup of
23 to 28 ps at SS in the kit's slow Liberty.
The SRAM models are typical-only, with a clock to output of 218 ps and a setup and hold
of 50 ps each, and the budgets derate the clock to output by 10% to 240 ps, so every
SRAM figure here is an estimate.
The budgets below use the slow end of each range.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - path
     - fixed delay (ps)
     - left for logic and wire (ps)
   * - flop to flop, LVT
     - 90 + 28 = 118
     - 620 - 118 = 502
   * - flop to flop, RVT for comparison (118 and 41)
     - 159
     - 461
   * - flop to SRAM address, control or data
     - 90 + 50 = 140
     - 480
   * - SRAM output to channel register, derated
     - 240 + 28 = 268
     - 352
   * - SRAM output to channel register, typical-only model
     - 218 + 28 = 246
     - 374
   * - buffer-store output through head-slot select and set hash to the IOTLB address registers (E3)
     - 240 + 28 = 268
     - 352

Every SRAM output but the buffer store's is registered in the channel in front of the
macro with no logic before the register, so the 352 ps carry only wire.
The E3 path is the one SRAM output that carries logic, which is why the IOTLB stands
next to the buffer store.
The *virtio_rx design review*, row R9, put E7 at about 650 ps with RVT flops, which is
about 491 ps of logic and wire.
With LVT flops it becomes 491 + 118 = 609 ps, 11 ps inside the 620 ps (estimate).
SLVT is used only on the E7 sums, the merge compare and the read muxes, within the
specification's limit of 35% of cells, and its share is measured from the first
synthesis.
The hot-state read follows the input register (E2), never the pin.
Pipelining to shorten register-to-register paths follows *How to Raise the Operating
Speed of an FPGA*, section 2, and *How to solve FPGA place-and-route congestion*,
section 4.

Port budgets
~~~~~~~~~~~~

Inputs are driven by BUFx4_ASAP7_75t_R and outputs drive 4 fF.
An input leaves the period less uncertainty, external delay and setup for the wire to
its first register.
An output leaves the period less uncertainty, external delay and clock to output for
the wire from its last register to the pin.
The table takes the clock at the port registers as ideal and the same 20 ps uncertainty
on ``ctrl_clk``.
After the clock tree is built, its insertion delay adds to the input budgets and comes
off the output budgets, so port registers are placed against their pins.
The insertion delay counted is that of the register nearest the clock's mean arrival.
The routed repair, the route report and the B0 ECO choose that register again on the routed
wires, as sign-off does on the final layout, because the one chosen at the tree had drifted
38 ps late by routing (*r21 and r22: a grid for the register file, and port budgets on routed
wires*).
Until r31 the routed repair and the B0 ECO made that choice on cell delays alone, since the
extraction had not reached the timer in those sessions; from r31 they read the extracted wires
back first (*r31: clock balance and guides for detailed routing*).

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 21 21

   * - interface
     - clock
     - external delay (ps)
     - input, left inside (ps)
     - output, left inside (ps)
   * - packet stream
     - clk
     - 260
     - 620 - 260 - 28 = 332
     - 620 - 260 - 90 = 270
   * - buffer and used records
     - clk
     - 290
     - 302
     - 240
   * - AXI4 write
     - clk
     - 320
     - 272
     - 210
   * - AXI4-Lite and interrupt
     - ctrl_clk
     - 600
     - 1,260 - 600 - 28 = 632
     - 1,260 - 600 - 90 = 570
   * - scan and test inputs, shift and capture
     - 10 ns test clocks
     - 3,000 (30%)
     - about 6,900
     - about 6,900

The control ports are timed against ``ctrl_clk`` at the pins.
Paths between the two domains are timed as synchronous paths.
A path from either domain is captured at most 640 ps after it is launched, so a crossing
has the 502 ps of a ``clk`` flop-to-flop path, less the skew between the two trees.

Outline
-------

The core area is the standard-cell area plus the macro area, divided by the 56%
starting utilisation, and the core is a 1.6:1 rectangle::

   core area = (cell area + macro area) / 0.56
   height    = sqrt(core area / 1.6)
   width     = 1.6 x height

The cell area is estimated from about 18,000 scan flops at 0.36 um² (SDFHx1 is
1.35 x 0.27 um) and about 62,000 other cells at 0.075 um², which gives about
11,000 um².
The outline is fixed at RTL freeze from the synthesised area.
The first synthesis, at ``NUM_CONTEXTS`` = 48, gave 22,502 um² of cells, and the RTL was
then reworked for size (section Sizing parameter), so the first measured row comes from the
frozen RTL in run r05. The RTL changes for the routed paths of r06 and r07 added cells, so the
outline was sized again in r09 from the netlist of commit ``77442e6`` and is fixed in
``flow/outline.mk``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - source
     - cell area (um²)
     - macro area (um²)
     - core area (um²)
     - core (um)
     - run
   * - estimate
     - 11,000
     - 30,335
     - 73,800
     - 344 x 215
     - none
   * - measured
     - 17,591 (scan flops in)
     - 30,335
     - 84,695
     - 368.2 x 230.0
     - r05
   * - measured
     - 18,064 (scan flops in)
     - 30,335
     - 86,430
     - 371.8 x 232.5
     - r09

In the estimate the macros take 41% of the core, and what is left leaves room for the
B0 revision.

Floorplan
---------

The 256x128 macros keep the orientations R0, MY, MX and R180, which keep their pins on a
vertical edge.
They are placed in facing pairs with a 12 um channel between their pin edges.
Each staging pair holds the half-0 and half-1 macros of one slice, slices 0 to 3 from west to
east, so each slice's half select takes both its inputs from one channel and no slice's read or
write data passes another slice's macros.
With the halves paired apart, the global route overflowed along the staging row
(*r23 to r25: staging pairs by slice, and scan pins under their chains*).
Their obstructions end at M4, so M5 to M7 route over them.
Every macro keeps a 2 um halo, and the channel mouths carry soft placement blockages.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - zone
     - content
     - reason
   * - south row, x 24 to 212, y 4 to 88
     - staging, four facing pairs
     - fed from the west, read toward the DMA engine in the east
   * - west strip, x 0 to 24
     - stream ingress registers and staging write path
     - next to the packet pins, on the way into staging
   * - north row, x 24 to 228, y 127 to 211
     - buffer store (two pairs) at the west end, then the IOTLB ways (two pairs), then queue state
     - records arrive on the north edge, and the buffer store output feeds the IOTLB address within one stage
   * - north-east, x 230 to 322, y 115 to 211
     - region table, 2 x 2 around a 25 um channel holding only the output registers
     - next to the IOTLB and to the AW registers in the east
   * - south of the region table
     - range compares and offset sums (E7)
     - between the region channel and the AW registers
   * - centre band, y 88 to 127, and east, x 212 to 344
     - translation pipeline, context array, miss handler, DMA engine, retirement
     - between staging, the north macros and the east pins
   * - south-east
     - control slave and the register-file macro
     - next to the control pins on the south edge

The region table's channel is 25 um wide (*virtio_rx design review*, row R10).
A 15 um channel would have left about 1,056 um² to hold about 770 um² of output
registers, compares and sums (estimate), with each macro's 256 read-data pins opening
onto 12.3 um of channel.
The compares and sums therefore sit south of the block, and one column is turned to
R180, so the read-data pin bands that face each other across the channel do not line
up.

Pins and layers
---------------

Pins are placed by script on their stated edges, following the data flow as in *How to
solve FPGA place-and-route congestion*, section 5.

=======  ==========================================================  =====  =======
edge     interfaces                                                  pins   layers
=======  ==========================================================  =====  =======
west     packet stream                                               315    M4, M6
north    buffer records, used records                                196    M5
east     AXI4 write                                                  393    M4, M6
south    AXI4-Lite, interrupt, clocks, resets, scan and test         185    M5
=======  ==========================================================  =====  =======

The write data, strobe, valid, ready and last pins stand in one band of the east edge at
0.28 um a pin (about 82 um), with ``dma_wvalid``, ``dma_wready`` and ``dma_wlast`` at its
centre, the address channel below it and the response channel above it.
The stream's data, keep and control pins stand in the same kind of band on the west edge
(about 88 um), with ``rx_axis_tvalid`` and ``rx_axis_tready`` at its centre.
On the south edge each scan chain's two pins stand under its own strip of the die: the edge is
cut into 32 equal strips, and chain i's ``scan_in`` stands at a quarter of strip i and its
``scan_out`` at three quarters, since each chain starts and ends at the south end of its strip
of flops.
The clock, reset, test and AXI4-Lite pins keep their spans of the edge and step past the
tracks next to a scan pin (*r23 to r25: staging pairs by slice, and scan pins under their
chains*).
On the west edge the valid pin decides the loading of every register of its band, and
those registers take their pins straight, so the band's length sets both the reach of the
valid and the port wires (*r09 to r17: pin bands and gate clocks*).
On the east edge the ready pin reaches only the write channel's control registers, and the
data pins take their two slots through one multiplexer each.
The write data and strobe slots and the copies of their read pointer are placed in a region
15 um deep along their band.
Pins alternate between M4 and M6, so each layer has a pin every 0.56 um, about every
twelfth M4 track (48 nm pitch) and every ninth M6 track (64 nm pitch).
Signals use M1 to M7.
M7 is vertical with a 64 nm pitch, and every third M7 track is reserved for the tile's
buses by routing blockages made from the track grid.
Across a 344 um core that is about 1,790 of about 5,375 tracks (estimate).
M8 and M9 carry only the power mesh.
Global routing uses 75% of each layer's tracks (an adjustment of 0.25 on M2 to M7).
Detailed routing follows the guides of a second global route of the repaired placement,
which the flow makes in OpenROAD at the same adjustment, so that it starts with no gcell
edge over the adjusted capacity (*r31: clock balance and guides for detailed routing*);
the global route of the stage itself, which its repairs use, ended every layout from r22 to
r30 with some edges one track over.

Power grid
----------

The grid is M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh.
The M8 and M9 straps are 2 um wide, the deck's largest width, with a VDD and a VSS strap every
10.8 um; at 1.6 um every 21.6 um the static drop missed 3% on both rails (r16).
The bump rows hold both rails in turn, and the request-queue macro stands midway between a VDD
and a VSS bump column (*r18 to r20: write data slots, a region that holds, clocks for early
registers, and the grid*).
Macro grids join each SRAM's M4 supply pins to M5.
The request queue's register file draws about four times the block's density, so it has a grid
of its own from M4 to M8: M5 straps of 0.12 um at 0.768 um, M6 straps of 0.288 um at 1.536 um
and M7 straps of 0.416 um at 2 um, joined at every crossing and to the M8 straps above, with no
halo on its pin side.
Through the core grid alone its pins read 3.58% on VSS (r20); with its own grid, 2.64% (*r21 and
r22: a grid for the register file, and port budgets on routed wires*).
Sign-off feeds the mesh from bump points on M9 at the pitch recorded in the *virtio_rx
integration notes*.

Static IR drop must stay under 3% of the supply on each rail, VDD and VSS, which is
18.9 mV at 0.63 V.
In a hierarchy that limit would be shared between the levels, since their drops add.
virtio_rx is one flat level with no level inside it, so it takes all of the 3%.
The analysis adds 3 mW to each 256x128 and 64x256 macro and 1 mW to the 64x64, on top of the
power that their Liberty views give for the workload.
The workload figures are those of the whole sign-off run on r22, at TT.

=====================================  =========================================
load                                   power
=====================================  =========================================
17 x fakeram_256x128, added            51 mW
4 x fakeram7_64x256, added             12 mW
1 x fakeregfile_64x64, added           1 mW
22 macros in the workload              164.2 mW, the added 64 mW included
standard cells in the workload         52.3 mW (17.0 mW of it in the clock trees)
block                                  216.5 mW
=====================================  =========================================

Clocks
------

``clk`` runs at 640 ps and ``ctrl_clk`` at 1,280 ps, synchronous at a 2:1 ratio with
rising edges aligned at the block's pins.
The control slave and the interrupt run on ``ctrl_clk``.
The crossings are timed as synchronous paths, with no synchroniser, and events cross as
toggles or handshakes held for at least two ``clk`` cycles, so no pulse is lost or seen
twice.
The flow balances the mean insertion delay of the two trees to within 10 ps, which
bounds the skew on the crossing paths.
The tree stage balances them by whole buffers at the roots on estimated wires, and the
routed stage balances them again on the extracted wires, before its repair, by swapping the
threshold flavour of buffers on each clock's unbranched root chain, which changes no wire;
routing had moved the slow corner's difference by 8 to 13 ps (*r31: clock balance and guides
for detailed routing*).
Clock gates are ``clock_gate`` wrappers over ICG cells, with ``scan_en`` as test enable.
The tree builder clocks a gate from a leaf and buffers its branch, so a gate's clock pin
runs ahead of its registers, by up to 150 ps for a few tens of registers and about 240 ps for
256 (r32c).
Where a gate's enable then misses setup, a small gate (24 registers or fewer, standing
within a box of 20 um half perimeter) drives its registers straight, and delay buffers go
in front of the clock pin of any such gate while they help the worse of its enable and its
registers.
Registers on a port stay within 25 ps of their clock's mean arrival.
The write data channel has two output slots that beats enter and leave in turn.
A slot loads only when it is empty, which registers alone decide.
From release 1.2 each slot's registers sit behind a clock gate enabled by a register
(``loading``) that holds the slot's load condition, computed a cycle ahead from the next
cycle's line count and slot state; releases 1.0 and 1.1 loaded them through hold
multiplexers.
``dma_wready`` reaches only the slots' valid bits and load registers, the read pointer and
its 18 copies, and the block and context free registers.
Each 16-bit group of data or strobe pins takes its slot through one multiplexer whose select
is that group's copy of the read pointer.
The earlier single output register with a skid register made ``dma_wready`` hold all
288 data and strobe registers, through hold multiplexers, which took about nine stages to
the block-free registers (sign-off of r16, -41.7 ps).
After the tree's repair, registers whose setup slack stays under 10 ps and that the tree clocks
ahead of their clock's mean take delay buffers on their clock pins where that raises the worse
of their capture and launch slack, up to 25 ps after the mean, and timing is repaired again
(*r18 to r20: write data slots, a region that holds, clocks for early registers, and the grid*).
Clock nets are held to 90 ps transition, and data nets to 150 ps in A0 and 110 ps
in B0.
Hold uncertainty is 5 ps in A0 and 10 ps in B0, at SS and FF.

Clock gating
~~~~~~~~~~~~

Every register group that holds data is clocked through a ``clock_gate`` enabled by the
group's load condition, with ``scan_en`` as test enable, so a register is clocked only in a
cycle in which its group may load, or on the earlier, wider condition that the table gives for
some groups (the staging write data on every write-half cycle, for example).
Release 1.1 clocked 13,471 registers in every cycle of the workload (26.0 mW of its 52.7 mW
of standard-cell power), and release 1.2 gates most of them with the groups below.
An enable must come from a register, or from registers through two or three simple gates,
because a gate's clock pin is clocked ahead of its registers by the branch below it.
The ring gates of the ingress are the one exception, with ``rx_axis_tvalid`` through one AND,
and the region table's and IOTLB's write data gates take their enable from the command
register, which ``ctrl_clk`` clocks.
Where the exact load condition is late (a comparator, a macro read or a port deep in the
logic), the gate opens on an earlier, wider condition and the group keeps its hold
multiplexers, which keeps the function exact.
Pipeline data that is read only under its stage's valid bit loads on the valid bit of the
stage it captures from.
Registers with a synchronous reset have ``~rst_n`` in the enable.
A gate drives at most a few tens of registers where its enable comes from a port, so that it
stands among them with a short branch below it: each line of the ingress ring loads through
eight gates of 32 registers, where one gate of 256 ran about 240 ps ahead of its registers and
its enable missed setup by 43 to 79 ps (r32b to r32d).

==================  =======================================  ==========================================  ==========
unit                groups                                   enable, where it is made                    load rate
==================  =======================================  ==========================================  ==========
region table        macro write data (4 x 240), rows         decoded command (3 gates from the command   rare,
                    (4 x 242), address                       register); a register set by each macro     every
                                                             access (rows)                               lookup
IOTLB               macro write data (4 x 90), entries       as the region table                         as above
                    (4 x 91), address
translation unit    E3 to E7 stage fields (about 390 bits)   valid bit of the stage before (register)    every
                                                                                                         packet
context array       keys, candidate, emit, select,           enter, lookup, pick and select valid bits   every
                    group counts                             (registers); candidate and emit keep hold   lookup
                                                             multiplexers
miss handler        command queue entries (4 x 64),          push and pointer (2 gates); counters on     per
                    request data, counters, register         their event's valid bit with hold           command
                    access                                   multiplexers                                or event
staging buffer      slice write data (8 x 128), channel      write half (register), read pipe bits       every
                    (8 x 128), mux and output stages         (registers)                                 second
                    (8 x 128)                                                                            cycle
buffer store        pending record, retire data              grant (1 gate), registered acknowledge      per record
queue state         done flags and first picks (16 x 80),    group event (3 to 4 gates), registered      per
                    ready registers, enables, sweep data     change bit, configuration write, step       completion
DMA engine          write data slots (2 x 304), meta         registered load (``loading``), read state   every beat
                    entries, busy, sync, bind and copy       and valid bits (1 to 3 gates)
                    fields, skid
retire              record stages, used data, skid           valid bits of the stage before; held and    per
                                                             next records keep hold multiplexers         completion
ingress             ring lines (4 x 8 x 32), bind fields,    ``rx_axis_tvalid`` and a registered select  every beat
                    staged contexts, allocation              (one AND); registers
register router     counters, request and response data      event or request valid (registers)          per packet
==================  =======================================  ==========================================  ==========

The groups left on the free clock are named with their reason in each unit's source.
They are registers that a port shows in every cycle, valid or not (``dma_awaddr`` and the
translation fields that feed it from E3 to E7, ``rd_ctx``), groups
whose only load condition is late (the staging address copies, the buffer store's macro
address, the queue state's read-port address copies), groups under 8 bits, valid and control
bits, and the buffer store's record and check registers, which capture ``buf_data`` in most
cycles and which a gate would clock apart from the port budget's reference register.
The bench runs with the inside checks pass on the gated RTL, and sign-off proves the netlist
equal to the gated RTL.
No check compares the gated RTL with the RTL before gating cycle by cycle, and the bench
samples the data ports at their handshakes, so a port value in an idle cycle rests on reading.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk`` domain, both
active low.
Each passes through a two-flop ``reset_sync`` in its own domain with no asynchronous
clear, so assertion and release are both synchronised and the reset is applied
synchronously.
An asynchronous assertion in one domain could otherwise corrupt the crossing logic that
the domain still running reads.
In test mode the pin drives the reset directly.
Only control flops are reset, and datapath and pipeline registers have none.

A core reset alone clears every context, staging, the buffer-store pointers, the IOTLB
and region valid bits, the request and command queues, the counters and the queue
configuration, while the control domain keeps running.
After a core reset the miss handler writes every IOTLB set and region pair invalid,
one address a cycle for 256 cycles, while no context is handed out and commands wait.
A control reset alone clears the control slave, the interrupt logic and any command or
register write not yet handed over, while the datapath keeps running.
When it ends, every request flag is cleared, the request queue is emptied, and every
parked context and every lookup between E4 and E6 replays.
The *virtio_rx interface*, section Resets, gives what each reset shows at the ports.

Modes
-----

================  ===========  ===========  ===========================
mode              scan_en      test_mode    clocks
================  ===========  ===========  ===========================
func              0            0            640 ps and 1,280 ps
shift             1            1            both 10 ns
capture           0            1            both 10 ns
================  ===========  ===========  ===========================

Scan
----

Full scan uses 32 chains, each inside one clock domain.
ASAP7's SDFH flops are swapped in by script, and the chains are stitched by location
after global placement.
With about 18,000 flops (estimate), a chain holds about 18,000 / 32 = 563 flops, and a
shift through it takes 5.6 us at 100 MHz.
The ``ctrl_clk`` domain holds far fewer flops than one chain length, so its chain is
shorter than the others.

Revision B0
-----------

B0 raises hold uncertainty to 10 ps and lowers the data-net transition limit to 110 ps
for the updated aging rules.
It is a script on the routed A0 database.
The macros, the clock tree, flop placement and the RTL stay frozen, and the result is
proved equivalent to A0's netlist, in the same outline and pins, with setup WNS not
negative.

=================================  ==========================================================
B0 rule                            budget at the planned size
=================================  ==========================================================
at most 3% of instances changed    3% of 132,374 = 3,971 instances added, resized or moved
hold buffers under 7% of           7% of 21,242 um² = 1,487 um², about 20,400 BUFx2
cell area                          (0.0729 um²)
=================================  ==========================================================

The instance count is that of ``make b0-budget`` on r25's A0 layout (logic cells and macros,
taps apart), and the cell area that of the same layout.
The instance limit binds first.
Even if every change were a BUFx2 hold buffer, 3,971 buffers would take 290 um², 1.4% of
the cell area.

``make b0`` runs the ECO on A0's final database.
It reads both corners and each mode's constraints followed by the B0 rules, holds every
cell of the clock trees, every register and clock gate and every macro, and repairs hold
and transition on extracted wires in rounds, each one routed and extracted again.
Cells stay where they are and no logic is restructured, so only sizes and new buffers
differ from A0.
The flow's own fill, report and GDS steps then finish B0.
``make b0-budget`` compares the B0 layout with A0's: instances added, removed, resized
or moved against 3%, the area of added buffers against 7% of the cell area, and no
register or clock gate moved, resized or removed.
Each round prints the instances added, resized, moved and removed so far, setup WNS at
SS, hold WNS at SS and FF with the 10 ps uncertainty, and the worst data transition, and
the rounds end when one changes nothing.
``make b0-equiv`` then proves B0's final netlist equal to A0's, register by register and
with every port compared, the scan and test ports included.

B0's sign-off configuration has A0's limits, the B0 rules in every mode, and a frozen
table that holds ports, pins, outline, clock tree and logic to A0's layout.
It states the 10 ps hold uncertainty of ``clk`` and ``ctrl_clk`` as a target of its own,
so the sdc check fails any mode whose constraints leave the B0 rules out.
A copy of the configuration whose shift mode read ``constraints/shift.sdc`` alone, run with
``--only sdc`` on r22's B0 layout, failed as expected::

  FAIL  sdc          32 of 33 items passed, 9007 s
          fail uncertainty/shift: clk hold, ctrl_clk hold: 0.005 ns (above 0 and at least 0.01)

The 110 ps data transition has no key in the configuration.
It is held through the constraints, since ``constraints/b0_aging.sdc`` sets it in every
mode and the electrical check reads each mode's limits from its SDC.

Sizing parameter
----------------

``NUM_CONTEXTS`` sets the number of packet contexts, which are kept in flops because
three units read them every cycle.
The accepted range is 16 to 56, and the block is built with 28.

The first synthesis of the complete RTL, at 48, gave 146,808 cells (*r01: trial synthesis
at full size*).
The sign-off run fits about 110,000 synthesised cells on this machine, so the
datapath and the translation unit were reworked for size with no change of function, and
the context count came down to 32.

The count is measured on the RTL of commit ``f0695e2`` from 16 to 32, by synthesis and by two
bench runs at each setting (*Sizing: context count and the instances that the flow adds*).
The workload, with a buffer for every streamed packet, must reach 990 beats per 1,000 cycles.
The sizing run parks 16 contexts and streams back-to-back 64-byte packets, which must
move one beat per cycle.

=============  ======  ===============  ========  ===============  ==========
NUM_CONTEXTS   cells   cell area (um²)  workload  64 B, 16 parked  holds both
=============  ======  ===============  ========  ===============  ==========
16             84,120  14,568.1         0         0                no
20             86,415  15,012.7         997       334              no
24             88,276  15,396.0         1,000     680              no
28             90,958  15,843.9         1,000     1,000            yes
32             93,045  16,239.6         1,000     1,000            yes
=============  ======  ===============  ========  ===============  ==========

Rates are in beats per 1,000 cycles, and the cell area leaves out the macros.
A 64-byte packet that hits holds its context for about 24 cycles, from its first beat
until it is freed after its last W beat.
Such packets arrive every two cycles, so 12 contexts are in flight, and with 16 parked the
engine needs 28.
The workload mixes longer packets, which need fewer contexts per beat, so it already passes
at 20.

28 is the smallest setting that holds both figures, and the block is built with it.
Releases 1.0 and 1.1 were built with 32, which leaves four contexts spare and costs 2,087
synthesized cells (2.3%) on the RTL of commit ``f0695e2``.

=================  ======================================================================
value              reason
=================  ======================================================================
16 to 56           accepted range
28                 smallest size that moves one beat per cycle at 64 bytes with 16 parked, built
32                 releases 1.0 and 1.1, four contexts spare
=================  ======================================================================

Planned size
~~~~~~~~~~~~

The planned size is the one measured at 32 on r22, in place of the estimate of about
80,000 placed instances.
The flow adds 38,722 instances to the synthesized netlist, net of the synthesized cells
that it takes out.
Taps are counted apart, and fill and decap are not counted.

======================================  ========  ==============================================
item                                    count     added by
======================================  ========  ==============================================
synthesized cells                       94,481    synthesis
timing and slew buffers                 23,910    placement, ``repair_design``, ``repair_timing``
hold buffers                            13,377    ``repair_timing`` after the tree and the routes
clock tree buffers                      1,294     the tree, SRAM clock pins, clock balance
remapped gates                          1,187     ``repair_timing``
port buffers                            857       ``buffer_ports``
tie cells                               301       ``repair_tie_fanout``
useful-skew delay cells                 159       clock gates and port registers
scan output buffers                     31        scan stitching
synthesized cells taken out             -2,394    removed buffers, inverters and rebuilt gates
cells and macros                        133,203
taps                                    15,659    tap and end-cap rows
placed instances, taps included         148,862
======================================  ========  ==============================================

The final layout also holds 68,398 fill and 112,818 decap cells.
The 30,851 scan flops replace synthesized flops and add no instance.
At 28 the synthesized count is 2,018 lower, and the flow's share there has not been
measured.

The block is built at 28 contexts with its registers behind clock gates, and its planned size
is that of r42's layout (commit ``54862c7``), read from the sign-off run of r42 (size and
placement figures) and from its final DEF by ``scripts/cell_budget.py``:

======================================  ========  ========================================
item                                    r42       of which
======================================  ========  ========================================
synthesized cells                       90,936    sign-off count, clock gates included
standard cells placed                   126,000   10,934 hold buffers, 22,388 timing and slew
                                                  buffers, 2,438 clock tree buffers
macros                                  22
taps                                    15,659    tap and end-cap rows
placed instances, taps included         141,681
======================================  ========  ========================================

The final layout of r42 also holds 65,410 fill and 111,115 decap cells.

Protocol models
---------------

The miss, merge, park and replay rules were model-checked in Murphi before the RTL of
``miss_handler`` and ``context_array`` was written.
The message model checks them as messages between contexts, the request queue, firmware
and the ordered command queue.
The pipeline model checks them edge by edge from E3 to E6, with the merge compare at E4,
the merge result at E5 and the decision at E6 with the bypass from the decision one
cycle ahead.
Both check that every parked context's key has a set request flag (or a control reset
that will replay it), that every flag has its request or answer in flight, that no key
has two flags, and that only a parked context holds a flag.
The message model also checks buffer ownership and retirement order.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 10 12 12 8 14 12

   * - model
     - contexts
     - keys
     - IOTLB
     - request queue
     - command queue
     - park cap
     - states
     - time
   * - message
     - 3
     - 2
     - 1 entry
     - 2
     - 2
     - 2
     - 1,233,125
     - 24 s
   * - pipeline
     - 3
     - 2
     - 1 entry
     - 1
     - 1
     - 2
     - 1,689,927
     - 18 s

Both pass with the rules of the *virtio_rx interface*, in one run of ``make model`` on
two threads that took about one minute with the seven naive variants.
Each variant fails on its expected property, and the seven traces are rows M1 to M7 of
the *virtio_rx design review*.

The models forced these decisions, all now in the *virtio_rx interface*, section Misses.

* A flag is cleared only by RESOLVE, FAULT or the end of a control reset, never by a
  replay.
* RESOLVE and FAULT also act on the miss deciding at E6 in the same cycle, overriding
  its decision.
* The bypass from the decision ahead carries only "new request queued".
* The end of a control reset clears flags and empties the request queue first, then
  replays every parked context and every lookup between E4 and E6.
* A context waiting to replay still counts against the park cap and the budget, and a
  replay that misses again is dropped only with reason 8 or by FAULT.
* A lookup at E3 in a command's cycle is not touched by it and sees its result at E4.
* Commands handed over before a control reset survive it, so firmware must accept a
  request whose key has nothing parked.

The models leave out regions, region writes and SYNC, packet lengths, more than one
queue, a second IOTLB way, more than one request held by firmware, the 2:1 crossing, E7
and E8, and the translated address.
The pipeline model also leaves out the staging budget and the buffer slots.
Duplicate requests for one key after a control reset are allowed and not checked.
The message model drops contexts waiting to replay at a FAULT, while the block lets them
replay, so the models do not check the block's rule for that case.

RTL freeze
----------

The RTL was frozen after the bench passed all its runs and the first whole sign-off run (r05)
was made on its layout.
From then on an RTL change needs a reason from a report, a review or a failing test.
It changed for the paths of the routed reports of r06 and r07 (*r06 to r08: timing rework
after the first sign-off run*), which gives the RTL of commit ``77442e6``, and once more for
the write data registers, which then held through multiplexers (commit ``01ba834``, from the
route reports of r12 to r15 in *r09 to r17: pin bands and gate clocks*).
The write data channel then took two output slots, so that ``dma_wready`` holds no data
register (commit ``dc1a22d``, from the whole sign-off run on r16, whose worst setup paths ran
from ``dma_wready`` to the block-free registers and the hold multiplexers). Blocks and contexts
are freed a cycle after their beat leaves (commit ``301a7de``, from the route report of r18),
and the slots load through hold multiplexers instead of clock gates (commit ``7ddf93f``, from the
clock tree stage of r19), in *r18 to r20: write data slots, a region that holds, clocks for
early registers, and the grid*.
virtio_rx is one flat level, so flat timing across a hierarchy does not apply to it.
