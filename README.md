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

The picture is drawn by `make picture` from the final database of run r22.

**Status: revision A0 is signed off: the whole sign-off run on r22 ends in SIGNOFF PASS (28 checks passed, 6 not applicable), and revision B0 is built on it.** The whole sign-off run on the layout of r22 (`signoff run
signoff/virtio_rx.toml -j 6 --record`) gives the figures below unless the source says otherwise.
Revision B0 is built on r22 by its ECO and has passed its slack, electrical and frozen checks;
it has had no whole sign-off run. The RTL is frozen at commit `77442e6`, with later changes each
made for a reason from a report: the write data registers' hold multiplexers (`01ba834`), and
for the setup misses of the whole sign-off run on r16, two write data slots (`dc1a22d`), frees a
cycle after their beat (`301a7de`) and the slots on hold multiplexers (`7ddf93f`)
([runs/r18_r20_write_slots_and_useful_skew.rst](runs/r18_r20_write_slots_and_useful_skew.rst)).
The layout of r22 adds a grid of its own for the request queue's register file and chooses the
port budgets' reference registers on routed wires
([runs/r21_r22_register_file_grid.rst](runs/r21_r22_register_file_grid.rst)). The open items
are listed at the end of this file. virtio_rx is one flat level, so flat timing across a
hierarchy does not apply.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS +24.1 ps at SS (u_queue_state event_low to status_drop), +106.8 ps at TT, +139.8 ps at FF; route report of the same layout +21.8 ps | sign-off r22, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | sign-off r22, slack |
| scan shift and capture | 10 ns | setup and hold met | sign-off r22, slack |
| hold, A0 | 5 ps uncertainty at SS and FF | met in every mode and corner, worst +11.3 ps at FF, +26.5 ps at SS | sign-off r22, slack |
| data and clock transition | 150 ps data, 90 ps clock | met; every switching port has its buffer | sign-off r22, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | met | sign-off r22, slack |
| SLVT share | at most 35% of cells | 8.21% after synthesis, 8.85% in the final netlist | synthesis and flow r22, scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization | core 371.8 x 232.5 um (1.599:1), 56.08% at floorplan | flow r22, scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked (1,959 of 5,877), each over 82.7% of the die height or more | flow r22, scripts/check_floorplan.py |
| static IR drop | under 3% per rail | VDD 1.57% (11.0 mV); VSS 2.67% (18.7 mV), both worst at the request queue's register file, which has a grid of its own from M4 to M8 | sign-off r22, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | bench, test=workload |
| hit to AW | at most 8 cycles | 8 | bench, test=workload |
| size | about 80,000 placed instances | 94,481 synthesized cells, 148,862 placed instances (15,659 taps and 22 macros among them), NUM_CONTEXTS 32 | synthesis and flow r22 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs, 143,270 cycles, rtl_simulation_s 24.7 s together (against 40 s); coverage passes; 29 of 30 and 19 of 20 mutants caught | sign-off r22, bench, coverage and mutants |
| scan | 32 chains, each in one clock domain | 32 chains, 30,851 flops; the shift simulation passes on every chain | flow r22, scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) on the final netlist | flow r22, scripts/xprop_reset.py |
| clock trees | mean insertion of clk and ctrl_clk within 10 ps | 1.6 ps at the slow corner, -5.2 ps at the fast | flow r22, scripts/clock_balance.tcl |
| DRC, LVS | no class of error beyond a stock block's | DRC passes on the 183 windows that the run draws of 912 (125,491 markers in 15 rules that stock blocks break too, not judged); LVS passes | sign-off r22, drc and lvs |
| clock arrival | port registers within 5% of the period or 30 ps of the mean | pass (24 of 24 items) | sign-off r22, clocks |
| B0 ECO | 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | 310 of 133,203 instances changed (0.23%), 8.7 um² of added buffers (0.04%), no register moved or resized; data transition repaired to 104.5 ps; B0 sign-off checks: slack (setup +22.5 ps at SS, hold +6.3 ps at FF with 10 ps uncertainty), electrical and frozen pass | make b0 and b0-budget on r22; B0 sign-off slack, electrical and frozen |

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
| `make views` | hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF at both corners, SDC |
| `make signoff` | the whole sign-off run and the project's own checks, then revision B0 and its sign-off run and budget |
| `make b0`, `make b0-budget` | revision B0: the hold and transition ECO on the final A0 database, and its change budget against A0 |
| `make model` | the two Murphi models of the miss and replay protocol (outside CI; needs the Debian package rumur) |

Make `build/` a link to a folder with room (about 20 GB) before the first run.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and every outcome seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table and the tests that cover it
- [runs/index.rst](runs/index.rst): the table of runs and their records
- [model/README.rst](model/README.rst): the protocol models

## Open items

- Revision B0 has passed its slack, electrical and frozen checks on r22, not a whole sign-off
  run: one started beside the A0 run was ended by the machine's memory limit. Its clocks check
  was started on r22 and had not ended when these figures were written, and its ir check (the
  grid is A0's) has not been run on r22.
- Two mutants survive: `~sweep_last` in queue_state's `seq_write` adds a write of zeros to a row
  that is already zero, which no port shows; the `check_full_next` select stalls a record's room
  check by one cycle, which the specification's record rules still allow. Neither has a test.
- The replay run puts an invalidate right behind a resolve at four distances, but at each of them
  both replays read the IOTLB before the invalidate, so review finding R1's first case (a replay
  that misses again after its key was invalidated) is checked by the two protocol models only.
- The stress runs draw their port stalls at random every cycle, so any change of the bench's
  timing gives them other traffic, and which mutants they catch can change with it.
- By reading, not by simulation: after PARK_CAP is lowered below the number of contexts already
  parked on a queue, a replay that misses again may be dropped at the cap in the RTL and in the
  reference model, and they may drop different contexts; the specification says such a replay is
  never dropped. This case has no test yet.
- The write data region of the floorplan held no registers before r20, because the scan swap
  rebuilt each flop outside its placement group; the records of r12 to r17 describe a region
  that held only clock gates.
- Before r22 the flow timed input and output ports against the register that stood nearest the
  clock's mean arrival at the tree; on the routed wires of r22 that register was clocked 38 ps
  late, so route reports of earlier runs read input paths up to that much less setup and more
  hold than sign-off did.
- The locked limits give a ceiling of 160,000 cells, against the requirements' estimate of about
  80,000 placed instances; the design has 94,481 synthesized cells and 148,862 placed
  instances.
- CI took 35.6 minutes on the commit `b20862e` (local run of `.ci/run` on a clean checkout), with
  two sign-off runs sharing the machine; the function checks, which now run beside the layout
  steps, took 35.5 minutes of it under that load, against the 30 that CI aims at
  ([doc/ci.rst](doc/ci.rst)).
