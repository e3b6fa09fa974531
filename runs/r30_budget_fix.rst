r30: the staging budget while a replay is in flight
===================================================

After release 1.0, the directed run ``test=replay_count`` reached the window in which a replay
is in flight and showed the RTL parking a new miss that the specification drops with reason 6
(*virtio_rx design review*, the replay in flight). Commit ``06b3872`` fixes the RTL at the cause,
and r30 is its layout, built and signed off by one ``make signoff NUM_CORES=8 TOOL_THREADS=8`` on a
fresh clone of that commit with ``build/`` linked to an empty folder, from 06:32 to 08:15
(6,217 s), the sign-off runs on twelve threads with ``--record``. No release run was made on
r30, so release 1.0 stays the layout of :doc:`release_1_0`.

Cause and fix
-------------

The RTL took a replaying context's blocks out of ``held_blocks`` at the replay's pick. The miss
one stage ahead reads ``held_blocks`` at E4 in the cycle after the pick and decides first, so it
read 80 blocks where the specification still counts 96, and parked. The replay now leaves the
count at the end of its E3 cycle. The change moves two subtrahends of the counter from
``cand_take`` and ``cand_blocks`` to the E3 registers, with one gate for ``s3_valid && !s3_new``,
and adds nothing to the budget compare or the decision at E5.

``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count +test=park_cap_lower`` passes on the commit
(the budget phase reads 96 blocks and drops with reason 6 at delays 10, 11 and 12), the window
check still fails both phases with ``+count_first=41 +count_last=90``, and the 12 bench runs pass
with the inside checks.

Results
-------

Synthesis gave 94,556 cells where it gave 95,213 on release 1.0's RTL, with 11.20% SLVT cells in
the final netlist against 9.08%, since the changed counter moved the synthesis result.

====================================  ====================  ====================
figure                                release 1.0 (r28)     r30
====================================  ====================  ====================
synthesized cells (sign-off count)    95,213                94,556
placed cells, A0                      126,008               130,106
tracks over the adjusted capacity     25 / 8 / 6            39 / 13 / 10
(first global route / after its
repairs / routing stage)
route report setup at SS              +11.76 ps             +15.09 ps
A0 setup WNS at SS / TT / FF          +25.2 / +111.6 /      +16.0 / +92.9 /
                                      +149.9 ps             +133.6 ps
A0 hold WNS at FF / SS                +11.9 / +25.8 ps      +11.1 / +25.4 ps
port registers from clk's mean,       28.8 ps               23.8 ps
functional mode at SS (limit 32)
worst rail drop                       2.62%                 2.61%
power, workload at TT                 217.3 mW              216.3 mW
A0 sign-off                           PASS (release bars)   PASS (recorded)
B0 ECO: added / resized / moved        166 / 96 / 0          124 / 79 / 2
B0 setup WNS at SS, hold at FF        +24.7 / +6.9 ps       +17.1 / +6.1 ps
B0 worst data transition (110 ps)     101.6 ps              102.7 ps
B0 sign-off                           PASS (release bars)   PASS (recorded)
====================================  ====================  ====================

A0's whole sign-off run with ``--record`` ended in SIGNOFF PASS, 28 checks passed and 6 not
applicable (frozen, antenna, rebuilt, levels, faults and record), and wrote the A0 rows of
``runs/signoff.csv`` (excerpt: ``runs/signoff_a0_excerpt.txt``). Its mutants check caught 29 of
30 (``~sweep_last`` survived) and 20 of 20 in control logic.

================  =========================================================================
own check         result
================  =========================================================================
equiv             EQUIVALENT
check-floorplan   PASS
slvt              PASS, 11.20% of standard cells
scan-shift        PASS, 32 chains, 30,857 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     FAIL at SS: clk 378.0 ps, ctrl_clk 391.1 ps, difference -13.1 ps (limit
                  10 ps); the check stops at the first failing corner, and
                  ``scripts/clock_balance.tcl`` run alone at FF read 228.1 and 236.6 ps,
                  -8.4 ps (pending)
check-views       PASS, 8 of 8 views; slow Liberty ``rx_axis_tvalid`` hold 247.5 ps in the
                  view against 247.6 ps in the block
================  =========================================================================

The tree stage's last balance read clk 393.6 ps and ctrl_clk 378.8 ps on estimated wires, added
one BUFx4 at ctrl_clk's root and left -0.3 ps (``cts: final balance`` lines of the tree stage's
log). On the routed and extracted layout clk's mean insertion is 15.6 ps lower and ctrl_clk's
2.9 ps lower, so the balance that the tree stage reaches on estimated wires does not hold to
the final layout by more than the plan's 10 ps here; on r28 it moved from 8.7 ps to 0.7 ps. A
balance step on the routed wires would close it; it is not written.
The slow view's read-back passes on r30; which cells its hold path from ``rx_axis_tvalid`` takes
was not traced.

B0's ECO took one round and a second that changed nothing (124 hold buffers added, 79 cells
resized, 2 cells moved, none of them a register or clock gate); make b0-equiv proved B0 equal
to A0 (EQUIVALENT), make b0-budget passed (205 instances, 0.16%; 7.3 um² of hold buffers),
and make check-views-b0 passed all 8 views. B0's whole sign-off run with --record ended in
SIGNOFF PASS, 29 checks passed (frozen 6 of 6 among them) and 5 not applicable
(runs/signoff_b0_excerpt.txt). make signoff ended with exit 2 and listed clock-balance
as failed.
