virtio_rx integration notes
===========================

virtio_rx is one flat hard block of the network-emulation tile, one for each 400 Gb/s
port.
It is delivered as an A0 revision, signed off on current rules, and a B0 revision for
the updated aging rules, both in the same outline and pins.
These notes give what you need to place and connect it.
The port behaviour is in the *virtio_rx interface*, and the derivation of every figure
here is in the *virtio_rx design plan*.

Views
-----

Each revision is delivered with the views below, built by ``make`` from the
repository.

==========================  ============================================================
view                        content
==========================  ============================================================
GDS                         layout, macros merged
LEF                         abstract with pins, obstructions and the M7 reservation
Liberty                     timing model at the slow (SS) and fast (FF) corners
netlist                     routed Verilog netlist, scan chains stitched
SPEF                        extracted parasitics at both corners
SDC                         one constraint file per mode (func, shift, capture)
==========================  ============================================================

B0 also comes with its ECO script and the record of its rounds.
B0 is equivalent to A0's netlist, so you can swap the views without changing the
connections.

Clocks
------

=============  ===========  ================================================
clock port     period       ports it clocks
=============  ===========  ================================================
``clk``        640 ps       stream, buffer and used records, AXI4 write
``ctrl_clk``   1,280 ps     AXI4-Lite control port, ``irq``
=============  ===========  ================================================

``ctrl_clk`` must be synchronous to ``clk`` at a 2:1 ratio with rising edges aligned at
the block's pins, because the crossings inside are timed as synchronous paths with no
synchroniser.
The block balances the mean insertion delay of its two trees to within 10 ps.
Both clocks carry 20 ps of setup uncertainty, and 5 ps of hold uncertainty in A0 and
10 ps in B0.
You time the control port and ``irq`` against ``ctrl_clk`` at the block's boundary.
In shift and capture both clock pins are driven at 10 ns.

Port timing
-----------

Every input is characterised with a BUFx4_ASAP7_75t_R driver and every output with a
4 fF load.

==============================  ===========  =====================
interface                       clock        external delay
==============================  ===========  =====================
packet stream                   clk          260 ps
buffer and used records         clk          290 ps
AXI4 write                      clk          320 ps
AXI4-Lite and interrupt         ctrl_clk     600 ps
scan and test inputs            test clock   30% of the test period
==============================  ===========  =====================

Every output but ``scan_out`` comes straight from a flop.
The resets are asynchronous at the pins.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk`` domain.
Both are active low and are synchronised inside, on assertion and release, so each
clock must run while its reset pin is low.
The synchronised reset falls at the second rising edge of the domain's clock after the
pin falls, the outputs change at the third, and the reset ends two cycles after the pin
rises.
Either may be asserted alone, in mid-traffic.

Connect the resets of the neighbouring blocks as follows, so no transfer is owed across
a reset.

=======================================  =================
neighbour                                reset with
=======================================  =================
packet stream source (AXI4-Stream)       ``rst_n``
host AXI4 slave                          ``rst_n``
AXI4-Lite master                         ``ctrl_rst_n``
virtqueue fetcher                        ``rst_n``
used-record sink                         ``rst_n``
=======================================  =================

A core reset forgets every posted buffer record and ends every packet in flight without
a used record.
After ``rst_n`` is released, the block spends 256 ``clk`` cycles clearing its IOTLB and
region entries.
In that time ``rx_axis_tready`` stays low and commands written to CMD wait, so the
stream source and firmware simply wait on the handshakes.
The stream source then starts with a first beat, and firmware enables the queues, and
writes the IOTLB and region entries, again.
A control reset alone leaves the datapath running, and when it ends every parked packet
replays and asks again for its translation.
At power-up assert both pins, run both clocks for at least three ``ctrl_clk`` cycles,
and release them in either order.

Pins and layers
---------------

=======  ==========================================================  =====  =======
edge     interfaces                                                  pins   layers
=======  ==========================================================  =====  =======
west     packet stream                                               315    M4, M6
north    buffer records, used records                                196    M5
east     AXI4 write                                                  393    M4, M6
south    AXI4-Lite, interrupt, clocks, resets, scan and test         185    M5
=======  ==========================================================  =====  =======

The block routes signals on M1 to M7.
Every third track of M7, which runs vertically at a 64 nm pitch, is left free inside
the block for the tile's buses.
M8 and M9 inside the block carry only its power mesh.

=========================================  ==========================
M7 reservation                             value
=========================================  ==========================
first reserved track, x from block origin  0.016 um, then every 0.192 um
reserved tracks across the block           1,959 of 5,877 vertical M7 tracks
=========================================  ==========================

Power
-----

The block's power mesh is on M8 (horizontal) and M9 (vertical), and you feed it from the
tile's bumps through M9.
Static IR drop inside the block stays under 3% of the supply on each of VDD and VSS.
The block is one flat level and takes that whole limit, so the tile's grid above it
adds its own drop on top.
The analysis adds 3 mW to each 256x128 and 64x256 macro and 1 mW to the 64x64 on top of the
power that their Liberty views give for the workload.

=========================================  ==========================
bump plan                                  value
=========================================  ==========================
bump pitch, each rail                      43.2 um in x and in y
supplies on the bumps                      VDD, VSS
bump points over the block, on M9          45 VDD on every fourth VDD strap from x 8.76 um and 40 VSS on every fourth VSS strap from x 27.76 um, both in the rows y 21.6 to 194.4 um, so that each row holds both rails in turn
=========================================  ==========================

Scan and modes
--------------

================  ===========  ===========  ===========================
mode              scan_en      test_mode    clocks
================  ===========  ===========  ===========================
func              0            0            640 ps and 1,280 ps
shift             1            1            both 10 ns
capture           0            1            both 10 ns
================  ===========  ===========  ===========================

The block has 32 scan chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, each inside one
clock domain, with shift at 100 MHz.
One chain holds the ``ctrl_clk`` flops and the other 31 share the ``clk`` flops evenly.
A chain holds about 563 flops (estimate from the planned flop count).
Clock gates take ``scan_en`` as test enable.
In test mode the reset pins drive the resets directly, past the synchronisers.

Revision B0
-----------

B0 is an ECO on the routed A0 database for the updated aging rules.
It raises hold uncertainty from 5 ps to 10 ps and lowers the data-net transition limit
from 150 ps to 110 ps.
The macros, the clock tree, flop placement and the RTL are frozen, at most 3% of
instances are added, resized or moved, hold buffers take under 7% of cell area, and
setup WNS stays non-negative.
The outline, pins, pin layers and the M7 reservation are those of A0, so you can place
either revision in the same slot.
