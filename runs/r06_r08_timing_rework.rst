r06 to r08: timing rework after the first sign-off run
======================================================

Three runs of the whole flow (synthesis to final GDS, eight threads) on the r05 floorplan, each
timed afterwards by ``make route-report`` (scripts/route_report.tcl: extracted parasitics, slow
and fast corners, mode func). None of them has been through a whole sign-off run; their figures
are the route report's, not the sign-off command's.

r06: flow and constraint fixes on the frozen RTL
------------------------------------------------
Changes: the reset synchronisers' test bypass kept as a gate of its own; early arrival on both
reset pins in func in place of the hold false paths; every port buffer held through repair;
synthesis with a 10% late derate and 100 ps setup uncertainty above the constraints.

Result: setup WNS -72.5 ps, TNS -7.26 ns at SS; hold +18.2 ps (SS) and +7.6 ps (FF); router
DRC 0, no unrouted net; the log shows hold buffers on both reset routes and 821 port buffers
held. Worst paths: buffer_store record_macro and record bits (-72 to -60), the queue_state check
one-hot read (-64 to -42), ready_slot (-50), rx_ingress nobuf and release_valid (-46). The r06
build was lost with its machine, so its overflow and area are not recorded.

r07: RTL for the r06 paths
--------------------------
Changes: dma_engine takes no AXI ready into a gate enable, and reads its discard queue and line
FIFO from registered one-hot pointers; queue_state picks the oldest done slot by age from a
registered one-hot; rx_ingress keeps per-queue posted compares and address copies; buffer_store
holds the record with a registered copy of its wait state. 90,210 synthesized cells, SLVT 8.6%.

Result: setup WNS -62.9 ps, TNS -12.6 ns, 410 violating endpoints; hold +18.3 ps (SS) and +6.2 ps
(FF); global route 107 tracks over adjusted capacity on 107 edges, all with free tracks; router
DRC 0; 141,164 placed instances (22 macros and 15,518 taps included), 21,092 um² of standard
cells. 300 of the 410 violations were dma_wdata and dma_wstrb registers: dma_wready (320 ps port
budget) reached 300 hold muxes through about 100 ps of inverter chains along the east edge, and
those registers' clock arrived 59 ps before the mean. The region compares were 15-gate ripple
chains (-38 ps).

A partial sign-off DRC of the r07 GDS (``--only drc``, 109 of 183 windows read when this record
was written) found no M7.W.2 or V6.S marker after the supply-stack change in flow/pdn.tcl; the
whole DRC has not finished, so the two rows stay pending.

r08: RTL for the r07 paths
--------------------------
Changes: dma_wready opens 19 clock gates of 16 register bits in place of the hold muxes; the
region bounds are compared in kept 8-bit pieces; queue_state decides each queue's fullness
beside its pointers and sends two flags to buffer_store in place of the retire pointer.
95,184 synthesized cells, SLVT 10.0%. The bench passes on this RTL (16 of 16 items, 1,000 beats
per 1,000 cycles, 8 cycles hit to AW).

Result: setup WNS -61.3 ps, TNS -3.35 ns, 280 violating endpoints; hold +19.0 ps (SS) and +6.8 ps
(FF); global route 98 tracks over adjusted capacity on 98 edges, all with free tracks; router
DRC 0, no unrouted net; 144,694 placed instances, 21,399 um² of standard cells.

Worst paths (route report of r08)::

  g_w_gate[3].u_w_gate.u_icg/ENA        -61.3   dma_wready into a W clock gate
  g_w_gate[18].u_w_gate.u_icg/ENA       -44.9
  u_queue_state.retire_slot[1]/D        -40.3
  u_dma_engine.block_free[2]/D          -38.8   dma_wready through w_accept
  u_retire.next_record[2]/D             -36.5
  dma_wdata[25] (output)                -35.5
  u_buffer_store.record_hold/D          -34.4

The gates' clock pins arrive 150 to 200 ps ahead of the registers that they drive, since clock
tree synthesis places them near the root, so the gate enables lose what the data muxes gained.
What is open: the W output stage still misses by 61 ps; the next step is to give the gates a
late clock (a leaf-level placement of each gate or a per-group skid), or to move the W pins and
registers into a narrower band by dma_wready. The size is above the plan's estimate of about
80,000 placed instances; NUM_CONTEXTS stays at 32.
