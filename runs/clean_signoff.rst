Clean make signoff of commit 2e86eda
====================================

``make signoff NUM_CORES=8 TOOL_THREADS=8`` ran on a fresh clone of commit ``2e86eda`` with
``build/`` linked to an empty folder, from 22:00 to 01:55 (14,091 s), with the sign-off runs on
twelve threads (``SIGNOFF_FULL_CORES``). It rebuilt synthesis and the flow to GDS and views; its
layout equals r28's, whose run record is :doc:`r27_r28_replay_fix_and_ring_select`.
Used memory peaked at 44.2 GB of 47 GB at 22:26, while two bench builds of other work ran beside
the A0 run; leave the machine to the run.

Revision A0
-----------

The whole sign-off run with ``--record`` ended in SIGNOFF PASS, 28 checks passed and 6 not
applicable (frozen, antenna, rebuilt, levels, faults and record). It wrote the A0 rows of
``runs/signoff.csv``; ``runs/signoff_a0_excerpt.txt`` holds its summary lines and main figures:
setup +25.2 ps at SS, +111.6 ps at TT and +149.9 ps at FF; hold +11.9 ps at FF and +25.8 ps at
SS; worst rail drop 2.62% (18.3 mV); worst data transition 127.3 ps at SS; port skew 30.1 ps;
power 217.3 mW; mutants 29 of 30 (``~sweep_last`` survived) and 20 of 20 in control logic.

================  =========================================================================
own check         result
================  =========================================================================
equiv             EQUIVALENT
check-floorplan   PASS, utilization 56.11% at floorplan, aspect 1.599
slvt              PASS, 9.08% of standard cells
scan-shift        PASS, 32 chains, 30,857 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     PASS, 0.7 ps at SS and -0.5 ps at FF
check-views       7 of 8 views pass; slow Liberty: ``rx_axis_tvalid`` hold 259.4 ps in the view
                  against 253.9 ps in the block, FAIL (pending)
================  =========================================================================

Revision B0
-----------

``make b0`` repaired in one round and ended after a second that changed nothing: 166 hold
buffers added, 96 cells resized, nothing moved; setup 10.1 ps at SS and hold +7.3 ps at FF in
the ECO's own timing, worst data transition 101.6 ps. ``make b0-equiv`` proved B0 equal to A0
register by register (EQUIVALENT), ``make b0-budget`` passed (262 instances changed, 0.21%;
9.7 um² of hold buffers, 0.05% of cell area; no register or clock gate touched), and
``make check-views-b0`` failed on the same slow Liberty arc as A0 (pending).
B0's whole sign-off run with ``--record`` ended in SIGNOFF PASS, 29 checks passed and 5 not
applicable, frozen 6 of 6 among the passes (``runs/signoff_b0_excerpt.txt``): setup +24.7 ps at
SS, hold +6.9 ps at FF with 10 ps uncertainty, worst data transition 101.6 ps against 110 ps.
``make signoff`` ended with exit 2, listing check-views and check-views-b0 as failed.
The read-back miss was traced on the same layout in the release runs of commit ``7bcd774``
(:doc:`release_1_0`): the view equals the router's own timing, which parts from the read-back's
timer at one small-load AO32x1.

False start
-----------

A first clean run of commit ``247cca2`` from 21:30 failed the design check (13 bench runs, at
most 12, and 15 places where the bench read signals inside the design), and the gate-level and
mutant checks could not build the bench. It was stopped; commit ``2e86eda`` moved the lowered-cap
case into the ``park_wrap`` run and the register checks into ``tests/inside``, and
``signoff run signoff/virtio_rx.toml -j 4 --only lock,design,bench`` passed on it before this run.
Commits after ``2e86eda`` change documents and one line of the bench that dispatches
``test=replay_count``, a run that no sign-off run runs.
