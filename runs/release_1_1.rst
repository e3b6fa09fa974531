Release 1.1: release runs of A0 and B0
======================================

``make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_RECORD= SIGNOFF_RELEASE=--release`` ran on a
fresh clone of commit ``5dba1c9`` with ``build/`` linked to an empty folder, from 12:00 to
13:47 (6,367 s). It rebuilt synthesis and the flow to GDS and views, ran
``signoff run signoff/virtio_rx.toml -j 12 --release`` on A0, the project's own checks, B0's ECO,
views, proofs and budget, and ``signoff run signoff/virtio_rx_b0.toml -j 12 --release`` on B0,
one run after the other, and ended with exit 0. The clone stood beside the locked limits,
so both lock checks ran.

The layout is the one that the clean ``make signoff`` of commit ``61751ce``
(:doc:`r31_clock_balance_and_guides`) built and recorded in ``runs/signoff.csv``: synthesis gave
the same 94,556 cells, detailed routing followed the same guides (file for file), and the final
DEF of A0 is byte for byte r31's; the GDS files differ only in the dates of their header records.
Both sign-off runs read r31's figures to the last digit (setup 0.011577 ns at SS and hold
0.01091 ns at FF for A0). Commits after ``61751ce`` up to ``5dba1c9`` changed the tools README and
records (``runs/signoff.csv`` among them), the layout picture and the plan; none is an input of a
flow stage.

Revision A0
-----------

SIGNOFF PASS under the release bars, 29 checks passed (lock, and record with 18 of 18 figures,
among them) and 5 not applicable (frozen, antenna, rebuilt, levels, faults); ``report.json`` says
``"release": true``. Excerpt: ``runs/release_a0_excerpt.txt``. Setup +11.6 ps at SS, +96.4 ps at
TT, +135.4 ps at FF; hold +10.9 ps at FF, +25.6 ps at SS; worst rail drop 2.61% (VSS, 18.3 mV);
worst data transition 124.4 ps at SS; power 216.4 mW; port registers within 22.8 ps of clk's
mean arrival in functional mode at SS (limit 32; the figure ``port_skew_ns``, 72.5 ps, is the
shift mode's, whose limit is 500 ps); mutants 29 of 30 (``~sweep_last`` survived) and 20 of 20
in control logic. The A0 run took 2,898 s of its own clock.

================  =========================================================================
own check         result
================  =========================================================================
equiv             EQUIVALENT
check-floorplan   PASS
slvt              PASS, 11.97% of standard cells
scan-shift        PASS, 32 chains, 30,857 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     PASS, -0.0 ps at SS and -2.0 ps at FF
check-views       PASS, 8 of 8 views
================  =========================================================================

Revision B0
-----------

``make b0`` took one round that changed the layout and a second that changed nothing: 144 cells
added, 72 resized, none moved, none of them a register or clock gate (setup +9.74 ps at SS and
hold +6.37 ps at FF in the ECO's own timing). ``make b0-equiv``: EQUIVALENT register by register.
``make b0-budget``: PASS, 216 instances changed (0.16%), 8.5 um² of hold buffers (0.04% of cell
area). ``make check-views-b0``: PASS, 8 of 8 views.

B0's whole run: SIGNOFF PASS under the release bars, 30 checks passed (lock, frozen 6 of 6 and
record 18 of 18 among them) and 4 not applicable (antenna, rebuilt, levels, faults);
``report.json`` says ``"release": true``. Excerpt: ``runs/release_b0_excerpt.txt``, whose figures
equal those of r31's recorded B0 run. Setup +12.9 ps at SS, +96.4 ps at TT, +133.8 ps at FF; hold
+5.9 ps at FF and +20.6 ps at SS with 10 ps uncertainty; worst data transition 103.2 ps at SS
against 110 ps; 131,134 placed cells. The B0 run took 2,117 s of its own clock.

``make signoff`` ended with exit 0: the sign-off command and every own check passed for A0 and
B0. The largest process of the run held 19.9 GB.

Global route into detailed routing
----------------------------------

OpenROAD's global route of the repaired placement ended with 0 tracks over the adjusted
capacity (``Total 9140696 2123732 23.23% 0 / 0 / 0``), and detailed routing followed its guides
to 0 violations. The router's own global route of the stage ended with 39 tracks over at its first
route and 13 after its repairs, as on r31. :doc:`r31_clock_balance_and_guides` has the maps
before and after, and the cost in setup of the routed repair.
