r38 to r42: the write path
==========================

Five runs of the whole flow on eight threads, timed by ``scripts/route_report.tcl`` on the
routed database with extracted parasitics, for three faults of the DMA engine that the RTL of
commit ``f261af5`` showed at its ports, and for two faults of the first repairs.
r40 is the clean ``make signoff`` (record) of commit ``f0695e2``; r41 and r42 are those of commits
``cf8864c`` and ``54862c7``, which add one step of the flow for a clock slew that r40 missed
(``54862c7`` changes only ``tests/inside``, which no stage reads).
The design reasons are in the *virtio_rx design plan*, section *Write path*, and the failing
cases in the design review, rows W1 to W5.

Faults at the ports
-------------------

The locked testbench's workload run now gives a buffer to every streamed packet, with the
parked heads on queues 32 to 47.
On ``f261af5`` it read 908 beats per 1,000 cycles against 990.
W carried ten beats and an idle cycle for staged 512-byte bursts, because a line of the line
store keeps its place from its staging read until its second beat loads an output slot, about
nine cycles, and the store held four lines.
``dma_bready`` fell for up to 5 cycles with ``used_ready`` high, because two write responses
had places and a completion that waits for its buffer-store write holds retirement's register.
A new hit waited 12 to 19 edges for AW while twelve replays left the end queue, which
dispatched at most one write in two cycles and gave a hit no precedence.

The repair: eight lines with a copy of the one-hot beat pick for each 16-bit group, a spill
queue of 32 places behind the two response head registers, and ends that bypass queued
writes.
A first placement with eight lines and one pick register, timed by ``make timing STAGE=place``
with ideal clocks, had its worst path at -185.3 ps from ``line_rd_sel[2]`` to the output slots,
through a select that drove 512 bits, so the copies went in before r38; r38's placement was not
timed apart.

r38: the first repair
---------------------

r38 (commit ``634492f``) dispatched queued writes only into cycles with no end that could
write, no first-lookup hit at E6 and no post.
Its route report read +18.27 ps setup at SS and +10.51 ps hold at FF, with router DRC 0, and
the utilization at floorplan rose to 56.17%, inside the plan's 56% +- 1, so the pending row of
``make check-floorplan`` was removed.
A review of the change then showed, in simulation, that 64-byte hits back to back leave no
such cycle, so a write queued while ``dma_awready`` was low waited until the stream stopped
(4,058 cycles) and a SYNC with it.
Its ``make signoff`` was stopped after its first eight checks had passed.

r39: the second repair
----------------------

r39 (commit ``bb19204``) gave the queued writes a post skid of their own, so a post needs only a
cycle with no end that can write.
Route report: +22.49 ps setup at SS, +12.66 ps hold at FF.
The new run ``test=aw_queue`` then failed on it with packets' data under other packets' AWs:
a hit could take the AW output register while an earlier post waited in the post skid, and the
W descriptors still followed the posts.

r40: W in AW order
------------------

r40 (commit ``f0695e2``) pushes the W descriptor as a burst enters the AW output register.
Synthesis gave 90,958 cells against r37's 86,841, and the route report read +25.59 ps setup at
SS and +12.59 ps hold at FF in the working tree's flow, whose layout the clean run rebuilt.

Its A0 sign-off run ended with SIGNOFF FAIL on one check, ``clocks``, and passed the other 27
(setup +19.6 ps at SS, hold +12.1 ps at FF, port registers within 25.0 ps of clk's mean, power
195.0 mW, IR drop 2.47%)::

  FAIL  clocks       21 of 24 items passed, 3833 s
          fail slew/func/TT: 64.983 ps (at most 60), u_dma_engine.g_discard[6].stored[0]$_DFF_P_/CLK; 84 of 32760 pins over

The 84 pins were the registers of discard entries 1, 5, 6 and 7, 21 registers each, which the
tree stage drives straight from their ICGx2 because the gate's enable missed setup (a timer
session at TT on the sign-off's parasitics, outside the project, read 60.4 to 65.0 ps on them and
58.8 ps on entry 3). Every other straight-driven gate clocks 16 registers or fewer and stayed at
or under 39.3 ps. After global route the flow already gives a leaf clock buffer whose sinks see
more than 75 ps at SS the strongest buffer; a clock gate in that place had no such step, since
its branch has no buffer. The own checks that ran passed (equivalence, floorplan at 56.17%,
outline, SLVT, scan shift, four-state reset, B0 estimate, clock balance -1.0 ps), and its B0 was
stopped.

r41 and r42: the stronger gate
------------------------------

From r41 such a gate takes ICGx4 (``CLOCK_STRONG_GATE``); in r41 the step took exactly the five
discard gates, at 95.3 to 106.1 ps of estimated transition at SS::

  grt_post: _037756_ driver u_dma_engine.g_discard\[7\].u_gate.u_icg from ICGx2_ASAP7_75t_L to ICGx4_ASAP7_75t_L, worst transition 106.1 ps
  grt_post: 5 clock drivers upsized

r41's sign-off run was cut off when its machine was shut down, after its first eleven checks had
passed, and left no figures. r42 rebuilt the layout from a fresh clone with an empty ``build/``,
and the step took the same five gates (95.3 to 106.1 ps).

r42: sign-off of A0
-------------------

``make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_FULL_CORES=12`` on a fresh clone of commit
``54862c7``, beside the locked limits and testbench, started at 16:12; the flow reached GDS and
views in about 13 minutes, and the A0 run (``signoff run signoff/virtio_rx.toml -j 12 --record``)
took 4,663 s of its own clock, with the simulations of ``tests/inside`` running beside it for the
first 15 minutes. Excerpt: ``runs/r42_a0_excerpt.txt``.

SIGNOFF PASS, 28 checks passed (lock among them) and 6 not applicable (frozen, antenna, rebuilt,
levels, faults, record). Figures of its ``report.json``:

============================================  ===========================================
figure                                        r42 A0
============================================  ===========================================
setup WNS, functional mode                    +25.6 ps SS, +102.6 ps TT, +137.9 ps FF
hold WNS, functional mode                     +12.6 ps FF, +30.6 ps SS
worst data transition                         125.2 ps at SS (150)
worst clock transition at TT                  53.8 ps (60), a line store register
port registers from clk's mean, SS            25.3 ps (32)
static IR drop                                VDD 1.40% (9.8 mV), VSS 2.47% (17.3 mV)
power in the workload at TT                   195.0 mW
synthesized cells, placed standard cells      90,936, 126,000
bench and goals                               16 of 16 items; 1,000 beats per 1,000 cycles,
                                              8 cycles hit to AW, 1,000 with 16 parked
coverage                                      lines 99.37%, branches 99.11%
mutants                                       27 of 30 (90%), 19 of 20 in control logic (95%)
============================================  ===========================================

The mutants that survive are those of r40: 7 (the host page write's reset inverted), 24
(``~sweep_last``), 29 (context 16's host gate compare) and 100 (``~end_write_soon`` stuck at 1 in
``dma_awvalid``). ``tests/inside/run_mutant.sh`` catches 7, 29 and, with ``test=aw_queue`` as
extended in commit ``7fdfadf``, 100 (design review, *Mutant survivors of the write path*).

Own checks of the same ``make signoff``: equivalence of the final netlist with the RTL
EQUIVALENT; ``check-floorplan`` PASS at 56.26% utilization at floorplan; ``check-outline`` PASS
(die, 6,630 rows and 1,091 pins equal release 1.1's); SLVT 8.89% of 126,000 standard cells;
scan shift PASS (32 chains, 32,756 flops); four-state reset PASS (0 unknown of 40 samples); B0
estimate PASS (0 hold buffers and 7 nets for transition under B0's rules); clock balance -0.2 ps
at SS and -2.3 ps at FF. ``make check-views`` FAILED: 7 of 8 views pass, and the SS Liberty view
asks 262.2 ps of hold at ``rx_axis_tvalid`` against the block's 255.4 ps and gives
``dma_wdata[255]`` its early output at 445.8 ps against 452.9 ps, both over the 5 ps tolerance and
both pessimistic for the tile (integration notes, *Read-back of the views*; pending rows
``check-views`` and ``check-views-b0``). After the run, both paths were timed in the router and
in the read-back's timer on r42's views: each parts only at one cell with a load below its tables'
first load, the AO332x1 ``_142914_`` (0.50 fF) on the hold path, with arrivals of 146.35 ps in the
router and 152.53 ps in the read-back's timer, and the OAI22x1 ``_108910_`` (0.41 fF) on the early
output, with 445.97 ps and 452.92 ps.

By group (``scripts/cell_budget.py`` on r42's final DEF and the power check's instance table),
beside r37, the layout of release 1.2:

===================================  ==================  ==================  ==================
group                                instances r37, r42  area r37, r42 (um²) power r37, r42 (mW)
===================================  ==================  ==================  ==================
registers, loaded every cycle        3,201, 3,263        1,171.1, 1,196.7    5.54, 5.87
registers, behind a clock gate       26,860, 29,497      9,800.6, 10,769.5   3.44, 4.67
clock gates                          1,703, 1,744        471.8, 483.3        1.31, 1.21
clock tree buffers                   1,620, 2,438        239.3, 321.8        9.86, 12.50
timing and slew buffers              22,143, 22,388      1,656.6, 1,719.4    3.88, 4.38
hold buffers                         14,150, 10,934      1,158.8, 863.5      0.83, 0.67
other standard cells                 55,022, 55,736      5,697.4, 5,831.3    1.94, 2.02
standard cells                       124,699, 126,000    20,195.5, 21,185.5  26.80, 31.33
===================================  ==================  ==================  ==================

r42 holds 2,699 registers more than r37 (32,760 against 30,061), all from the write path: the
eight staging lines with their pick copies, the spill queue and the skids. The workload run now
writes every packet, where the run that measured r37 discarded about 40% of its packets unwritten;
together they draw 4.5 mW more in the standard cells, the whole of the rise in ``power_mw``
(195.0 against 190.5 mW). The two effects were not measured apart.
The macros take 99.71 mW in the power check's instance table in both runs.

Tests
-----

The runs of ``tests/inside`` (``make inside``) on the RTL of each commit:

==================  ==========================  ==============================  ===========
run                 f261af5                     634492f and bb19204             f0695e2
==================  ==========================  ==============================  ===========
``w_rate``          fails: 18 and 10 idle W     passes: 0 idle cycles           passes
                    cycles (512 and 96 bytes)
``bready``          fails: low in 29 cycles     passes: never low               passes
``hit_replay``      fails: 17 to 31 edges       passes: at most 8 edges         passes
``aw_queue``        not run                     634492f fails (queued bursts    passes: 0 to
                                                3,029 to 3,033 cycles after     13 cycles,
                                                the release, SYNC_DONE after    SYNC_DONE 72
                                                the stream); bb19204 fails      cycles after
                                                (data under other AWs)          the SYNC
==================  ==========================  ==============================  ===========

On ``f0695e2`` the 12 runs and the five directed runs pass, 17 of 17 in 51.2 s of simulation,
with the workload at 1,000 beats per 1,000 cycles and ``hit_to_dma_cycles`` 8.
Each register check of ``tests/inside/virtio_rx_tb_dma_checks.svh`` was seen to fail on a copy of
the RTL with a planted fault: a beat pick copy reset to another line (``test=stress +seed=1``,
"beat pick copy 3 is 0000000000000010"), a dispatch without the post skid condition
(``test=aw_queue``, "a post met a full post skid"), a bypass without the end skid condition
(``test=aw_queue`` and ``test=stress +seed=2``), and a spill queue of two places
(``test=hit_replay``, "a write response met a full spill queue").
No run shows a bypass that overtakes queued writes while a SYNC waits (four overtaking bypasses in
``test=aw_queue``, none during its SYNC), so the SYNC rule for such an end rests on the reasoning
in the plan and on a randomized bench of the DMA engine alone that the review ran outside the
project.

r42: B0 and the end of the run
------------------------------

``make b0`` took one round that changed the layout and a second that changed nothing: 106 cells
added and 61 resized, none moved and none a register or clock gate, from a worst data transition
of 129.4 ps under B0's 110 ps to 102.5 ps (setup +25.88 ps at SS and hold +7.72 ps at FF in the
ECO's own timing). ``make b0-equiv``: EQUIVALENT register by register. ``make b0-budget``: PASS,
167 instances changed (0.13%), 6.2 um² of hold buffers (0.03% of cell area). ``make
check-outline`` on B0's DEF: PASS. ``make check-views-b0``: FAILED on the same two figures of the
SS Liberty view as A0's, 7 of 8 views passing.

B0's whole run (``signoff run signoff/virtio_rx_b0.toml -j 12 --record``): SIGNOFF PASS, 29 checks
passed (lock, and frozen with 6 of 6 items, among them) and 5 not applicable (antenna, rebuilt,
levels, faults, record). Excerpt: ``runs/r42_b0_excerpt.txt``. Setup +26.5 ps at SS, +102.7 ps at
TT, +137.9 ps at FF; hold +7.6 ps at FF and +26.8 ps at SS with 10 ps uncertainty; worst data
transition 99.8 ps at SS against 110 ps; 126,106 placed standard cells; power 195.0 mW and IR
drop as A0's; mutants as A0's. SLVT 8.89% of its standard cells (``scripts/slvt_share.py`` on
B0's netlist, run after the make signoff).

``make signoff`` ended at 19:10 with exit 2, listing ``check-views`` and ``check-views-b0`` as
its only failures. Both runs wrote their figures into ``runs/signoff.csv``. The memory of the run
was not measured.

Not run
-------

No run under the release bars was made of this layout. r38's and r39's layouts were not signed
off, and their overflow and area were not read. The route report was not run on r42.
