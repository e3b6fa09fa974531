r09 to r17: pin bands and gate clocks
=====================================

Nine runs of the whole flow (synthesis to final GDS, eight threads, r17 four) on the RTL of
commit ``77442e6`` (r09 to r15) and of commit ``01ba834`` (r16 and r17), each timed afterwards
by ``scripts/route_report.tcl`` (extracted parasitics, slow and fast corners, mode func). r09
was also timed by the sign-off command's slack and electrical checks (``--only
slack,electrical``), and r16 went through a whole sign-off run and the B0 ECO. The figures below
are the route report's unless a line says otherwise.

r09: outline sized again
------------------------

The floorplan check of the CI run failed on the frozen outline, which had been sized for the
86,319 cells of the r05 netlist::

  FAIL: utilization at floorplan 57.22% (target 56.0 +- 1.0)

``flow/floorplan.py`` sized the outline again from the current netlist (95,184 cells): core
371.790 x 232.470 um, 56.00%. With no other change, r09 gave setup -58.9 ps, TNS -13.9 ns and over
400 violating endpoints, hold +21.7 ps (SS) and +3.4 ps (FF), router DRC 0, 98 tracks over the
adjusted capacity (all with free tracks), 149,093 placed instances and 21,932 um² of standard
cells.

The sign-off run of r09 read setup 6 ps worse than the route report::

  fail setup/func/SS: -0.064871 ns (at least 0), rx_axis_tvalid to
       u_rx_ingress.g_ring[3].u_ring_gate.u_icg/ENA; 479 of 66472 endpoints miss, by 10.28 ns in all
  fail output_setup/func/SS: -0.005393 ns (at least 0), u_dma_engine.dma_wlast$_DFFE_PP_/QN to dma_wlast

It found nothing under the pending rows for test-mode hold and port buffers, so those rows were
removed.

The worst paths had three causes. The ingress ring gates and the write data gates take their
enables from ``rx_axis_tvalid`` and ``dma_wready``, whose pins stood at one end of bands 200 um
long, so each enable crossed about 100 um of inverters. Every clock gate's clock pin arrived about
140 ps before its registers (a gate's clock at 274 ps against a mean of 413 ps): the tree builder
clocks the gate from a leaf and buffers its branch, so its enable loses that time. And the
repairs of the flow, which time on estimated wires, stopped at -100 ps at global route.

r10: pin bands, gate clocks and the routed repair
-------------------------------------------------

Changes: the write data and stream pins stand in bands at 0.28 um a pin with their valid and
ready pins at the centre (``flow/pins.tcl``); a clock gate whose enable misses setup after the
tree drives its registers straight if they are 24 or fewer, and takes delay buffers in front of
its clock pin while they help (``flow/cts_post.tcl``); a timing repair on extracted wires after
detailed routing and high effort for the router's repairs (``tools/``).

Result: setup -7.5 ps, TNS -0.02 ns, 13 endpoints; hold +26.2 ps (SS) and +12.3 ps (FF); 84 tracks
over capacity; 151,570 instances, 21,873 um². But the routed check found 273 clock pins over the
90 ps limit (up to 187 ps): groups of write data registers driven straight by a gate that stood
far from them. The delays also left the write data, strobe and retire registers up to 129 ps
after the mean clock arrival, which the sign-off clock check allows port registers only within
5% of the period.

r11: discarded
--------------

Two flows wrote the r11 build folder at once, so its layout is not one run's, and its figures are
not kept.

r12: the port register window
-----------------------------

Changes: registers on a port keep their clock within 25 ps of the mean; the write data and
strobe registers are listed as clocked apart under ``[[timing.offset]]`` and left out of that
window; the routed repair aims 10 ps past zero.

Result: setup -14.3 ps, TNS -0.11 ns, 29 endpoints; hold +26.0 ps (SS) and +11.7 ps (FF); no clock
slew violation; 152 tracks over capacity; 150,824 instances, 21,857 um². Every violation was in
the write data stage::

  u_dma_engine.g_w_gate[2].u_w_gate.u_icg/ENA   -14.29
  dma_wdata[11] (output)                         -6.95
  dma_wdata[218] (output)                        -6.92

Per gate, the enable slack and the worst output slack of its registers added up to between -2
and +48 ps, so clock skew alone could not close every gate. The output paths were long: 100 ps of
clock to output and then an output buffer and four inverters, because placement had drawn the
registers toward the line store, away from their pins.

r13: a region for the write data registers
------------------------------------------

Changes: the write data and strobe registers and their gates are placed in a region 15 um deep
along their pin band (``flow/pins.tcl``).

Result: no output path missed any more, but setup was -44.6 ps, TNS -0.26 ns, 23 endpoints, with
29 clock pins over the slew limit (up to 314 ps): a gate whose registers stood too far apart for
its own drive had got one buffer at their centre, far from the gate. Hold +20.0 ps (SS) and
+10.0 ps (FF); 53 tracks over capacity; 147,621 instances, 21,669 um².

r14: gates moved to their registers
-----------------------------------

Changes: a small gate moves to its registers' centre before it drives them straight.

Result: setup -199.3 ps, TNS -53.1 ns, 69 clock pins over the slew limit. A moved gate left its
tree leaf and the delay buffers in front of it far behind, so the delay chains themselves had
slews of 230 to 300 ps. The change was taken out.

r15: small gates that stand among their registers
-------------------------------------------------

Changes: in place of the moves and the centre buffer, a gate drives its registers straight only
if it and they fit in a box of 20 um half perimeter; otherwise it keeps the tree builder's branch.

Result: setup -54.9 ps, TNS -1.51 ns, 140 endpoints; hold +26.3 ps (SS) and +12.5 ps (FF); no clock
slew violation; 60 tracks over capacity; 148,179 instances, 21,676 um². The write data gates now
kept their branches, 120 to 217 ps deep, and the delays in front of them stopped because the
estimated slack of their registers' inputs got worse. Per gate, the enable and the worst output
summed to as little as -57 ps.

r16: hold multiplexers on the write data registers
--------------------------------------------------

Five runs had shown that a clock gate whose enable comes from ``dma_wready`` cannot meet setup at
this clock: the enable must settle a setup time of about 50 ps before the gate's own clock,
which the tree sets 90 to 220 ps ahead of the registers. RTL commit ``01ba834`` loads the 288 data
and strobe registers and the block and context copies through hold multiplexers on the ordinary
tree, with the same cycle behaviour (bench 12 of 12, 1,000 beats per 1,000 cycles, 8 cycles hit
to AW). 95,461 synthesized cells, SLVT 9.87%.

Result: setup -22.5 ps, TNS -2.37 ns, 348 endpoints; hold +22.1 ps (SS) and +11.1 ps (FF); no
clock slew violation; router DRC 0; 69 tracks over capacity; 147,663 instances, 21,607 um². The
floorplan check passes (56% at floorplan, pins, chains, layers and the M7 reservation).

Worst paths::

  u_dma_engine.block_free[4]/D              -22.54   dma_wready through w_accept
  u_context_array.pick_ctx[0]/D             -16.53
  u_dma_engine.g_w_data[6].data[10]/D       -16.12   dma_wready to the hold multiplexer
  u_dma_engine.w_block[1]/D                 -15.88
  u_rx_ingress.avail[7]/D                   -15.81

210 of the 348 endpoints are write data registers: ``dma_wready`` reaches their multiplexers
through nine stages (about 230 ps), and the tree clocks them up to 32 ps before the mean, so
they lose what the gate's setup no longer costs. r16 is the layout of the whole sign-off run
and of the B0 ECO below.

Whole sign-off run on r16
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/virtio_rx.toml -j 4 --record`` read setup 19 ps worse than the route
report, so the routed repair's margin of 10 ps was too small::

  fail setup/func/SS: -0.041656 ns (at least 0), dma_wready to u_dma_engine.block_free[4]$_DFF_P_/D;
       543 of 66453 endpoints miss, by 8.883 ns in all
  fail port_buffers: 1 ports meet logic with no buffer or pad between: csr_wdata[30]
  fail drop/VDD: 3.5239 % (at most 3), 24.7 mV at u_translation_unit.u_miss_handler.u_request_queue.u_macro (347.868, 20.4)
  fail drop/VSS: 5.3884 % (at most 3), 37.7 mV at u_translation_unit.u_miss_handler.u_request_queue.u_macro (347.868, 20.4)
  fail input_delay/func: ctrl_rst_n, rst_n: set_input_delay lacks -max -fall and -max -rise

The verdict line::

  SIGNOFF FAIL virtio_rx (not signed off): 22 passed; failed: crossings, ir, drc, slack,
  electrical, sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

It found nothing under the pending rows for output setup, the reset crossing, the two
supply-stack DRC rules and the record, which were removed; the run wrote ``runs/signoff.csv``.
DRC passed on the 183 of 912 windows that it drew. Hold passed in every mode and corner, the clock check passed (port registers within
the window of the mean), and so did lock, size, design, structure, placement, grid, LVS,
equivalence, bench, RTL, coverage, power, parasitics, corners, macros, gatesim and routing. The
constraint failure comes from the reset pins' early arrival in the functional mode; it moved to a
file that only the layout reads (commit ``fdbd0c2``), and the early run on a placed DEF of that
commit passed sdc, constrained and exceptions.

r17: a bound on the tree's skew
-------------------------------

Changes: the tree builder's skew limited to 40 ps, so that port registers stay near the mean.

Result: setup -47.7 ps, TNS -8.07 ns, over 400 endpoints; hold +26.6 ps (SS) and +13.1 ps (FF); 96
tracks over capacity; 148,601 instances, 21,688 um². The builder reported that the limit left no
room (it keeps 51 ps back for later cells and routing), and the write data registers missed by
more. The bound was taken out.

Revision B0 on r16
------------------

``make b0`` ran the ECO on r16's final database in 2 minutes 44 seconds on four threads. Under the
B0 rules the database had 119 pins over the limits (112 transition violations at 110 ps) and a
hold slack of +6.1 ps with 10 ps of uncertainty. One round resized 112 cells, added 7 buffers for
transition and 344 hold buffers, and kept the round, whose own timing read setup -22.5 ps
(total -2,385 ps), hold +6.1 ps and no pin at or over a limit.

``make b0-budget``::

  b0_budget: 132064 instances in the start layout, standard cell area 21152.3 um2
  b0_budget: 351 added, 0 removed, 353 resized, 1 moved
  pass: instances changed 705 (0.53%, limit 3.0%)
  pass: hold buffer area 20.7 um2 (0.10% of cell area, limit 7.0%)
  pass: registers and clock gates moved, resized or removed: 0

B0 keeps A0's setup miss (-22.5 ps), so its rule that setup WNS stays non-negative is not met.

The B0 configuration's checks on this layout (``signoff run
signoff/virtio_rx_b0.toml --only slack,electrical,frozen,clocks``; the clocks check had not
finished when this record was written) passed frozen and hold at
10 ps, and failed setup (-41.6 ps, A0's miss), the port buffer of ``csr_wdata[30]`` (A0's) and
four pins on the ``scan_en`` net at 113.7 ps against 110 ps::

  fail slew/func/SS: 4 pins over; worst u_translation_unit.u_context_array.g_field[1].u_host_gate.u_icg/SE
       0.1137 ns (at most 0.11)

The ECO had repaired transition to the router's own extraction with no margin. A second try with
a 10% transition margin for the repair was not kept: ``make b0`` first rebuilt A0 in the r16
folder, because the layout constraints had moved to a joined file since r16 (route report of that
rebuild about -28 ps), and on it two pins stayed over the router's limit and the budget check
found ten write data registers moved or resized. The committed ECO script is the first one.

What is open
------------

Setup at SS misses by 22.5 ps on r16. The write data hold multiplexers and ``block_free`` still
take ``dma_wready`` through too many stages; the next step is a copy of the load decision for
each group of registers next to them, and a clock for the input-side port registers at or after
the mean. Runs r10 to r17 varied by up to 40 ps between changes that touched only the write data
stage, so a single run does not settle a small change.
