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

The picture is drawn by `make picture` from the final layout of the clean `make signoff` of commit `2e86eda` (the same RTL and flow as run r28); drawn again from the layout of the release run of commit `7bcd774`, it came out byte for byte the same.

**Status: release 1.0.** Revisions A0 and B0 pass the sign-off command's release bars. One
`make signoff SIGNOFF_RECORD= SIGNOFF_RELEASE=--release` on a clean checkout of commit `7bcd774`,
with `build/` linked to an empty folder, rebuilt the block from RTL to GDS and views and ran
`signoff run signoff/virtio_rx.toml -j 12 --release` on A0: SIGNOFF PASS, 29 checks passed
(the record check among them, against [runs/signoff.csv](runs/signoff.csv)) and 5 not
applicable. It then built B0 by its ECO, proved B0's netlist equal to A0's, held it to its
budget and ran `signoff run signoff/virtio_rx_b0.toml -j 12 --release`: SIGNOFF PASS, 30 checks
passed (frozen and record among them) and 4 not applicable. Both reports say `"release": true`.
The run took 6,916 s and ended with exit 2, because the read-back of the slow Liberty views fails
on one arc in each revision: the view asks 5.4 ps more hold at `rx_axis_tvalid` than the block
needs (tolerance 5 ps), which is pessimistic for the tile, and the cause is traced to the
router's early delay of a small-load AO32x1 on that path, which no step after the view writer
changes. That miss stands in signoff/pending at the tag; every other project check
passed. The release is tagged `v1.0`. The commits from `7bcd774` to the tag change documents, the
text of the project's own rows in signoff/pending (which the sign-off command leaves to the
project), and add a make target and two scripts that read results (a report excerpt and the
hold-path trace), and change the directed run `test=replay_count` in tests/inside, which builds
only with `BENCH_INSIDE` and reaches no sign-off run; the RTL, the sign-off bench, constraints,
flow and sign-off configurations at the tag are those of `7bcd774`.

**After release 1.0, main fixes the one difference from the specification** (commit `06b3872`,
[runs/r30_budget_fix.rst](runs/r30_budget_fix.rst)): a replay's staging blocks now count against
the budget until its replay decides, and `test=replay_count` passes. One `make signoff` on a clean
checkout of that commit built its layout, r30, and ran both whole sign-off runs with `--record`:
A0 SIGNOFF PASS (28 passed; setup +16.0 ps at SS, hold +11.1 ps at FF), B0 SIGNOFF PASS (29 passed; setup +17.1 ps at SS, hold +6.1 ps at FF with 10 ps). Its Liberty
views pass the read-back, and its clock trees miss the 10 ps balance at SS (clk 13.1 ps before
ctrl_clk; -8.4 ps at FF), which stands in [signoff/pending](signoff/pending). No release run was
made on r30, so the hand-off stays release 1.0; [runs/signoff.csv](runs/signoff.csv) and the
excerpts of the recorded runs now hold r30's figures.

Release 1.0's layout is the one that the clean `make signoff` of commit `2e86eda` built and
recorded ([runs/clean_signoff.rst](runs/clean_signoff.rst)): the release runs read the same figures
to the last digit. The figures below come from the release runs; excerpts of their reports are in
[runs/release_a0_excerpt.txt](runs/release_a0_excerpt.txt) and
[runs/release_b0_excerpt.txt](runs/release_b0_excerpt.txt) (those of r30's recorded runs in
[runs/signoff_a0_excerpt.txt](runs/signoff_a0_excerpt.txt) and
[runs/signoff_b0_excerpt.txt](runs/signoff_b0_excerpt.txt)), and the run is recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). Against the layout of the previous candidate (r25),
this one keeps replays at a lowered park cap as the specification says, enables the line ring's
clock gates through one AND behind `rx_axis_tvalid`, and balances the two clocks again at the
end of the tree stage
([runs/r27_r28_replay_fix_and_ring_select.rst](runs/r27_r28_replay_fix_and_ring_select.rst)).
virtio_rx is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

The table gives release 1.0 (tag `v1.0`); r30's figures are in
[runs/r30_budget_fix.rst](runs/r30_budget_fix.rst).

| target | specification | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS +25.2 ps at SS, +111.6 ps at TT, +149.9 ps at FF | +24.7 ps at SS, +110.2 ps at TT, +150.6 ps at FF | sign-off, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | met | sign-off, slack |
| scan shift and capture | 10 ns | setup and hold met | met | sign-off, slack |
| hold | 5 ps uncertainty (A0), 10 ps (B0), at SS and FF | worst +11.9 ps at FF, +25.8 ps at SS | worst +6.9 ps at FF, +20.8 ps at SS, with 10 ps uncertainty | sign-off, slack |
| data and clock transition | 150 ps data (A0), 110 ps (B0); clock 90 ps | met, worst data pin 127.3 ps at SS | met against 110 ps, worst data pin 101.6 ps at SS | sign-off, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | met; in functional mode at SS the port registers lie within 28.8 ps of clk's mean arrival (limit 32) | met, 28.9 ps | sign-off, slack and clocks |
| SLVT share | at most 35% of cells | 9.08% in the final netlist | same cells but 262 changed | scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization; die at most 89,060 um², aspect 1.584 to 1.616 | die 89,059 um², core 371.8 x 232.5 um (1.5993), 56.11% at floorplan | same outline and pins (frozen check passed) | sign-off, goals; scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked; in the LEF 1,959 reserved tracks open, least 86.8% of the height | as A0 | scripts/check_floorplan.py, scripts/check_views.py |
| static IR drop | under 3% per rail | worst rail 2.62% (18.3 mV) | the same | sign-off, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | same RTL | sign-off, bench and goals |
| hit to AW | at most 8 cycles | 8 | same RTL | sign-off, bench and goals |
| drops at a miss | as the interface specification | **differs in one case**: a new miss deciding two cycles after a replay's pick, with the staging budget full, parks instead of a reason 6 drop; `test=replay_count` (inside checks) fails on it; fixed on main after the release (r30) | same RTL | BENCH_INSIDE bench, doc/design_review.rst |
| size | about 80,000 placed instances (estimate) | 95,213 synthesized cells; 126,008 placed cells (sign-off count); planned size at r22 133,203 cells and macros | 126,174 placed cells | sign-off, size; runs/sizing_contexts.rst |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; coverage passes; 96.7% of mutants (29 of 30) and 100% in control logic | same RTL | sign-off, bench, coverage, mutants |
| scan | 32 chains, each in one clock domain | 32 chains, 30,857 flops, every chain shifts | registers frozen | scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) | registers frozen | scripts/xprop_reset.py |
| clock trees | mean insertion of clk and ctrl_clk within 10 ps | 0.7 ps at SS, -0.5 ps at FF | tree frozen | scripts/clock_balance.tcl |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass | DRC and LVS pass | sign-off, drc and lvs |
| equivalence | final netlist equal to the RTL; B0 equal to A0 | sign-off equiv passes; own proof EQUIVALENT | `make b0-equiv` EQUIVALENT register by register with every port | sign-off, equiv; make equiv, b0-equiv |
| B0 ECO | at most 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | | 262 instances changed (0.21%: 166 added, 96 resized, none moved), 9.7 um² of hold buffers (0.05%), 2 rounds | make b0-budget, [runs/b0_eco_rounds.rst](runs/b0_eco_rounds.rst) |
| hand-off views | LEF and Liberty agree with the layout | GDS, netlist, SDC, SPEF, LEF and the FF Liberty pass; **slow Liberty: rx_axis_tvalid hold 5.4 ps off, over the 5 ps tolerance (pessimistic), pending, cause traced** | **the same arc, pending**; the rest pass | scripts/check_views.py, make hold-trace |
| power | macros at 3 and 1 mW | 217.3 mW in the workload at TT | 217.3 mW | sign-off, power |

## Using the repository

You need the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, KLayout, Verilator and Python 3 as installed on the chip machine,
and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. The repository copies no kit file; the flow reads the kit where it is installed.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the flow through detailed routing, the floorplan check, the early sign-off run on the placed design, the flow gate and equivalence ([doc/ci.rst](doc/ci.rst)) |
| `tb/run_bench.sh` | builds the testbench and runs its 12 runs |
| `BENCH_INSIDE=1 tb/run_bench.sh` | the same with the checks that read the design's registers (the line ring's select) and the directed run `+test=replay_count`, from tests/inside; the sign-off bench reaches no signal inside the design |
| `make synth`, `make floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; each stage restarts only when the content of its inputs changed |
| `make views`, `make views-b0` | hand-off views of A0 (`build/virtio_rx/views`) and B0 (`build/virtio_rx/b0_views`): GDS, LEF with the reserved M7 tracks open, Liberty at the slow and fast corners, netlist, SPEF at both corners, SDC of each mode; none is committed, so rebuild them with these targets after `make signoff` or the flow |
| `make check-views`, `make check-views-b0` | read each views folder back against its DEF and the block's own timing (scripts/check_views.py) |
| `make hold-trace` | one input's worst hold path in the read-back's timer and in the router, which writes the views, with a named cell's arcs (scripts/port_hold_path.tcl; `TRACE_PORT`, `TRACE_CLOCK`, `TRACE_CORNER`, `TRACE_CELLS`) |
| `make signoff` | from a clean checkout: the flow to GDS and views, A0's whole sign-off run with `--record`, equivalence and the own checks, then B0's ECO, views, equivalence with A0, budget, views read-back and whole sign-off run, one run after the other ([doc/ci.rst](doc/ci.rst)); `make signoff SIGNOFF_RECORD= SIGNOFF_RELEASE=--release` runs both under the release bars, as release 1.0 was made |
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

- Release 1.0's slow Liberty views ask 5.4 ps more hold at `rx_axis_tvalid` than the block gives,
  over the read-back's 5 ps tolerance, in both revisions (r30's views pass). The view equals the router's own
  timing of the block; the router and OpenROAD part at an AO32x1 whose 0.53 fF load lies below
  its tables' first load, where the router's early delay is 5.1 ps shorter. `csr_arvalid` parts
  the same way by 4.0 ps, within the tolerance ([doc/integration.rst](doc/integration.rst)).
- The global route ends with 25 tracks over the adjusted capacity on release 1.0 (39 on r30; the
  router stops its rounds once every such edge has free tracks), and detailed routing starts
  with 8 (13 on r30); the router closes
  them with no violation; no edge is short of tracks. Zero over the adjusted capacity is not
  reached: more rounds, graded layer adjustments (14% more on M6) and a region adjustment end with
  25, 30 and 1,936 tracks, and a trial that held the staging read registers east of the row (r29)
  gave 61 and 42 ([runs/release_1_0.rst](runs/release_1_0.rst)).
- **Release 1.0 differs from the specification in one case**, which main fixes (r30, not
  released). While a replay is in flight, the
  RTL no longer counts the replaying context's staging blocks against the 96-block budget, so a
  new miss of the same queue that decides two cycles after the replay's pick, with the budget
  full, parks where the specification drops it with reason 6, and parked contexts then hold 97
  blocks. The directed run `BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count` now reaches that
  window (delays 11 and 12 of its budget phase) and fails on it with four errors on the release
  RTL, and passes on main's ([doc/design_review.rst](doc/design_review.rst),
  [doc/integration.rst](doc/integration.rst)).
- r30's clock trees differ by 13.1 ps at SS (limit 10 ps; -8.4 ps at FF). The tree stage left
  -0.3 ps on estimated wires, and the routed layout moved clk's mean insertion 15.6 ps earlier
  (pending). Release 1.0 reads 0.7 ps.
- A line ring select that is wrong only while no beat is accepted loads a ring line that holds
  no live beat, so no port shows it. Only the check that reads the register, which builds with
  `BENCH_INSIDE=1`, catches such a fault (run record of r27 and r28).
- The mutant `~sweep_last` survives in the sign-off mutants check of both release runs
  (29 of 30 caught, all 20 in control logic); an own proof (scripts/sweep_mutant_proof.py) shows
  it changes no output the block uses, with one step argued from the RTL.
- NUM_CONTEXTS stays 32, while 28 is the smallest setting that holds both throughput figures
  ([runs/sizing_contexts.rst](runs/sizing_contexts.rst)); the change needs a new layout and
  sign-off and is left for after release 1.0.
- The stress runs draw their port stalls at random every cycle, so any change of the bench's
  timing gives them other traffic, and which mutants they catch can change with it.
- CI (`.ci/run`) passed in 980 s on a clean clone of commit `cfc688d` with an empty `HOME`,
  within the 30 minutes it aims at ([doc/ci.rst](doc/ci.rst)).
- The route report reads setup +11.76 ps at SS on the release layout, where r28's record gave
  +20.1 ps for the same layout; the difference between the two sessions was not traced
  (sign-off reads +25.2 ps in both).
