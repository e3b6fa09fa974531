r18 to r20: write data slots, a region that holds, clocks for early registers, and the grid
========================================================================================

Three runs of the whole flow (synthesis to final GDS, eight threads) and one trial of the power
grid (four threads), each timed afterwards by ``scripts/route_report.tcl`` (extracted parasitics,
slow and fast corners, mode func). r19 was also timed by the sign-off command's slack,
electrical and clocks checks, the grid trial by its ir check, and r20 went through a whole
sign-off run. The figures are the route report's unless a line says otherwise.

Where r16 stood
---------------

The whole sign-off run on r16 missed setup at SS by 41.7 ps on 543 endpoints. Of them, 313
started at ``dma_wready`` and 174 at ``rx_axis_tvalid``. ``dma_wready`` held all 288 write data
and strobe registers through hold multiplexers and reached the block-free registers through
about nine stages, and the tree clocked those registers 12 to 31 ps ahead of the mean arrival that
the input budgets count from. The register clock arrivals at SS spread from 324 to 499 ps around
a mean of 356 ps, with half of the registers below 350 ps.

Grid trial on the r16 netlist
-----------------------------

Change: M8 and M9 straps 2 um wide (the deck's largest width) at 10.8 um instead of 1.6 um at
21.6 um (``flow/pdn.tcl``), in a separate work folder, on the r16 netlist; the bump points still
fall on straps of their own net.

Result: ``signoff run --only ir`` read VDD 2.58% (was 3.52%) and VSS 4.56% (was 5.39%), both worst
at the request-queue macro in the south-east corner. The VSS drop along the whole south strip
stayed near 15 mV, since the VSS bump rows began 43 um from the south edge, so wider straps alone
could not close VSS. The layout routed with no router violation, and its route report read
setup +10.2 ps, hold +23.5 ps (SS) and +12.1 ps (FF), against -22.5 ps for r16 on the same
netlist; with four threads instead of eight, the placement is not r16's, so this run does not
show how much of that came from the grid.

r18: two output slots
---------------------

Change: the write data channel takes two output slots that beats enter and leave in turn
(commit ``dc1a22d``). A slot loads only when it is empty, which registers decide, and each
16-bit pin group takes its slot through a multiplexer selected by its own copy of the read
pointer, so ``dma_wready`` reaches only valid bits, the pointer copies and the free registers.
The flow also gained a step that clocks input-port registers later (the first form of the step
in r19).

Result: setup -48.2 ps, TNS -2.60 ns, hold +27.5 ps (SS) and +13.4 ps (FF), router DRC 0, 149,309
placed instances, 21,807 um². The worst paths ran from ``dma_wready`` to the read pointer and its
copies (-48.2 ps): ``dma_wready`` still went to the free registers in the engine's core and back.
The worst other paths ran from ``retire_stored`` to ``buf_ready`` (-46.3 ps), where the capture
register was clocked 66 ps before the launch register, and to the write data pins (-34.8 ps).

r19: free a cycle later, and clocks for early registers
-------------------------------------------------------

Changes: blocks and contexts are freed a cycle after their beat leaves, through a register of the
leaving beat (commit ``301a7de``). After the tree's repair, registers whose setup slack stays
under 10 ps and that stand ahead of their clock's mean take delay buffers on their clock pins, one
leaf net's registers together, while that raises the worse of their capture and launch slack and
keeps them within 25 ps of the mean, and timing is repaired again (``flow/cts_post.tcl``).

Result: setup +11.1 ps, TNS 0, hold +27.9 ps (SS) and +12.4 ps (FF), router DRC 0, 150,635 placed
instances, 21,846 um². The step moved 40 groups of registers and left 64 where it did not help.
The sign-off command's checks on this layout (``--only slack,electrical,clocks``; the clocks
check was stopped before it ended)::

  fail setup/func/SS: -0.007477 ns (at least 0), rx_axis_tvalid to u_queue_state.event_high[3]$_DFF_P_/D;
       68 of 66563 endpoints miss, by 0.1508 ns in all
  electrical: 19 of 20 items passed; the port buffer row found nothing to hold (every port had its buffer)

So sign-off read setup 18.6 ps worse than the route report, as on r16 (19 ps).

At the tree of r19 the write data pins read -64 ps and ``buf_ready`` -66 ps, with slot registers
180 um from their pins. Reading the placement showed why: ``flow/scan_swap.tcl`` rebuilt every
flop without its placement group, so the write data region of the floorplan had held only clock
gates since it was made (51 members at the tree of r19). Every earlier record that speaks of
registers held in that region (r12 to r17) describes a region that held none of them. The slots'
clock gates, whose enables come from the engine's core, had also taken delay buffers on their
clocks, which left the slot registers 37 ps after the mean.

r20: the region holds its registers, slots on hold multiplexers, the grid
------------------------------------------------------------------------

Changes: scan flops keep the placement group of the flop that they replace, and the region takes
the slots, their valid bits, the read pointer and its copies and the register of the leaving beat
(630 members); the slots load through hold multiplexers (commit ``7ddf93f``); the grid of the
trial above, bump rows that hold both rails, and the request-queue macro midway between a VDD and
a VSS bump column; the routed repair aims 25 ps above zero instead of 10.

Result: setup +26.0 ps, TNS 0, hold +27.6 ps (SS) and +12.3 ps (FF), router DRC 0, 116 tracks over
the adjusted capacity at global route (no gcell edge short of tracks), 146,089 placed instances
(15,659 taps and 22 macros among them), 21,509 um². At the tree, before routing, the worst setup
slack was -3.4 ps on estimated wires (r19: -68 ps). The clock step moved 39 groups and left 41.
Mean insertion after the tree: clk 395.4 ps, ctrl_clk 381.8 ps.

Sign-off of r20
---------------

The whole sign-off run on r20 (``signoff run signoff/virtio_rx.toml -j 4 --record``) passed
27 checks, among them slack in every mode and corner (54 of 54 items), electrical (19 of 19,
every switching port with its buffer), clocks (24 of 24), DRC (on the 183 windows that it draws of
912; 123,838 markers in 15 rules that stock blocks break too are not judged), LVS, equivalence,
crossings, gatesim, bench, coverage and mutants (29 of 30 and 18 of 20 with the bench before
commit ``e4ea65d``, whose control check kills the survivor ``first_taken`` stuck at 0: 29 of 30
and 19 of 20 in the sign-off function checks with it), and failed static IR drop on VSS::

  fail drop/VSS: 3.5813 % (at most 3), 25.1 mV at u_translation_unit.u_miss_handler.u_request_queue.u_macro (342.248, 20.4)

===========================  ===================  ===================
figure                       r16                  r20
===========================  ===================  ===================
setup WNS at SS, func        -41.7 ps             +26.5 ps
failing setup endpoints      543                  0
worst hold, FF               met                  +11.7 ps
static drop, VDD             3.52%                2.57%
static drop, VSS             5.39%                3.58%
port buffers                 one missing          all present
===========================  ===================  ===================

The VSS drop of the block's grid is at most 17.8 mV (2.5%), and about 16 mV around the request
queue, so the excess at the macro lies in its own joins from its M4 supply pins to M5. They were
not strengthened in this series.

Revision B0 on r20
------------------

``make b0`` repaired data transition to 104.5 ps (5% under the B0 limit) and hold at 10 ps
uncertainty with a 5 ps margin; ``make b0-budget``::

  b0_budget: 110 added, 0 removed, 72 resized, 0 moved
  pass: instances changed 182 (0.14%, limit 3.0%)
  pass: hold buffer area 6.5 um2 (0.03% of cell area, limit 7.0%)
  pass: registers and clock gates moved, resized or removed: 0

The B0 configuration's slack (setup +26.5 ps at SS, hold +6.7 ps at FF with 10 ps
uncertainty), electrical (19 of 19), frozen (6 of 6) and clocks (24 of 24) checks passed
(``signoff run signoff/virtio_rx_b0.toml --only slack,electrical,frozen,clocks``). No whole
sign-off run was made on B0.
