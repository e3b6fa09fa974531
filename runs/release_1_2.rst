Release 1.2: release runs of A0 and B0
======================================

``make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_RECORD= SIGNOFF_RELEASE=--release`` ran on a
fresh clone of commit ``b53eb5f`` with ``build/`` linked to an empty folder, from 00:47 to
02:39 (6,744 s). It rebuilt synthesis and the flow to GDS and views, ran
``signoff run signoff/virtio_rx.toml -j 12 --release`` on A0, the project's own checks, B0's ECO,
views, proofs and budget, and ``signoff run signoff/virtio_rx_b0.toml -j 12 --release`` on B0,
one run after the other, and ended with exit 0. The clone stood beside the locked limits and
testbench, so both lock checks ran.

The layout is the one that the clean ``make signoff`` of commit ``321463e``
(r37, :doc:`r32_r35_clock_gating`) built and recorded in ``runs/signoff.csv``: the synthesized
netlist, the final DEF and the final netlist of A0 are byte for byte r37's (compared with
``cmp``). Commits after ``321463e`` up to ``b53eb5f`` added the inside checks of
``tests/inside``, the design review's rows on them, the layout picture and records
(``runs/signoff.csv`` among them); none is an input of a flow stage or of a sign-off run.

Revision A0
-----------

SIGNOFF PASS under the release bars, 29 checks passed (lock, and record with 20 of 20 items,
among them) and 5 not applicable (frozen, antenna, rebuilt, levels, faults); ``report.json`` says
``"release": true``. Excerpt: ``runs/release_1_2_a0_excerpt.txt``. Setup +17.9 ps at SS,
+101.1 ps at TT, +142.2 ps at FF; hold +12.7 ps at FF, +27.1 ps at SS; worst rail drop 2.43%
(VSS, 17.0 mV); worst data transition 124.9 ps at SS; power 190.5 mW; port registers within
29.3 ps of clk's mean arrival in functional mode at SS (limit 32); mutants 27 of 30 and 20 of 20
in control logic. The A0 run took 2,945 s of its own clock.

================  =========================================================================
own check         result
================  =========================================================================
equiv             EQUIVALENT
check-floorplan   PASS, with the utilization at floorplan (54.88%) pending
check-outline     PASS, die, 6,630 rows and 1,091 pins equal release 1.1's
slvt              PASS, 10.24% of standard cells
scan-shift        PASS, 32 chains, 30,057 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     PASS, 1.5 ps at SS and -1.1 ps at FF
check-views       PASS, 8 of 8 views
================  =========================================================================

Revision B0
-----------

``make b0`` took one round that changed the layout and a second that changed nothing: 124 cells
added, 102 resized, 9 moved, none of them a register or clock gate (setup +16.29 ps at SS and
hold +8.12 ps at FF in the ECO's own timing). ``make b0-equiv``: EQUIVALENT register by register.
``make b0-budget``: PASS, 235 instances changed (0.19%), 7.3 um² of hold buffers (0.04% of cell
area). ``make check-views-b0``: PASS, 8 of 8 views. ``make check-outline`` on B0's DEF: PASS.

B0's whole run: SIGNOFF PASS under the release bars, 30 checks passed (lock, frozen 6 of 6 and
record 20 of 20 among them) and 4 not applicable (antenna, rebuilt, levels, faults);
``report.json`` says ``"release": true``. Excerpt: ``runs/release_1_2_b0_excerpt.txt``. B0's DEF
is byte for byte r37's, and its figures equal r37's recorded B0 run but for the simulator's own
time. Setup +18.2 ps at SS, +102.5 ps at TT, +143.2 ps at FF; hold +7.7 ps at FF and +22.1 ps at
SS with 10 ps uncertainty; worst data transition 105.1 ps at SS against 110 ps; 124,823 placed
cells. The B0 run took 2,395 s of its own clock.

``make signoff`` ended with exit 0: the sign-off command and every own check passed for A0 and
B0. The memory of the run was not measured.

Release 1.2 against release 1.1
-------------------------------

=============================================  =================  =================
figure (sign-off, A0 unless named)             release 1.1        release 1.2
=============================================  =================  =================
standard-cell power in the workload at TT      52.73 mW           26.80 mW (-49.2%)
``power_mw``                                   216.4 mW           190.5 mW
standard-cell area without fill, decap, taps   21,184.2 um²       20,195.5 um² (-4.7%)
setup WNS at SS, A0 and B0                     +11.6, +12.9 ps    +17.9, +18.2 ps
hold WNS at FF, A0 and B0                      +10.9, +5.9 ps     +12.7, +7.7 ps
static IR drop, worst rail                     2.61%              2.43%
SLVT share                                     11.97%             10.24%
B0 ECO: instances changed, hold buffer area    216, 8.5 um²       235, 7.3 um²
=============================================  =================  =================

The standard-cell power and area are grouped by ``scripts/cell_budget.py`` from each release's
final DEF and its power check's instance table (release 1.1: r31; release 1.2: r37, whose DEF
this run rebuilt).
