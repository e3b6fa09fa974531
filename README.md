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

The picture is drawn by `make picture` from the final layout of run r42 (commit `54862c7`).

**Status: A0 and B0 of commit `54862c7` (run r42) pass the sign-off command (SIGNOFF PASS); every own check passes but the read-back of the SS Liberty views, which stands as a pending row.** This layout carries the repaired
write path: the write data channel at one beat a cycle while beats are staged, `dma_bready` high
while `used_ready` is, and first-lookup hits ahead of queued writes (plan, section Write path).
It is not a release: no run under the release bars was made of it. Release 1.2 (commit
`4656d3d`, [runs/release_1_2.rst](runs/release_1_2.rst)) is the last release, and this layout
replaces it in the same die, rows and pins (`make check-outline` against
[runs/release_1_1_outline.txt](runs/release_1_1_outline.txt) passed on the A0 and B0 DEFs of r42).
The clean `make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_FULL_CORES=12` of commit `54862c7` on a
fresh clone with an empty `build/` (run r42, [runs/r38_r42_write_path.rst](runs/r38_r42_write_path.rst),
excerpts in [runs/r42_a0_excerpt.txt](runs/r42_a0_excerpt.txt) and
[runs/r42_b0_excerpt.txt](runs/r42_b0_excerpt.txt)) ran from 16:12 to 19:10 and ended with exit 2 on the two read-backs of the views alone: A0 SIGNOFF PASS (28 checks passed, lock among them, 6 not applicable), equivalence with the RTL and every other own check passed; B0, built by the same ECO on the new A0 (106 cells added, 61 resized, none moved) and proved equal to A0's netlist, SIGNOFF PASS (29 checks passed, lock and frozen among them, 5 not applicable). The SS Liberty view of each revision asks 6.8 ps more hold at `rx_axis_tvalid` and gives `dma_wdata[255]` an early output 7.1 ps before the block's, over the read-back's 5 ps tolerance and pessimistic for the tile; both stand as rows of `signoff/pending` (Open items).
Both sign-off runs recorded their figures in [runs/signoff.csv](runs/signoff.csv).

## Targets and results

Figures of r42 unless named. virtio_rx is one flat level, so flat timing across a hierarchy does
not apply.

| target | specification | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS +25.6 ps at SS, +102.6 ps at TT, +137.9 ps at FF | +26.5 ps at SS, +102.7 ps at TT, +137.9 ps at FF | sign-off, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | met | sign-off, slack |
| scan shift and capture | 10 ns | setup and hold met | met | sign-off, slack |
| hold | 5 ps uncertainty (A0), 10 ps (B0), at SS and FF | worst +12.6 ps at FF, +30.6 ps at SS | worst +7.6 ps at FF, +26.8 ps at SS, with 10 ps uncertainty | sign-off, slack |
| data and clock transition | 150 ps data (A0), 110 ps (B0); clock 90 ps, 60 ps at TT | met, worst data pin 125.2 ps at SS, clock pins 53.8 ps at TT | met against 110 ps, worst data pin 99.8 ps at SS | sign-off, electrical and clocks |
| port budgets | 260, 290, 320 and 600 ps by interface | met; in functional mode at SS the port registers lie within 25.3 ps of clk's mean arrival (limit 32) | met, 25.3 ps | sign-off, slack and clocks |
| SLVT share | at most 35% of cells | 8.89% in the final netlist | 8.89% (167 cells changed) | scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization; die at most 89,060 um², aspect 1.584 to 1.616 | die 89,059 um², core 371.8 x 232.5 um (1.5993), 56.26% at floorplan; die, rows and pins equal release 1.1's | same outline and pins (frozen check and `make check-outline` passed) | sign-off, goals; scripts/check_floorplan.py, scripts/outline_pins.py |
| static IR drop | under 3% per rail | VSS 2.47% (17.3 mV), VDD 1.40% | the same | sign-off, ir |
| throughput | at least 990 beats per 1,000 cycles with 16 contexts parked, at `NUM_CONTEXTS` 28 | 1,000 in the locked workload run (every streamed packet written), 1,000 in the 64-byte run with 16 parked | same RTL | sign-off, bench and goals |
| hit to AW | at most 8 cycles | 8 | same RTL | sign-off, bench and goals |
| write path | W at one beat a cycle while beats are staged; `dma_bready` high while `used_ready` is; hits within 8 cycles while replays end | `test=w_rate`, `test=bready`, `test=hit_replay` and `test=aw_queue` pass (`make inside`, 17 of 17) | same RTL | tests/inside |
| size | about 80,000 placed instances (estimate) | 90,936 synthesized cells; 126,000 placed standard cells and 22 macros (sign-off count), 15,659 taps | 126,106 placed standard cells | sign-off, size and placement; plan, Planned size |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; lines 99.37%, branches 99.11%; 27 of 30 mutants (90%) and 19 of 20 in control logic (95%) | same RTL | sign-off, bench, coverage, mutants |
| scan | 32 chains, each in one clock domain | 32 chains, 32,756 flops, every chain shifts | registers frozen | scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) | registers frozen | scripts/xprop_reset.py |
| clock trees | mean insertion of clk and ctrl_clk within 10 ps | -0.2 ps at SS, -2.3 ps at FF | tree frozen | scripts/clock_balance.tcl |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass | DRC and LVS pass | sign-off, drc and lvs |
| equivalence | final netlist equal to the RTL; B0 equal to A0 | sign-off equiv passes; own proof EQUIVALENT | `make b0-equiv` EQUIVALENT register by register with every port | sign-off, equiv; make equiv, b0-equiv |
| B0 ECO | at most 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | | 167 instances changed (0.13%: 106 hold and transition buffers added, 61 resized, none moved), 6.2 um² of hold buffers (0.03%), setup +25.9 ps in the ECO's timing; 1 round that changed the layout | make b0-budget |
| hand-off views | LEF and Liberty agree with the layout | GDS, netlist, SDC, SPEF, LEF and the FF Liberty view pass the read-back; the SS Liberty view misses on two figures, both pessimistic for the tile (pending, Open items) | as A0: 7 of 8 views pass, the SS Liberty view misses on the same two figures | scripts/check_views.py |
| power | macros at 3 and 1 mW | 195.0 mW in the workload at TT (standard cells 31.33 mW, 21,185.5 um² without fill, decap and taps) | 195.0 mW | sign-off, power; scripts/cell_budget.py |

Against release 1.2 (r37), this layout:
- holds eight staging lines read ahead for W with a copy of the beat pick for each 16-bit group,
  a 32-place spill queue behind the two write response head registers, an end skid and a post
  skid at AW, and pushes each W descriptor as its burst enters the AW output register
  (plan, section Write path); 2,699 registers more (32,760);
- draws 195.0 mW in the workload against 190.5 mW, standard cells 31.33 mW against 26.80 mW, in a
  workload run that now writes every packet, and has 21,185.5 um² of standard cells against
  20,195.5 (+4.9%);
- keeps more setup margin at SS (+25.6 ps against +17.9 ps) with fewer hold buffers (10,934
  against 14,150);
- holds the utilization at floorplan at 56.26%, inside the plan's 56% +- 1 (release 1.2 read
  54.88%).

The releases' own figures are in [runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and [runs/release_1_0.rst](runs/release_1_0.rst).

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
| `BENCH_INSIDE=1 tb/run_bench.sh` | the same with the checks that read the design's registers (the line ring's select, each context's host page, each queue's done flags) and the directed runs `+test=replay_count`, `+test=w_rate` (a W beat every cycle once bursts are staged), `+test=bready` (`dma_bready` high while `used_ready` is), `+test=hit_replay` (hit latency while replays end) and `+test=aw_queue` (queued writes and a SYNC under back-to-back hits), from tests/inside; `tests/inside/run_mutant.sh NAME DIR` runs it on RTL with one of four sign-off survivors; the sign-off bench reaches no signal inside the design |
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

- The SS Liberty views of A0 and B0 miss the read-back (`make check-views`, `make check-views-b0`)
  on two of the figures it times: they ask 262.2 ps of hold at `rx_axis_tvalid` where the block
  needs 255.4 ps, and give `dma_wdata[255]` its early output at 445.8 ps against the block's
  452.9 ps (tolerance 5 ps). Both are pessimistic for the tile. The hold path parts between the
  router, which writes the views, and the read-back's timer only at its last cell, an AO332x1 with
  0.50 fF of load below its tables' first load; the early output parts at the output multiplexer,
  an OAI22x1 with 0.41 fF of load, where the router gives 8.23 ps and the read-back's timer 11.94 ps. Rows
  `check-views` and `check-views-b0` of `signoff/pending`; integration notes, Read-back of the views.
- This layout has no run under the release bars (`make signoff SIGNOFF_RECORD= SIGNOFF_RELEASE=--release`),
  so it is signed off but not a release; release 1.2 is the last release.
- The interface's time bounds (section Time bounds) were derived by reading the RTL. The SYNC,
  request-queue, control-access and first-beat bounds were also seen in a simulation outside the
  repository; the 11 `ctrl_clk` cycles of a `clk`-domain access and the 8 + 2k case of a RESOLVE
  were not reached in any run, and no test of the repository checks any of the bounds.
- STAGE_STATUS bits 7:0 return the staging free list's count, which counts a block reserved for a
  packet as free until the packet's beat for it arrives; they are not the count of blocks free and
  not reserved (interface, Registers).
- No run shows an end that bypasses queued writes while a SYNC waits: `test=aw_queue` has four
  overtaking bypasses, none during its SYNC. That a SYNC still waits for such a burst rests on the
  reasoning in the plan (section Write path).
- `test=aw_queue` judges a queued write by its own bound of 200 cycles, since the specification
  sets none; it reaches an IOTLB hit without a bypass that meets a post due at AW only once a run,
  which is enough to catch the sign-off survivor 100 but leaves the case thinly covered.
- Four mutants survive in the sign-off mutants check of r42 (27 of 30 caught, 19 of 20 in control
  logic). `~sweep_last` changes no output the block uses, by an own proof
  (scripts/sweep_mutant_proof.py) with one step argued from the RTL. The other three (the host
  page write's reset inverted, context 16's host gate compare, `~end_write_soon` stuck at 1 in
  `dma_awvalid`) are caught by the inside checks of tests/inside (`tests/inside/run_mutant.sh`),
  which the locked sign-off bench does not build; the sign-off figures stay 90% and 95%
  (design review, Mutant survivors of the write path).
- The review of the clock gating (rows G1 to G9 of [doc/design_review.rst](doc/design_review.rst))
  leaves open: no cycle-by-cycle comparison of the gated RTL with the RTL before it, enables stuck
  at 1 that only cost power and so survive any bench, and no four-state bench run.
- A line ring select that is wrong only while no beat is accepted loads a ring line that holds
  no live beat, so no port shows it. Only the check that reads the register, which builds with
  `BENCH_INSIDE=1`, catches such a fault (run record of r27 and r28).
- The port registers stand up to 25.3 ps from clk's mean at SS (limit 32 ps); the flow moves them
  inside 25 ps at the tree and does not correct them on the routed wires.
- The router counts guides read from a file by their boxes' extent, so its routed repair reports
  the global routes in memory as over the adjusted capacity, while OpenROAD's route that detailed
  routing follows has none and detailed routing ends clean ([tools/README.rst](tools/README.rst)).
  The repair's incremental routes take that count as their congestion.
- The stress runs draw their port stalls at random every cycle, so any change of the bench's
  timing gives them other traffic, and which mutants they catch can change with it.
- Release 1.0 (commit `7bcd774`) keeps its difference from the specification at a miss that decides
  two cycles after a replay's pick with the staging budget full (it parks where the
  specification drops with reason 6); later releases and this layout do not have it
  ([runs/release_1_0.rst](runs/release_1_0.rst), [doc/integration.rst](doc/integration.rst)).
- CI (`.ci/run`) passed in 1,348 s on a clean clone of commit `0485fd0` with an empty `HOME` and
  nothing else running ([doc/ci.rst](doc/ci.rst)); the inside checks, the last layout step, set
  its time.
