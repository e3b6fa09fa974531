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

The picture is drawn by `make picture` from the final layout of the clean `make signoff` (the same layout as run r25).

**Status: revision A0 is signed off; revision B0 passed 29 of its 30 checks and is not signed
off.** One `make signoff` on a clean checkout of commit `f2764eb`, with `build/` linked to an
empty folder, rebuilt the block from RTL to GDS and ran the whole sign-off command on A0
(`signoff run signoff/virtio_rx.toml -j 6 --record`): SIGNOFF PASS, 28 checks passed and 6 not
applicable. Its layout equals that of run r25 byte for byte. The same `make signoff` then built
B0 by its ECO, proved B0's netlist equal to A0's, held it to its budget and ran B0's whole
sign-off run (`signoff run signoff/virtio_rx_b0.toml -j 6`): SIGNOFF FAIL, with every check
passed (frozen, slack, electrical, ir, drc and lvs among them) but `record`, because
`runs/signoff.csv` had no row for B0, which `make signoff` did not record; it now does. The
project's own checks pass but for the clock trees' balance at the fast corner and the read-back
of the Liberty views. These four misses stand in [signoff/pending](signoff/pending) with their
figures. Release 1.0 is not made (see the open items). The figures below come from that run;
excerpts of its reports are in [runs/signoff_a0_excerpt.txt](runs/signoff_a0_excerpt.txt) and
[runs/signoff_b0_excerpt.txt](runs/signoff_b0_excerpt.txt), and the run is recorded in
[runs/clean_signoff.rst](runs/clean_signoff.rst). The floorplan of r25 pairs each staging
slice's two halves across one channel and puts each scan chain's pins under its strip, which took
the global route's overflow from 121 to 13 tracks
([runs/r23_r25_staging_pairs_and_scan_pins.rst](runs/r23_r25_staging_pairs_and_scan_pins.rst)).
virtio_rx is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

| target | specification | A0 | B0 | source |
|---|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS +21.7 ps at SS (rx_axis_tvalid to a line ring clock gate), +102.7 ps at TT, +142.2 ps at FF | +20.9 ps at SS, +102.2 ps at TT, +141.3 ps at FF | sign-off, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | met | sign-off, slack |
| scan shift and capture | 10 ns | setup and hold met | met | sign-off, slack |
| hold | 5 ps uncertainty (A0), 10 ps (B0), at SS and FF | worst +11.3 ps at FF, +23.5 ps at SS | worst +6.3 ps at FF, +18.5 ps at SS, with 10 ps uncertainty | sign-off, slack |
| data and clock transition | 150 ps data (A0), 110 ps (B0); clock 90 ps | met, worst data pin 131.7 ps at SS | met against 110 ps, worst data pin 103.6 ps at SS | sign-off, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | met; port registers within 25.2 ps of clk's mean arrival (limit 32) | met | sign-off, slack and clocks |
| SLVT share | at most 35% of cells | 9.31% in the final netlist | same cells but 190 changed | scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization; die at most 89,060 um², aspect 1.584 to 1.616 | die 89,059 um², core 371.8 x 232.5 um (1.5993), 56.08% at floorplan | same outline and pins (frozen check passed) | sign-off, goals; scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked; in the LEF 1,959 reserved tracks open, least 86.8% of the height | as A0 | scripts/check_floorplan.py, scripts/check_views.py |
| static IR drop | under 3% per rail | VDD 1.65% (11.6 mV), VSS 2.62% (18.4 mV, at the request queue's register file) | the same | sign-off, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | same RTL | sign-off, bench and goals |
| hit to AW | at most 8 cycles | 8 | same RTL | sign-off, bench and goals |
| size | about 80,000 placed instances (estimate) | 94,459 synthesized cells; 132,374 cells and macros in layout and 15,659 taps; planned size corrected to the measured 133,203 cells and macros of r22 | 132,456 cells and macros | sign-off, size; runs/sizing_contexts.rst |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs, 25.8 s of simulation together; lines 99.3%, branches 99.0%; 29 of 30 and 19 of 20 mutants caught | same RTL | sign-off, bench, coverage, mutants |
| scan | 32 chains, each in one clock domain | 32 chains, 30,851 flops, every chain shifts | registers frozen | scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) | registers frozen | scripts/xprop_reset.py |
| clock trees | mean insertion of clk and ctrl_clk within 10 ps | 9.5 ps at the slow corner; **12.1 ps at the fast corner, pending** | tree frozen | scripts/clock_balance.tcl |
| DRC, LVS | no class of error beyond a stock block's | DRC passes on the 183 windows of 912 that the run draws (128,045 markers in 14 rules that stock blocks break too, not judged); LVS passes | DRC and LVS pass | sign-off, drc and lvs |
| equivalence | final netlist equal to the RTL; B0 equal to A0 | sign-off equiv passes; own proof EQUIVALENT in 63 s | `make b0-equiv` EQUIVALENT register by register with every port | sign-off, equiv; make equiv, b0-equiv |
| B0 ECO | at most 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | | 190 of 132,374 instances changed (0.14%), 4.8 um² of hold buffers (0.02%), no register moved or resized, 2 rounds | make b0-budget, [runs/b0_eco_rounds.rst](runs/b0_eco_rounds.rst) |
| hand-off views | LEF and Liberty agree with the layout | GDS, netlist, SDC, SPEF, LEF and the FF Liberty pass; **slow Liberty: one arc 6.4 ps off, pending** | **slow and fast Liberty: four arcs 5.0 to 6.4 ps off, pending**; the rest pass | scripts/check_views.py |
| power | macros at 3 and 1 mW | 215.9 mW in the workload at TT | 215.9 mW | sign-off, power |

## Using the repository

You need the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, KLayout, Verilator and Python 3 as installed on the chip machine,
and the four tools named in [tools/README.rst](tools/README.rst), which also says which tool
runs each step. The repository copies no kit file; the flow reads the kit where it is installed.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the flow through detailed routing, the floorplan check, the early sign-off run on the placed design, the flow gate and equivalence ([doc/ci.rst](doc/ci.rst)) |
| `tb/run_bench.sh` | builds the testbench and runs its 12 runs |
| `make synth`, `make floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; each stage restarts only when the content of its inputs changed |
| `make views`, `make views-b0` | hand-off views of A0 (`build/virtio_rx/views`) and B0 (`build/virtio_rx/b0_views`): GDS, LEF with the reserved M7 tracks open, Liberty at the slow and fast corners, netlist, SPEF at both corners, SDC of each mode; none is committed, so rebuild them with these targets after `make signoff` or the flow |
| `make check-views`, `make check-views-b0` | read each views folder back against its DEF and the block's own timing (scripts/check_views.py) |
| `make signoff` | from a clean checkout: the flow to GDS and views, A0's whole sign-off run with `--record`, equivalence and the own checks, then B0's ECO, views, equivalence with A0, budget, views read-back and whole sign-off run, one run after the other ([doc/ci.rst](doc/ci.rst)) |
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

- B0's sign-off run failed only its record check, for want of a B0 row in `runs/signoff.csv`;
  B0 is signed off only after a run that records it.
- Release 1.0 is not made. The sign-off command refuses `--release` together with `--record`, so
  the clean `make signoff` ran both configurations without the release bars, and a release run of
  each (about two and a quarter hours each, one after the other) has not been run. The candidate
  is the layout of commit `f2764eb`; no tag is set.
- The RTL drops replays at the park cap when PARK_CAP is lowered below the number of contexts
  already parked on a queue, which the specification forbids. The run `test=park_cap_lower`
  shows it and stays a listed miss outside the 12 bench runs. A fix that carries a replay flag to
  the decision passed the bench in a scratch copy and needs a new layout and sign-off
  ([doc/design_review.rst](doc/design_review.rst)). A second difference in the block budget's
  count during a replay was found by reading and has no test.
- The clock trees' mean insertion differs by 12.1 ps at the fast corner, over the plan's 10 ps;
  the slack check, which times both clocks together, passes.
- The Liberty views differ from the block's own timing by 5.0 to 6.4 ps on a few arcs, over the
  read-back's 5 ps tolerance.
- The global route still has 7 tracks over the adjusted capacity at detailed routing (13 at the
  first global route), at the east end of the staging row and at the region table's east column.
- The mutant `~sweep_last` survives in the sign-off mutants check; an own proof
  (scripts/sweep_mutant_proof.py) shows it changes no output the block uses, with one step argued
  from the RTL. The bench now catches `check_full_next`, by the record port's rate that the
  interface specification states; the A0 run of `make signoff` used the bench before that change
  (29 of 30 and 19 of 20), and the function checks on commit `9acd168` caught 29 of 30 and 20 of 20.
- NUM_CONTEXTS stays 32, while 28 is the smallest setting that holds both throughput figures
  ([runs/sizing_contexts.rst](runs/sizing_contexts.rst)); the change is left for after the release.
- The stress runs draw their port stalls at random every cycle, so any change of the bench's
  timing gives them other traffic, and which mutants they catch can change with it.
- CI took 35.6 minutes on commit `b20862e` (local run of `.ci/run` under load), against the 30 it
  aims at ([doc/ci.rst](doc/ci.rst)).
