# virtio_rx

virtio_rx is the virtio-net receive translation engine of the DPU's network-emulation tile.
It takes packets from a 256-bit AXI4-Stream, stages them in 32 KB of SRAM, binds each packet to
the next buffer that the virtqueue fetcher has posted for its queue, translates the buffer's
guest address through a 1,024-entry IOTLB and the device's vhost-user memory table, writes the
payload to host memory as one 256-bit AXI4 burst, and returns used records in each queue's buffer
order. A translation miss parks the packet and queues a request for firmware, which answers over
the 32-bit AXI4-Lite control port. The block is one flat level in ASAP7, clocked at 1.5625 GHz
(640 ps) at the SS corner, with 22 SRAM macros.

![Placement density, macros and pins of the routed block](doc/images/virtio_rx_layout.png)

The picture is drawn by `make picture` from the final layout of run r37 (commit `321463e`), the layout of release 1.2.

**Status: release 1.2.** A0 and B0 pass the sign-off command's release bars, and every project check passes.
Release 1.2 is a drop-in replacement for release 1.1 (commit `8ea47a3`) with less power and
area: the same die, rows and pins (`make check-outline` against
[runs/release_1_1_outline.txt](runs/release_1_1_outline.txt)), clocks, port budgets, modes and
views, `NUM_CONTEXTS` 28 in place of 32, and the registers that release 1.1 clocked in every
cycle behind clock gates enabled by their load conditions (plan, section Clock gating).
The clean `make signoff NUM_CORES=8 TOOL_THREADS=8` of commit `321463e` (run r37,
[runs/r32_r35_clock_gating.rst](runs/r32_r35_clock_gating.rst), excerpts in
[runs/r37_a0_excerpt.txt](runs/r37_a0_excerpt.txt) and [runs/r37_b0_excerpt.txt](runs/r37_b0_excerpt.txt))
ended with exit 0: A0 SIGNOFF PASS (28 checks passed, 6 not applicable), equivalence with the
RTL and every own check passed, and B0, built by the same ECO on the new A0 and proved equal
to A0's netlist, SIGNOFF PASS (29 checks passed, frozen and lock among them; setup +18.2 ps at SS, hold +7.7 ps at FF with 10 ps uncertainty, worst data transition 105.1 ps of 110 at SS); both runs recorded their figures in
[runs/signoff.csv](runs/signoff.csv).
The release `make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_RECORD= SIGNOFF_RELEASE=--release`
on a clean clone of commit `b53eb5f`, with `build/` linked to an empty folder, rebuilt r37's
synthesized netlist and A0 and B0 DEFs byte for byte and ended with exit 0 (6,744 s): A0
SIGNOFF PASS, 29 checks passed (lock and record among them) and 5 not applicable; B0 SIGNOFF
PASS, 30 checks passed (lock, frozen and record among them) and 4 not applicable; both reports
say `"release": true` ([runs/release_1_2.rst](runs/release_1_2.rst), excerpts in
[runs/release_1_2_a0_excerpt.txt](runs/release_1_2_a0_excerpt.txt) and
[runs/release_1_2_b0_excerpt.txt](runs/release_1_2_b0_excerpt.txt)). Release 1.2 is handed over
as the commit that holds this README; the commits after `b53eb5f` change documents, records and
the project's own checks (`make lint`, the plan's planned size), none of them an input of a flow
stage or a sign-off run. Release 1.1 is commit `8ea47a3`.

| release 1.2 target (A0 unless named) | release 1.1 | release 1.2 (r37) | status |
|---|---|---|---|
| standard-cell power in the workload at TT, at least 20% below 52.7 mW | 52.73 mW | 26.80 mW (-49.2%) | met |
| sign-off `power_mw` below 216.4 mW | 216.4 mW | 190.51 mW | met |
| standard-cell area without fill, decap and taps, at least 3% below 21,184 um² | 21,184.2 um² | 20,195.5 um² (-4.7%) | met |
| setup WNS at SS, at least +11.6 ps (A0) and +12.9 ps (B0) | +11.6 ps, +12.9 ps | +17.9 ps, +18.2 ps | met |
| hold at FF (5 ps uncertainty in A0, 10 ps in B0) | +10.9 ps, +5.9 ps | +12.7 ps, +7.7 ps | met |
| data transitions (150 ps A0, 110 ps B0) | 124.4 ps, 103.2 ps at SS | 124.9 ps, 105.1 ps at SS | met |
| static IR drop under 3% per rail | 2.61% | 2.43% (VSS), 1.42% (VDD) | met |
| port budgets; port registers within 32 ps of clk's mean at SS | met; 22.8 ps | met; 29.3 ps | met |
| SLVT share at most 35% | 11.97% | 10.24% | met |
| clock balance within 10 ps, SS and FF | -0.0, -2.0 ps | 1.5, -1.1 ps | met |
| scan: 32 chains shift | 30,857 flops | 30,057 flops | met |
| locked goals (throughput, hit to AW, 64-byte parked run at least 990) | met | 1,000, 8 cycles, 1,000 beats per 1,000 cycles | met |
| die, rows and every pin as release 1.1's final DEF | reference | equal in A0 and B0 (`make check-outline`) | met |
| B0 by the same ECO, within budget, equal to A0, SIGNOFF PASS | met | 124 added, 102 resized, 9 moved (0.19%), 7.3 um² of hold buffers; EQUIVALENT; SIGNOFF PASS | met |

Area and power are grouped by `scripts/cell_budget.py` from the final DEF and the power check's
instance table of each run. The utilization at floorplan falls to 54.88% with the smaller
netlist in the same outline, under the plan's 56% +- 1; it stands as a pending row of
`make check-floorplan`.

Against release 1.1, release 1.2:
- sets `NUM_CONTEXTS` to 28, the smallest count that holds both throughput figures
  ([runs/sizing_contexts.rst](runs/sizing_contexts.rst));
- gates the registers that loaded in every cycle with their load conditions, the line ring in
  gates of 32 registers each enabled by `rx_axis_tvalid` and a registered select, and keeps
  each gated element of an array in registers of its own;
- takes out hold buffers on setup-critical paths after global route where the hold slack
  through them allows (253 on r32h);
- carries 14,150 hold buffers against 11,742 (the gated branches stand apart from the free
  tree at FF).

Against release 1.0, release 1.1:
- keeps a replay's staging blocks in the 96-block budget until its replay decides, as the
  interface specification says, where release 1.0 parked a new miss that the specification
  drops with reason 6 ([runs/r30_budget_fix.rst](runs/r30_budget_fix.rst)); `test=replay_count`
  in the inside checks passed on commit `06b3872`, whose RTL release 1.1 keeps;
- balances the two clock trees again on the routed, extracted wires (0.0 ps at SS, -2.0 ps at
  FF), by threshold-flavour swaps on the root chains;
- routes in detail along the guides of a global route with no track over the adjusted capacity,
  made by OpenROAD from the repaired placement (the router's own global route ended with 13;
  [tools/README.rst](tools/README.rst));
- chooses the port budgets' reference registers on extracted wires in the routed stage and the
  B0 ECO, where they had been chosen on cell delays;
- passes the read-back of its Liberty views, which release 1.0 missed by 0.4 ps on one arc;
- keeps less setup margin at SS: +11.6 ps against +25.2 ps (the routed repair ends 4.1 ps lower
  with OpenROAD's guides than with the router's own).

virtio_rx is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results of release 1.1

These are release 1.1's figures; release 1.2's are in the table above and in
[runs/r32_r35_clock_gating.rst](runs/r32_r35_clock_gating.rst).

The table gives release 1.1 (commit `8ea47a3`, the layout of r31); release 1.0's figures are in
[runs/release_1_0.rst](runs/release_1_0.rst).

| target | specification | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS +11.6 ps at SS, +96.4 ps at TT, +135.4 ps at FF | +12.9 ps at SS, +96.4 ps at TT, +133.8 ps at FF | sign-off, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | met | sign-off, slack |
| scan shift and capture | 10 ns | setup and hold met | met | sign-off, slack |
| hold | 5 ps uncertainty (A0), 10 ps (B0), at SS and FF | worst +10.9 ps at FF, +25.6 ps at SS | worst +5.9 ps at FF, +20.6 ps at SS, with 10 ps uncertainty | sign-off, slack |
| data and clock transition | 150 ps data (A0), 110 ps (B0); clock 90 ps | met, worst data pin 124.4 ps at SS | met against 110 ps, worst data pin 103.2 ps at SS | sign-off, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | met; in functional mode at SS the port registers lie within 22.8 ps of clk's mean arrival (limit 32) | met, 22.8 ps | sign-off, slack and clocks |
| SLVT share | at most 35% of cells | 11.97% in the final netlist | same cells but 216 changed | scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization; die at most 89,060 um², aspect 1.584 to 1.616 | die 89,059 um², core 371.8 x 232.5 um (1.5993), 56.06% at floorplan | same outline and pins (frozen check passed) | sign-off, goals; scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked; in the LEF 1,959 reserved tracks open, least 86.8% of the height | as A0 | scripts/check_floorplan.py, scripts/check_views.py |
| static IR drop | under 3% per rail | worst rail 2.61% (18.3 mV) | the same | sign-off, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | same RTL | sign-off, bench and goals |
| hit to AW | at most 8 cycles | 8 | same RTL | sign-off, bench and goals |
| drops at a miss | as the interface specification | as specified; `test=replay_count` (inside checks) reaches the replay-in-flight window and passes (release 1.0 differed there) | same RTL | sign-off bench; BENCH_INSIDE bench, doc/design_review.rst |
| size | about 80,000 placed instances (estimate) | 94,556 synthesized cells; 130,990 placed cells (sign-off count); planned size at r22 133,203 cells and macros | 131,134 placed cells | sign-off, size; runs/sizing_contexts.rst |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; coverage passes; 96.7% of mutants (29 of 30) and 100% in control logic | same RTL | sign-off, bench, coverage, mutants |
| scan | 32 chains, each in one clock domain | 32 chains, 30,857 flops, every chain shifts | registers frozen | scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) | registers frozen | scripts/xprop_reset.py |
| clock trees | mean insertion of clk and ctrl_clk within 10 ps | -0.0 ps at SS, -2.0 ps at FF | tree frozen | scripts/clock_balance.tcl |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass | DRC and LVS pass | sign-off, drc and lvs |
| equivalence | final netlist equal to the RTL; B0 equal to A0 | sign-off equiv passes; own proof EQUIVALENT | `make b0-equiv` EQUIVALENT register by register with every port | sign-off, equiv; make equiv, b0-equiv |
| B0 ECO | at most 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | | 216 instances changed (0.16%: 144 added, 72 resized, none moved), 8.5 um² of hold buffers (0.04%), 2 rounds | make b0-budget, [runs/r31_clock_balance_and_guides.rst](runs/r31_clock_balance_and_guides.rst) |
| hand-off views | LEF and Liberty agree with the layout | GDS, netlist, SDC, SPEF, LEF and both Liberty views pass the read-back | all 8 views pass | scripts/check_views.py |
| power | macros at 3 and 1 mW | 216.4 mW in the workload at TT | 216.4 mW | sign-off, power |

## Using the repository

You need the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, KLayout, Verilator and Python 3 as installed on the chip machine,
and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. The repository copies no kit file; the flow reads the kit where it is installed.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the lint, synthesis, the flow through detailed routing, the floorplan check, the early sign-off run on the placed design, the flow gate, equivalence and `make inside` ([doc/ci.rst](doc/ci.rst)) |
| `tb/run_bench.sh` | builds the testbench and runs its 12 runs |
| `make inside` | `BENCH_INSIDE=1 tb/run_bench.sh` with the 12 runs and the five directed runs of tests/inside, in `build/virtio_rx/tb_inside` |
| `BENCH_INSIDE=1 tb/run_bench.sh` | the same with the checks that read the design's registers (the line ring's select, each context's host page, each queue's done flags) and the directed runs `+test=replay_count`, `+test=w_rate` (a W beat every cycle once bursts are staged), `+test=bready` (`dma_bready` high while `used_ready` is) and `+test=hit_replay` (hit latency while replays end), from tests/inside; `tests/inside/run_mutant.sh NAME DIR` runs it on RTL with one of two sign-off survivors; the sign-off bench reaches no signal inside the design |
| `make synth`, `make floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; each stage restarts only when the content of its inputs changed |
| `make views`, `make views-b0` | hand-off views of A0 (`build/virtio_rx/views`) and B0 (`build/virtio_rx/b0_views`): GDS, LEF with the reserved M7 tracks open, Liberty at the slow and fast corners, netlist, SPEF at both corners, SDC of each mode; none is committed, so rebuild them with these targets after `make signoff` or the flow |
| `make lint` | the linter on `rtl/*.sv`: fails on a register driven from blocks on different clocks |
| `make check-outline` | the routed DEF's die area, rows and every pin against release 1.1's (`OUTLINE_DEF=` another DEF; scripts/outline_pins.py) |
| `python3 scripts/cell_budget.py DEF POWER_TABLE --lef DIR` | standard-cell area and power by group (registers loaded every cycle and behind gates, tree, timing, slew and hold buffers) from a final DEF and the power check's instance table, `--compare A.csv B.csv` for two runs |
| `make check-views`, `make check-views-b0` | read each views folder back against its DEF and the block's own timing (scripts/check_views.py) |
| `make hold-trace` | one input's worst hold path in the read-back's timer and in the router, which writes the views, with a named cell's arcs (scripts/port_hold_path.tcl; `TRACE_PORT`, `TRACE_CLOCK`, `TRACE_CORNER`, `TRACE_CELLS`) |
| `make signoff` | from a clean checkout: the flow to GDS and views, A0's whole sign-off run with `--record`, equivalence and the own checks, then B0's ECO, views, equivalence with A0, budget, views read-back and whole sign-off run, one run after the other ([doc/ci.rst](doc/ci.rst)); `make signoff SIGNOFF_RECORD= SIGNOFF_RELEASE=--release` runs both under the release bars, as releases 1.0 and 1.1 were made |
| `make b0`, `make b0-budget`, `make b0-equiv` | revision B0: the hold and transition ECO on the final A0 database, its change budget against A0, and the proof that its netlist equals A0's |
| `make model` | the two Murphi models of the miss and replay protocol (outside CI; needs the Debian package rumur) |

Make `build/` a link to a folder with room (about 20 GB) before the first run.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and every outcome seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table and the tests that cover it
- [runs/index.rst](runs/index.rst): the table of runs and their records, with the sizing measurement and the B0 ECO's rounds
- [model/README.rst](model/README.rst): the protocol models

## Open items

- The utilization at floorplan is 54.88% against the plan's 56% +- 1, because release 1.2 keeps
  release 1.1's outline with a smaller netlist; `make check-floorplan` passes with it as a
  pending row (signoff/pending).
- Release 1.2 carries 14,150 hold buffers (r37) against release 1.1's 11,742: the gated branches
  stand apart from the free tree at FF. The surplus on setup-critical paths is taken out after global route,
  and the rest was not reduced ([runs/r32_r35_clock_gating.rst](runs/r32_r35_clock_gating.rst)).
- The review of the clock gating (rows G1 to G9 of [doc/design_review.rst](doc/design_review.rst))
  leaves open: no cycle-by-cycle comparison of the gated RTL with the RTL before it, enables stuck
  at 1 that only cost power and so survive any bench, and no four-state bench run.
- The setup margin lost between releases 1.0 and 1.1 (+25.2 ps to +11.6 ps at SS) was measured
  apart by replays on release 1.1's flow: release 1.0's RTL reads 14.5 ps more on the same flow,
  the router's own guides 3.0 ps more, and the extraction read back moves it by 1.6 ps, within
  single-run noise ([runs/r32_margin_replays.rst](runs/r32_margin_replays.rst)). The worst path of
  both is a line ring gate's enable, which release 1.2 splits into gates of 32 registers.
- The router counts guides read from a file by their boxes' extent, so its routed repair reports
  the global routes in memory 18,497 tracks over the adjusted capacity (7,863 after its first
  round), while OpenROAD's route that detailed routing follows has none and detailed routing
  ends clean ([tools/README.rst](tools/README.rst)). The repair's incremental routes take that
  count as their congestion.
- Release 1.0 (commit `7bcd774`) keeps its difference from the specification at a miss that decides
  two cycles after a replay's pick with the staging budget full (it parks where the
  specification drops with reason 6), and its slow Liberty views ask 5.4 ps more hold at
  `rx_axis_tvalid` than its block gives (tolerance 5 ps, pessimistic); release 1.1 has neither
  ([runs/release_1_0.rst](runs/release_1_0.rst), [doc/integration.rst](doc/integration.rst)).
- A line ring select that is wrong only while no beat is accepted loads a ring line that holds
  no live beat, so no port shows it. Only the check that reads the register, which builds with
  `BENCH_INSIDE=1`, catches such a fault (run record of r27 and r28).
- Three mutants survive in the sign-off mutants check of release 1.2 (27 of 30 caught, all 20 in
  control logic). `~sweep_last` changes no output the block uses, by an own proof
  (scripts/sweep_mutant_proof.py) with one step argued from the RTL. The other two (context 16's
  host gate enable, queue 158's completion compare) are caught by the inside checks of
  tests/inside (`tests/inside/run_mutant.sh`), which the locked sign-off bench does not build;
  the sign-off figure stays 27 of 30 (design review, Mutant survivors of release 1.2).
- The port registers stand up to 29.3 ps from clk's mean at SS (limit 32 ps), against 22.8 ps in
  release 1.1; the flow moves them inside 25 ps at the tree and does not correct them on the
  routed wires (r35 had one at 34.9 ps, which a different netlist put back inside).
- The stress runs draw their port stalls at random every cycle, so any change of the bench's
  timing gives them other traffic, and which mutants they catch can change with it.
- CI (`.ci/run`) passed in 1,079 s on a clean clone of commit `4656d3d` with an empty `HOME`,
  with the release run finished and nothing else running ([doc/ci.rst](doc/ci.rst)); its
  function checks, beside the layout steps, take most of that time.
- The route report read setup +11.76 ps at SS on release 1.0's layout, where r28's record gave
  +20.1 ps and sign-off +25.2 ps; r28's routed stage had chosen its reference registers on cell
  delays (see the second change of r31), which may account for the first difference; neither
  difference was traced on that layout.
