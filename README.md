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

The picture is drawn by `make picture` from the final database of run r20.

**Status: revision A0 misses one sign-off item, static IR drop on VSS (3.58% against 3%), and
revision B0 is built on it.** The whole sign-off run on the layout of r20 (`signoff run
signoff/virtio_rx.toml -j 4 --record`) gives the figures below unless the source says otherwise;
setup, hold, transition, port buffers, clocks, DRC, LVS and equivalence pass in it (27 checks
pass, ir fails). The RTL is frozen at commit `77442e6`, with later changes each made for a
reason from a report: the write data registers'
hold multiplexers (`01ba834`), and for the setup misses of the whole sign-off run on r16, two
write data slots (`dc1a22d`), frees a cycle after their beat (`301a7de`) and the slots on hold
multiplexers (`7ddf93f`) ([runs/r18_r20_write_slots_and_useful_skew.rst](runs/r18_r20_write_slots_and_useful_skew.rst)).
Every miss stands in `signoff/pending` with its figure, and the open items are listed at the end
of this file. virtio_rx is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS +26.5 ps at SS (dma_bvalid to dma_bready), +105.5 ps at TT, +145.1 ps at FF; route report of the same layout +26.0 ps | sign-off r20, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | sign-off r20, slack |
| scan shift and capture | 10 ns | setup and hold met | sign-off r20, slack |
| hold, A0 | 5 ps uncertainty at SS and FF | met in every mode and corner, worst +11.7 ps at FF | sign-off r20, slack |
| data and clock transition | 150 ps data, 90 ps clock | met; every switching port has its buffer | sign-off r20, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | met | sign-off r20, slack |
| SLVT share | at most 35% of cells | 8.21% after synthesis, 8.94% in the final netlist | synthesis and flow r20, scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization | core 371.8 x 232.5 um (1.599:1), 56.08% at floorplan | flow r20, scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked (1,959 of 5,877) | flow r20, scripts/check_floorplan.py |
| static IR drop | under 3% per rail | VDD 2.57%; VSS 3.58%, at the request-queue macro's own supply pins (the grid around it about 2.3%) | sign-off r20, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | bench, test=workload |
| hit to AW | at most 8 cycles | 8 | bench, test=workload |
| size | about 80,000 placed instances | 94,481 synthesized cells, 146,089 placed instances (15,659 taps and 22 macros among them), NUM_CONTEXTS 32 | synthesis and flow r20 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs (48 to 50 s in all, against 40 s); coverage passes; 29 of 30 and 19 of 20 mutants caught | sign-off function checks on the RTL of `7ddf93f` with the bench of `e4ea65d` |
| scan | 32 chains, each in one clock domain | 32 chains, 30,851 flops; the shift simulation passes on every chain | flow r20, scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) on the final netlist | flow r20, scripts/xprop_reset.py |
| clock trees | mean insertion of clk and ctrl_clk within 10 ps | 0.4 ps at the slow corner, -0.4 ps at the fast | flow r20, scripts/clock_balance.tcl |
| DRC, LVS | no class of error beyond a stock block's | DRC passes on the 183 windows that the run draws of 912 (123,838 markers in 15 rules that stock blocks break too, not judged); LVS passes | sign-off r20, drc and lvs |
| clock arrival | port registers within 5% of the period or 30 ps of the mean | pass (24 of 24 items) | sign-off r20, clocks |
| B0 ECO | 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | 182 of 130,430 instances changed (0.14%), 6.5 um² of added buffers (0.03%); data transition repaired to 104.5 ps; B0 sign-off checks: slack (setup +26.5 ps at SS, hold +6.7 ps at FF with 10 ps uncertainty), electrical, frozen and clocks pass | make b0 and b0-budget on r20; B0 sign-off slack, electrical, frozen and clocks |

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

- Static IR drop on VSS is 3.58% (25.1 mV) at the request-queue macro in the south-east corner
  (r20). The grid around it reads about 16 mV and the rest of the block at most 17.8 mV, so the
  excess lies in the macro's own joins from its M4 supply pins to M5; they have not been
  strengthened yet. VDD passes at 2.57%.
- Revision B0 has been through its slack, electrical, frozen and clocks checks only (all pass),
  not a whole sign-off run; its ir check would read A0's VSS drop.
- The bench's 12 runs take 48 to 50 s in the sign-off command's bench check, against 40 s.
- Two mutants survive: `~sweep_last` in queue_state's `seq_write` adds a write of zeros to a row
  that is already zero, which no port shows; the `check_full_next` select stalls a record's room
  check by one cycle, which the specification's record rules still allow. Neither has a test.
- The bench's drain wait could end while a packet just released to replay had no used record
  yet; it now also waits until every bound packet has its used record. The race was found by
  reading a failure of the new control check on the real RTL, and could have let an earlier
  counter check read too early.
- By reading, not by simulation: after PARK_CAP is lowered below the number of contexts already
  parked on a queue, a replay that misses again may be dropped at the cap in the RTL and in the
  reference model, and they may drop different contexts; the specification says such a replay is
  never dropped. This case has no test yet.
- The write data region of the floorplan held no registers before r20, because the scan swap
  rebuilt each flop outside its placement group; the records of r12 to r17 describe a region
  that held only clock gates.
- The locked limits give a ceiling of 160,000 cells, against the requirements' estimate of about
  80,000 placed instances; the design has 94,481 synthesized cells and 146,089 placed instances.
- CI takes about 42 minutes against the 30 it aims at ([doc/ci.rst](doc/ci.rst)).
