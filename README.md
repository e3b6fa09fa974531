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

The picture is drawn by `make picture` from the final database of run r16.

**Status: revision A0 is not signed off, and revision B0 is built but not signed off.** The RTL
is frozen at commit `77442e6` with one later change for a reason from the route reports, the
write data registers' hold multiplexers of commit `01ba834`
([runs/r09_r17_pin_bands_and_gate_clocks.rst](runs/r09_r17_pin_bands_and_gate_clocks.rst)).
The figures below come from the whole sign-off run on the layout of r16 (`signoff run
signoff/virtio_rx.toml -j 4 --record`) unless the source says otherwise. It misses setup at SS
by 41.7 ps, static IR drop (VDD 3.5%, VSS 5.4%) and one port buffer, and its constraints check
read the reset pins' input delays that have since moved to a layout-only file. Every miss stands
in `signoff/pending` with its figure, and the open items are listed at the end of this file.
virtio_rx is one flat level, so flat timing across a hierarchy does not apply.
r16 was synthesized while the reset pins' early arrival still stood in `constraints/func.sdc`,
which synthesis reads; a rebuild from the current commit gives a slightly different netlist
(95,657 cells) and layout, whose route report read -27.95 ps in the CI run ([doc/ci.rst](doc/ci.rst)).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS -41.7 ps at SS, 543 endpoints, TNS -8.9 ns, worst from dma_wready to block_free; TT and FF met. Route report of the same layout: -22.5 ps | sign-off r16, slack |
| control clock | 1,280 ps, synchronous 2:1 | met | sign-off r16, slack |
| scan shift and capture | 10 ns | setup and hold met | sign-off r16, slack |
| hold, A0 | 5 ps uncertainty at SS and FF | met in every mode and corner | sign-off r16, slack |
| data and clock transition | 150 ps data, 90 ps clock | met; one port without a buffer (csr_wdata[30]) | sign-off r16, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | output paths met; input paths in the setup figure above | sign-off r16, slack |
| SLVT share | at most 35% of cells | 9.87% | synthesis r16, scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization | core 371.8 x 232.5 um (1.599:1), 56.0% at floorplan | flow r16, scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked (1,959 of 5,877) | flow r16, scripts/check_floorplan.py |
| static IR drop | under 3% per rail | VDD 3.52%, VSS 5.39% at the request-queue macro in the south-east corner, from the bump plan | sign-off r16, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | bench, test=workload |
| hit to AW | at most 8 cycles | 8 | bench, test=workload |
| size | about 80,000 placed instances | 95,461 synthesized cells, 147,663 placed instances (15,599 taps and 22 macros among them), NUM_CONTEXTS 32 | synthesis and flow r16 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs (48 s in all, against 40 s); coverage passes; 29 of 30 and 19 of 20 mutants caught | CI function step on commit `5248ad1` |
| scan | 32 chains, each in one clock domain | 32 chains, 30,815 flops; the shift simulation passes on every chain | flow r16, scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs (40 samples) on the final netlist | flow r16, scripts/xprop_reset.py |
| DRC, LVS | no class of error beyond a stock block's | DRC passes on the 183 windows that the run draws of 912 (131,245 markers in 16 rules that stock blocks break too, not judged); LVS passes | sign-off r16, drc and lvs |
| clock arrival | port registers within 5% of the period or 30 ps of the mean | pass (24 of 24 items) | sign-off r16, clocks |
| B0 ECO | 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | 705 of 132,064 instances changed (0.53%), 20.7 um² of added buffers (0.10%); 112 transition violations at 110 ps and hold at 10 ps mended; B0 sign-off checks: frozen and hold pass, setup -41.6 ps as A0, four scan_en pins at 113.7 ps against 110 ps | make b0 and b0-budget on r16; B0 sign-off slack, electrical and frozen (its clocks check had not finished when this table was written) |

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

- Setup at SS misses by 41.7 ps in sign-off (r16). The worst paths take `dma_wready` to the
  block-free registers and to the write data hold multiplexers through about nine stages, and the
  tree clocks some of those registers up to 32 ps before the mean.
- Static IR drop is over 3% on both rails at the south-east corner, by the bump plan of the
  integration notes on the outline of r09 and later, which is wider than the one the plan was
  drawn for.
- The port buffer of `csr_wdata[30]` is missing in r16.
- Revision B0 keeps A0's setup miss, and four `scan_en` pins exceed its 110 ps transition limit by
  3.7 ps; only its slack, electrical and frozen checks have given a verdict, not a whole sign-off run.
- The bench's 12 runs take about 48 s, against 40 s.
- Two mutants survive: `~sweep_last` in queue_state's `seq_write` adds a write of zeros to a row
  that is already zero, which no port shows; the `check_full_next` select stalls a record's room
  check by one cycle, which the specification's record rules still allow. Neither has a test.
- By reading, not by simulation: after PARK_CAP is lowered below the number of contexts already
  parked on a queue, a replay that misses again may be dropped at the cap in the RTL and in the
  reference model, and they may drop different contexts; the specification says such a replay is
  never dropped. This case has no test yet.
- The locked limits give a ceiling of 160,000 cells, against the requirements' estimate of about
  80,000 placed instances; the design has 95,461 synthesized cells and 147,663 placed instances.
