Clean make signoff of commit f2764eb
====================================

``make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_FULL_CORES=6`` ran on a fresh clone of commit
``f2764eb`` with ``build/`` linked to an empty folder, from 13:53 after three false starts (below).
It rebuilt synthesis and the flow to GDS and views, and its final netlist equals r25's byte for
byte, so r25's run record describes its layout.

Revision A0
-----------

The whole sign-off run with ``--record`` ended in SIGNOFF PASS, 28 checks passed and 6 not
applicable (frozen, antenna, rebuilt, levels, faults and record), in about 2 hours 10 minutes.
It wrote ``runs/signoff.csv``, and ``runs/signoff_a0_excerpt.txt`` holds its summary lines::

  setup/func/SS | 0.02165 ns (at least 0), rx_axis_tvalid to u_rx_ingress.g_ring[0].u_ring_gate.u_icg/ENA
  hold/func/FF  | 0.011317 ns (at least 0)
  drop/VDD      | 1.6507 % (at most 3)
  drop/VSS      | 2.6249 % (at most 3), 18.4 mV at u_translation_unit.u_miss_handler.u_request_queue.u_macro
  SIGNOFF PASS virtio_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed:

================  =========================================================================
check             result
================  =========================================================================
equiv             EQUIVALENT, 63 s
check-floorplan   PASS, utilization 56.08%, aspect 1.599
slvt              PASS, 9.31% of standard cells
scan-shift        PASS, 32 chains, 30,851 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     slow 9.5 ps, pass; fast 12.1 ps against 10 ps, FAIL (pending)
check-views       every view passes but the slow Liberty: dma_wdata[255] early output 460.6 ps
                  against 467.0 ps, FAIL (pending)
================  =========================================================================

Revision B0
-----------

``make b0`` repaired in one round and ended after a second that changed nothing (82 hold buffers
added, 108 cells resized, nothing moved), as in :doc:`b0_eco_rounds`, whose rounds these equal
line for line. ``make b0-equiv`` proved B0 equal to A0 register by register (EQUIVALENT),
``make b0-budget`` passed (190 of 132,374 instances, 0.14%), and ``make check-views-b0`` failed
four Liberty arcs by 5.0 to 6.4 ps (pending). B0's whole sign-off run, started at about 16:50,
passed 29 checks and failed one, ``runs/signoff_b0_excerpt.txt``::

  setup/func/SS | 0.020855 ns (at least 0), rx_axis_tvalid to u_rx_ingress.g_ring[0].u_ring_gate.u_icg/ENA
  hold/func/FF  | 0.006317 ns (at least 0)
  slew/func/SS  | 0 pins over; worst rebuffer3521/A 0.1036 ns (at most 0.11)
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL virtio_rx_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check wants a row of B0's figures in ``runs/signoff.csv``, and ``make signoff`` ran B0
without ``--record``. The Makefile now records both runs, and the miss stands in
``signoff/pending``. ``make signoff`` ended after 18,517 s with exit 2, listing clock-balance,
check-views, check-views-b0 and the B0 sign-off run as failed.

The CI steps ``make early`` and ``make flow-gate`` were run on r25's placed and routed databases
afterwards: the early run passed lock, placement, exceptions, constrained and sdc, and the flow
gate passed.

False starts
------------

Three starts were stopped. The first two, on commits ``38df7f0`` and ``fe308a3`` in a clone
elsewhere, were stopped during the flow: the first to take the views' read-back steps of later
commits, the second to move the clone beside the locked limits so that the lock check judges
them. The third asked for ``--release`` and ``--record`` together, which the sign-off command
refuses ("CI and releases compare figures with the record; write it in a run of your own"). It
was started again without ``--release``, and the flow's results were kept, since their inputs had
not changed.
