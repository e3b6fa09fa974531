virtio_rx integration notes
===========================

virtio_rx is one flat hard block of the network-emulation tile, one for each 400 Gb/s
port.
It is delivered in two revisions in the same outline, pins and clock tree.
A0 is signed off on the current rules, and B0 is an ECO on A0's routed database for the
updated aging rules.
These notes give what you need to place, connect and time either revision.
The port behaviour is in the *virtio_rx interface*, and the derivation of every budget
here is in the *virtio_rx design plan*.

The block's current layout is that of run r42 (section The layout of run r42), and a figure
measured on it names r42.
The views of release 1.1 come from the layout of run r31, which the clean ``make signoff`` of
commit ``61751ce`` built; the run is recorded in ``runs/r31_clock_balance_and_guides.rst``.
The release ``make signoff`` of commit ``5dba1c9`` (release 1.1, handed over as commit ``8ea47a3``, recorded in
``runs/release_1_1.rst``) rebuilt that layout: its final DEF and netlist of A0 and of B0, and the
LEF, Liberty, SPEF, SDC and netlist views of both revisions, are byte for byte those of r31, and
its GDS files differ from r31's only in the dates of their library and structure records.
A table or sentence that names release 1.1 (the layout of r31) gives figures measured on r31's
build.
Release 1.0 is the layout of run r28, which the release ``make signoff`` of commit
``7bcd774`` and the clean ``make signoff`` of commit ``2e86eda`` built; it is recorded in
``runs/release_1_0.rst``, and the notes name it where they give its history.
The other figures come from run r22, the layout of the RTL of commit ``7ddf93f`` with the flow of
commit ``c6aa368``, and say so; the outline, pins, budgets, grid and modes did not change
after it, while cells, wires and tree did.

The layout of run r42
---------------------

The block's current layout is that of run r42, the clean ``make signoff`` of commit
``54862c7`` (``runs/r38_r42_write_path.rst``).
It carries the repaired write path of the DMA engine (*virtio_rx design plan*, *Write path*) and
is not a release: no run under the release bars was made of it.
It replaces release 1.2 in the same slot: the die, the core rows and every pin's layer, position
and size equal release 1.1's final DEF, which ``make check-outline`` compares against
``runs/release_1_1_outline.txt`` (it passed on the A0 and B0 DEFs of r42).
The clocks, resets, modes, port budgets, grid, scan chains' ports and the reserved M7 tracks do
not change, and nothing changes at the pins.
The ports behave as the *virtio_rx interface* now says: ``dma_bready`` stays high while
``used_ready`` is, W carries a beat in every cycle while beats are staged, and at most 32 bursts
are outstanding (``dma_awid[5]`` is always 0).
Take the new Liberty and SPEF views of both corners, the netlist, LEF and GDS, and time the tile
again with them; the LEF's pins and obstructions are as before.

===============================================  =================  =================
figure (A0, sign-off)                            release 1.2 (r37)  r42
===============================================  =================  =================
power in the workload at TT                      190.5 mW           195.0 mW
standard-cell power in that workload             26.80 mW           31.33 mW
standard-cell area without fill, decap, taps     20,195.5 um²       21,185.5 um²
static IR drop, VDD and VSS                      1.42%, 2.43%       1.40%, 2.47%
setup WNS at SS                                  +17.9 ps           +25.6 ps
hold WNS at FF                                   +12.7 ps           +12.6 ps
port registers from clk's mean arrival at SS     29.3 ps            25.3 ps (limit 32)
mean insertion, clk less ctrl_clk, SS and FF     1.5, -1.1 ps       -0.2, -2.3 ps
===============================================  =================  =================

The workload run that gives the power now writes every packet; the run that measured r37
discarded about 40% of its packets unwritten, so part of the rise is the measurement's.
The slow Liberty view of r42 asks more hold at ``rx_axis_tvalid`` and gives ``dma_wdata[255]``
an earlier output than the block, by more than the read-back's tolerance (Read-back of the
views); both are pessimistic for the tile.

The sections below give release 1.1's figures where they name release 1.1 or r31, and were not
measured again on r42 unless they name r42.

Release 1.2 (the layout of run r37, RTL of commit ``321463e``) set ``NUM_CONTEXTS`` to 28 and put
the registers that release 1.1 clocked in every cycle behind clock gates enabled by their load
conditions (*virtio_rx design plan*, *Clock gating*); the release ``make signoff`` of commit
``b53eb5f`` (``runs/release_1_2.rst``) rebuilt r37's A0 and B0 DEFs byte for byte and passed the
release bars in both revisions.

Views
-----

Each revision is delivered as the files below.
``make views`` writes A0's into ``build/virtio_rx/views/``, and ``make views-b0`` writes
B0's into ``build/virtio_rx/b0_views/``.
``make signoff`` builds both from a clean checkout, with the layout and the ECO before
them.

========  ==================================================  ============================================
view      file                                                content
========  ==================================================  ============================================
GDS       ``virtio_rx.gds``                                   layout, macros merged
netlist   ``virtio_rx.v``                                     routed Verilog netlist, scan chains stitched
LEF       ``virtio_rx.lef``                                   abstract with pins and obstructions
Liberty   ``virtio_rx_slow.lib``, ``virtio_rx_fast.lib``      timing model at each corner
SPEF      ``virtio_rx_slow.spef``, ``virtio_rx_fast.spef``    extracted parasitics
SDC       A0: ``virtio_rx.sdc``; B0: one file a mode          constraints the views were timed with
========  ==================================================  ============================================

==========  ================================  ============================
corner      cells                             Liberty view
==========  ================================  ============================
slow        SS, 0.63 V, 100 C                 ``virtio_rx_slow.lib``
fast        FF, 0.77 V, 0 C                   ``virtio_rx_fast.lib``
==========  ================================  ============================

Each Liberty view is written in a session of its own, with only its corner loaded, from
the final database and an SDC without the ports' driving cells.
The SRAM macros have typical views only, at both corners, with 10% derates either way.
The kit has one set of extraction rules, so the two SPEF files are the same extraction
(on r22 and on r31 they are byte for byte equal), and only the cells' corner differs.
A0's SDC is the functional mode as the flow wrote it on the final layout.
It also holds the layout's early arrival on the two reset pins, which the sign-off
functional mode does not.
The shift and capture modes are in ``constraints/shift.sdc`` and ``constraints/capture.sdc``.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the LEF and the Liberty views from the flow's abstract in two steps.
``scripts/lef_open_tracks.py`` opens M7 over the reserved tracks, as Pins and layers
describes.
``scripts/liberty_derate.py`` gives the clock-to-output arcs the on-chip variation derates of
the block's own SDC, early 0.95 and late 1.05, which the abstract leaves out of them.
The setup and hold arcs carry the derates as the abstract writes them.

``scripts/check_views.py`` reads a views folder back against the final DEF of the same
layout, and ``make check-views`` and ``make check-views-b0`` run it on A0's and B0's views.
It compares the LEF's size, pins and obstructions with the DEF, and times a few ports
through each Liberty view against the block's own timing from the netlist, the corner's
SPEF and the SDC, with a tolerance of 5 ps.

r22's views were written before the two steps, and the read-back failed on their LEF and
both Liberty views.
The two steps were then run on a copy of those views, with the scripts of commit
``21b2216``, and the read-back was run again on the copy (``python3 scripts/check_views.py
DIR --def build/r22/final/virtio_rx.def --work DIR --threads 4``).

============  ==========================================  ==========================================
view          r22 as written                              r22 with the two steps
============  ==========================================  ==========================================
GDS           pass                                        pass
netlist       pass, 133,203 instances                     pass, 133,203 instances
SDC           pass                                        pass
SPEF          pass, 381 unloaded outputs have no wire     pass, 381 unloaded outputs have no wire
LEF           fail, M7 obstructed over the whole block    pass, each reserved track at least 86.8%
                                                          open
Liberty, FF   fail, clock-to-output 12 to 17 ps off       pass, every figure within 2.9 ps
Liberty, SS   fail, clock-to-output 18 to 31 ps off,      fail, clock-to-output within 0.6 ps but
              ``rx_axis_tvalid`` hold 5.9 ps off          ``dma_wdata[255]`` early (5.3 ps),
                                                          ``rx_axis_tvalid`` hold 5.9 ps off
============  ==========================================  ==========================================

The SS view still fails on two figures, and both are pessimistic for the tile.
The view asks 5.9 ps more hold at ``rx_axis_tvalid`` than the block, and gives
``dma_wdata[255]`` its early output 5.3 ps before the block does (442.3 ps against 447.7 ps).
The second miss comes from the abstract writer's own timing and not from the derate step.
On the layout of the clean ``make signoff`` at commit f2764eb, the writer's own undereated
minimum path to ``dma_wdata[255]`` at SS is 485.2 ps, and 0.95 times it is the view's 460.9 ps,
while the block's timer gives the same path 491.5 ps undereated and 467.0 ps derated.
The two timers take the same path, from ``u_dma_engine.rd_copy[15]`` through two inverters
into the B1 pin of the output multiplexer ``_098131_`` (OAI22x1), and part only at that cell,
where the writer gives 8.3 ps with a 12.5 ps output transition and the block's timer 12.3 ps
with 17.1 ps, which also makes the output buffer 1.4 ps slower in the block.
No step after the writer can mend this, so it stays a listed miss of the SS view.
The view lets ``dma_wdata[255]`` change 6.4 ps earlier than the block does, so your hold
check on that output is pessimistic by as much.
Only six ports were read back, so other ports may hold misses of the same kind.

On the layout of release 1.0 (the clean ``make signoff`` of commit ``2e86eda`` and the release
runs of commit ``7bcd774``, the same layout), the early output passes and one hold arc misses:
the SS view asks 259.4 ps of hold at ``rx_axis_tvalid`` where the block's own timing needs 253.9 ps
(5.4 ps apart, over the 5 ps tolerance), in both revisions.
``make hold-trace TRACE_CELLS=_121997_`` times the worst hold path from the port in both timers
(``scripts/port_hold_path.tcl``).
The router, which writes the views, needs 259.37 ps there, the view's own figure, so the writer
reproduces its timer.
The two timers part only at the last cell, the AO32x1 ``_121997_`` into
``u_rx_ingress.pkt_len[3]``: with 0.53 fF of load, below the first load of its tables
(0.72 fF), the router gives its B2 to Y fall an early delay of 12.6 ps before the 0.95 derate and
OpenROAD 18.0 ps, while their late delays agree (18.8 and 18.6 ps).
``csr_arvalid`` (4.0 ps) parts at an AO32x1 with a load of the same size, and the
``dma_wdata[255]`` case above at an OAI22x1, so the pattern is the router's early delay of
small-load arcs.
The view is pessimistic by these amounts: your tile reads up to 5.4 ps more hold need at
``rx_axis_tvalid`` than the block has.
Release 1.0 listed the arc in ``signoff/pending``, since no step after the writer changes the writer's timer.
This miss is a fact of release 1.0 only.

The views of release 1.1 (the layout of r31) pass the read-back: 8 of 8 views for A0 and 8 of 8
for B0, in ``make check-views`` and ``make check-views-b0`` of r31's clean ``make signoff``
(``runs/r31_clock_balance_and_guides.rst``), so release 1.1 has no such miss.
At SS the view asks 254.6 ps of hold at ``rx_axis_tvalid`` where the block needs 251.0 ps
(3.6 ps apart, within the 5 ps tolerance), and gives ``dma_wdata[255]`` its early output 4.6 ps
before the block does (463.0 ps against 467.6 ps), also within the tolerance.
Both differences are pessimistic for the tile, by these amounts.
The other figures of the six ports are within 0.4 ps at SS and within 2.1 ps at FF, where
``dma_wdata[255]``'s early output again differs most.
B0's read-back gives the same differences to 0.1 ps.
The LEF leaves each reserved M7 track open over at least 86.8% of the block's height, as on r22.
The read-back times six ports only, so its pass does not rule out a larger difference at another
port.
``signoff/pending`` was empty at commit ``5dba1c9``.

The views of r42 fail the read-back at SS on the same two figures, 7 of 8 views passing in
``make check-views`` and ``make check-views-b0`` of r42's clean ``make signoff``.
The SS view asks 262.2 ps of hold at ``rx_axis_tvalid`` where the block needs 255.4 ps (6.8 ps
apart), and gives ``dma_wdata[255]`` its early output at 445.8 ps against the block's 452.9 ps
(7.1 ps before it); both are pessimistic for the tile by these amounts, and B0's views give the
same figures.
The port's worst hold path, timed in both timers on r42's views (``scripts/port_hold_path.tcl``,
as ``make hold-trace`` runs it), parts only at its last cell, the AO332x1 ``_142914_`` into
``u_buffer_store.g_macro[0].mem_addr[3]`` with 0.50 fF of load, below the first load of its
tables: the router's early arrival is 146.35 ps, through the A2 input, and the read-back's timer's
152.53 ps, through C2. It is the pattern of release 1.0, the router's early delay of small-load
arcs. The early output takes the same path in both timers, from ``u_dma_engine.rd_copy[15]``
through three inverters into B1 of the output multiplexer ``_108910_`` (OAI22x1, 0.41 fF of load),
as on r22: the router's earliest arrival is a rising output at 445.97 ps, with 8.23 ps through the
multiplexer, and the read-back's timer's a falling one at 452.92 ps, with 11.94 ps through it.
That trace used a copy of ``scripts/port_hold_path.tcl`` that reports the minimum path to the
output port, run by hand and not kept.
Both rows stand in ``signoff/pending``.
The fast views pass, with every figure of the six ports within 3.6 ps.

B0's views read back as A0's do once the check takes B0's hold uncertainty of 10 ps.
B0's SDC gives 5 ps a clock and then 10 ps on all clocks, and the read-back of that clean run
kept the first, so every hold figure of the block read 5 ps above the view; the read-back now
takes the last statement, as the timer does.
B0's Liberty views are written from B0's final SDC, which holds the aging rules, and, like
A0's, their hold arcs leave the clock uncertainty to your tile's constraints.

The Liberty views hold the block's derates, so leave the block's cell out of your tile's
derates, or its clock-to-output arcs are derated twice::

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */virtio_rx]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */virtio_rx]

With a global derate of 0.95 and 1.05 on the tile's side, ``dma_awvalid`` reads 595.0 ps
late and 458.9 ps early at SS without these lines, and 566.6 ps and 483.1 ps with them, as
with no tile derate.
Neither changes the setup and hold arcs, since a derate of cell delays leaves timing
checks alone.
These figures come from the script's timer step on the copy above, run by hand with the
tile derates added to its wrapper constraints.

Clocks
------

=============  ===========  ================================================
clock port     period       ports it clocks
=============  ===========  ================================================
``clk``        640 ps       stream, buffer and used records, AXI4 write, scan
``ctrl_clk``   1,280 ps     AXI4-Lite control port, ``irq``
=============  ===========  ================================================

``ctrl_clk`` must be synchronous to ``clk`` at a 2:1 ratio with rising edges aligned at
the block's pins, because the crossings inside are timed as synchronous paths with no
synchroniser.
The block balances the mean insertion delay of its two trees to within 10 ps, so the
tile only has to bring both rising edges to the pins together.
Both clocks carry 20 ps of setup uncertainty, and 5 ps of hold uncertainty in A0 and
10 ps in B0.
In shift and capture both clock pins are driven at 10 ns.

=================================  ==============  ==============  ==========
mean insertion (release 1.1)       SS              FF              limit
=================================  ==============  ==============  ==========
``clk``                            381.2 ps        231.0 ps
``ctrl_clk``                       381.2 ps        233.0 ps
difference, ``clk`` less ctrl      -0.0 ps         -2.0 ps         10 ps
=================================  ==============  ==============  ==========

The table is ``make clock-balance`` on the final layout of r31 in its clean ``make signoff``
(release 1.1, the layout of r31), timed with each corner's parasitics; both corners pass
(on r22: 1.6 ps at SS and -5.2 ps at FF).

Port timing
-----------

The port budgets count from the block's own clock, not from its clock pin.
Each input and output delay is given against the clock's arrival at a reference register,
the register whose arrival stands nearest the clock's mean insertion delay.
The flow chooses that register again on the routed wires, and sign-off chooses it afresh
on the final layout at each corner.
For the tile this means that the registers that launch into the block and capture from
it are taken as clocked at the block's mean insertion delay, about 381 ps after the clock
pin at SS on release 1.1 (the layout of r31).
Clock the tile's neighbouring registers that late, or take the difference from the
budgets below.
The Liberty views count from the clock pin, so a tile timed with them sees the insertion
delay itself.

Every input is characterised with a BUFx4_ASAP7_75t_R driver and every output with a
4 fF load.
The minimum input and output delay is 0 ps everywhere.

===========================  ================================  ==========  ===========
interface                    ports                             clock       max delay
===========================  ================================  ==========  ===========
packet stream                ``rx_axis_*``                     clk         260 ps
buffer and used records      ``buf_*``, ``used_*``             clk         290 ps
AXI4 write                   ``dma_*``                         clk         320 ps
AXI4-Lite and interrupt      ``csr_*``, ``irq``                ctrl_clk    600 ps
scan, functional mode        ``scan_in``, ``scan_out``         clk         192 ps
scan and test, test modes    all ports but the clocks          10 ns       3,000 ps
===========================  ================================  ==========  ===========

==========  ======  =====================================================  ============
clock       corner  reference register on release 1.1                      ports on it
==========  ======  =====================================================  ============
clk         SS      ``u_queue_state.g_queue[238].drop_stored[3]``          968
clk         FF      ``u_staging_buffer.g_half[1].g_slice[1].wdata_q[40]``  968
ctrl_clk    SS      ``u_csr.csr_rdata[2]``                                 115
ctrl_clk    FF      ``u_csr.ar_addr[14]``                                  115
==========  ======  =====================================================  ============

The names are those of the sign-off run's functional SDC as it resolved them at each corner
(``effective.sdc`` of A0's sign-off run in r31's clean ``make signoff``, release 1.1).

The reference registers are chosen on each layout, so their names change from run to
run.
Every output but ``scan_out`` comes straight from a flop.
The reset pins are asynchronous, and each is bound to one period of its clock from the
pin to the first stage of its synchroniser, with the clock latency left out.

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

The counts are those of r22's LEF and DEF, which agree on every pin's layer, edge and
place; the read-back of release 1.1's LEF counts the same pins on each edge.
The block is 376.11 x 236.79 um on r22 and on release 1.1, and each pin stands on a track of
its layer.

The scan pins stand on the south edge in pairs, one pair under each chain's strip of
flops.
The south edge, less 4 um at each corner, is cut into 32 equal strips, 11.50 um wide on
r22's outline, one a chain from west to east.
``scan_in[i]`` stands at a quarter of strip i and ``scan_out[i]`` at three quarters, on
the nearest free M5 track, and the clocks, resets, test controls and the control port
take the free tracks between them.
Release 1.1 has this placement (it came in with run r23): in r31's final DEF each of the 64
scan pins is on M5 on the south edge, within 0.024 um of its point.
On r22 the 64 scan pins stood in two groups under the west half of the south edge.

The block routes signals on M1 to M7, and M8 and M9 inside it carry only its power mesh.
Every third vertical M7 track is reserved for the tile's buses.
The block's own wires keep off those tracks, which are broken where the supply stacks
from M6 to M9 land on M7 and under the M7 straps of the request queue's register file grid.

The LEF obstructs M7 in strips between the reserved tracks and leaves each reserved track
open, with M7's wire width and spacing to either side of it, so that a tile wire on the
track is legal next to the strips.
The strips are written with M7's wire width as their design-rule width.
The kit's technology LEF takes an obstruction's own width for spacing, so without it a
strip would call for the wide-metal spacing of 0.072 um and close the track beside it.
Where the block has M7 metal within spacing of a reserved track, the LEF obstructs that
metal at its true size as well.
This metal is the supply stacks, the register file grid's M7 straps, and the block's wires
and vias near the stacks.

=========================================  ====================================
M7 reservation                             value
=========================================  ====================================
track pitch, reserved pitch                0.064 um, 0.192 um
first reserved track, x from block origin  0.016 um
reserved tracks across the block           1,959 of 5,877 (r22 and release 1.1)
least share under the flow's blockages     82.7% of the block's height (r22 and
                                           release 1.1)
M7 width, spacing, wide spacing            0.032 um, 0.032 um, 0.072 um
open width of a reserved track in the LEF  0.096 um, strips 0.096 um wide
reserved tracks clear over the whole       1,605 of 1,959 (r22), 1,658 of 1,959
height, with spacing                       (release 1.1)
least share of a track clear, with         84.3% of the block's height (r22 and
spacing                                    release 1.1)
block shapes obstructed at true size       1,912 (r22), 1,615 (release 1.1)
=========================================  ====================================

The r22 figures are those that ``scripts/lef_open_tracks.py`` printed on r22's LEF and
final DEF (commit ``21b2216``).
The release 1.1 figures are those it printed in ``make views`` of r31's clean ``make signoff``,
on the abstract's LEF and r31's final DEF, and it printed the same figures when run again on
r31's views LEF and final DEF.
The reserved tracks and the least share under the flow's blockages of release 1.1 are those of
r31's floorplan check in the same run.
The flow blocks each reserved track for the block's router over at least 82.7% of the
height, and the block's metal leaves more of it clear.
The script's measure of a track's clear share keeps the block's metal at its spacing, so it
reads lower than the read-back, which counts only metal on the track (86.8% on r22 and on
release 1.1).
A bus that crosses the block on M7 can use the 1,658 clear tracks of release 1.1.
The other 301 are broken where the block has M7 metal within spacing of them, which the LEF
obstructs at its true size, and M8 above them is obstructed, so a bus cannot cross the block
on them.
The strips' design-rule width has not been tried with a tile router, so see on the tile's
first route that its buses take the reserved tracks beside the strips.

Power
-----

The block's power mesh is on M8 (horizontal) and M9 (vertical), and you feed it from the
tile's bumps through M9.
The block's sign-off takes ideal supplies at the bump points below, on the M9 straps.

=========================================  ==================================================
bump plan                                  value
=========================================  ==================================================
supplies                                   VDD, VSS
bump pitch, each rail                      43.2 um in x and in y
VDD points                                 45, at x = 8.76 um + k x 43.2 um for k = 0 to 8
VSS points                                 40, at x = 27.76 um + k x 43.2 um for k = 0 to 7
rows, both rails                           y = 21.6, 64.8, 108.0, 151.2 and 194.4 um
=========================================  ==================================================

Each row holds both rails in turn, on every fourth strap of each net.
The specification's limit on static IR drop is 3% of the supply on each rail.
The drops of the levels add, so the block's own drop and the tile's drop from its supply
to these bump points share the 3%.

==============  =====================  ================================
rail            block's own drop       left for the tile at the bumps
==============  =====================  ================================
VDD             1.40% (9.8 mV)         1.60%
VSS             2.47% (17.3 mV)        0.53%
==============  =====================  ================================

The drops are those of A0's sign-off run in r42's clean ``make signoff``, on its workload at TT,
where the block draws 195.0 mW (release 1.1, r31: 1.63% and 2.61% at 216.4 mW).
B0's sign-off run in the same ``make signoff`` reads the same drops.
VSS is worst at the request queue's register file, VDD at a clock buffer of a macro along the
north edge (x 158.6 um, y 230.9 um).
The VSS share left for the tile is small, so feed VSS to this block from bumps with
little grid between them and the points above.
The analysis adds 3 mW to each 256x128 and 64x256 macro and 1 mW to the 64x64, on top of
the power that their Liberty views give for the workload.

Scan and test modes
-------------------

================  ===========  ===========  ===========================
mode              scan_en      test_mode    clocks
================  ===========  ===========  ===========================
func              0            0            640 ps and 1,280 ps
shift             1            1            both 10 ns
capture           0            1            both 10 ns
================  ===========  ===========  ===========================

The block has 32 scan chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, each inside one
clock domain, with shift at 100 MHz.
Each scan flop passes its inverted state along the chain, from its scan input to its
inverted output, so the tester's patterns follow each flop's position.
Clock gates take ``scan_en`` as test enable.
In test mode the reset pins drive the resets directly, past the synchronisers.

================================  ====================================
chains on release 1.1             flops
================================  ====================================
31 chains on ``clk``              983 each, 976 in chain 31
1 chain on ``ctrl_clk``           391, chain 21
all chains                        30,857
================================  ====================================

The longest chain shifts in 9.83 us at 100 MHz.
``make scan-shift`` shifted every chain of r31's final netlist (release 1.1) in its clean
``make signoff``, and each chain gave its bits back after exactly its length.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctrl_rst_n`` the ``ctrl_clk`` domain.
Both are active low and are synchronised inside, on assertion and release, so each
clock must run while its reset pin is low.
The synchronised reset falls at the second rising edge of the domain's clock after the
pin falls, the outputs change at the third, and the reset ends two cycles after the pin
rises.
At power-up assert both pins, run both clocks for at least three ``ctrl_clk`` cycles,
and release them in either order.

Either reset may be asserted alone, in mid-traffic.
A core reset alone forgets every posted buffer record and ends every packet in flight
without a used record.
After it, the block spends 256 ``clk`` cycles clearing its IOTLB and region entries,
with ``rx_axis_tready`` low and commands written to CMD waiting, so the stream source
and firmware simply wait on the handshakes.
Firmware then enables the queues and writes the IOTLB and region entries again.
A control reset alone leaves the datapath running, and when it ends every parked packet
replays and asks again for its translation.
The *virtio_rx interface*, section Resets, gives what each reset shows at the ports.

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

Known difference from the specification
---------------------------------------

Both revisions of release 1.0 share one difference from the *virtio_rx interface* (Drops at a
miss).
While a parked context's replay is in flight, the specification still counts its staging blocks
against the 96-block budget, and the RTL does not.
A new miss of the same queue that decides two cycles after the replay is picked, while the
budget is full, is therefore parked instead of dropped with reason 6.
Its packet is delivered once firmware serves the request, in place of a zero-length used record
with the drop flag, and parked contexts can hold 97 of the 128 staging blocks for a while.
The directed run ``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count`` shows it; the
*virtio_rx design review* gives the cycles.
The RTL of commit ``06b3872`` counts the replaying context until its replay decides, and
``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count +test=park_cap_lower`` passes on that commit
(run r30).
Commits ``61751ce`` (r31) and ``5dba1c9`` (release 1.1) hold that RTL unchanged, so release 1.1
does not have this difference, and it stays a difference of release 1.0.
The directed run was not run again on r31.

Revision B0
-----------

B0 is an ECO on A0's routed database for the updated aging rules, made by ``make b0``.
It raises hold uncertainty to 10 ps and lowers the data-net transition limit to 110 ps,
and repairs both by adding buffers and resizing cells in place.
The outline, pins, pin layers, M7 reservation, power grid, clock tree, registers and
macros are A0's, so you can place either revision in the same slot and swap the views.
``make b0-equiv`` proves B0's netlist equal to A0's.

=================================  =====================  =====================
item                               A0                     B0
=================================  =====================  =====================
hold uncertainty                   5 ps                   10 ps
data-net transition limit          150 ps                 110 ps
clock-net transition limit         90 ps                  90 ps
views folder                       ``build/virtio_rx/     ``build/virtio_rx/
                                   views/``               b0_views/``
SDC in the views                   functional mode        one file a mode, with
                                                          the B0 rules
=================================  =====================  =====================

=============================================  =============================================
B0 of release 1.1                              figure
=============================================  =============================================
instances changed (``make b0-budget``)         216 of 131,012 (0.16%): 144 hold buffers
                                               added, 72 cells resized, none moved
added buffer area                              8.5 um² (0.04% of cell area)
worst data transition                          103.2 ps at SS, limit 110 ps
setup WNS, SS                                  +12.9 ps
worst hold, FF, 10 ps uncertainty              +5.9 ps
B0 netlist against A0's (``make b0-equiv``)    EQUIVALENT, register by register
=============================================  =============================================

On r42 the same ECO changed 167 of 126,022 instances (0.13%: 106 added, 61 resized, none moved),
with 6.2 um² of added hold buffers; B0's sign-off run gave a worst data transition of 99.8 ps at SS,
setup +26.5 ps at SS and hold +7.6 ps at FF with 10 ps uncertainty (SIGNOFF PASS,
``runs/r42_b0_excerpt.txt``), and ``make b0-equiv`` EQUIVALENT.

The table's figures are those of release 1.1, the layout of r31: B0's sign-off run in r31's clean
``make signoff`` (``signoff run signoff/virtio_rx_b0.toml -j 12 --record``, SIGNOFF PASS, its
frozen check among the passes, ``runs/signoff_b0_excerpt.txt``) and the own checks of the same
``make signoff``; ``runs/r31_clock_balance_and_guides.rst`` gives the ECO's rounds.
The lock check did not run there (not applicable, as no locked limits lay beside the clone).
The read-back of B0's views passes, 8 of 8 views (Read-back of the views).
On r22 the ECO changed 310 instances and moved one register by a site; from commit
``b20862e`` on it locks every held cell through its repair, and it moved none on release 1.0
or on release 1.1.
