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

The picture is drawn by `make picture` from the routed database of run r08.

**Status: revision A0 is not signed off.** The RTL was frozen at commit `cbf8f58`; since then it
has changed only for paths in the routed reports of runs r06 and r07 (commit `dae60ec`). The
sign-off figures below come from the frozen RTL and the run recorded in
[runs/r05_first_signoff.rst](runs/r05_first_signoff.rst); the route-report figures of r06 to r08
([runs/r06_r08_timing_rework.rst](runs/r06_r08_timing_rework.rst)) have not yet been through a
whole sign-off run. Every miss stands in
`signoff/pending` with its figure. Revision B0 (the hold and transition ECO) is not started.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 640 ps at SS, 0.63 V, 100 C, 20 ps setup uncertainty, 5% OCV | setup WNS -106 ps at SS, 274 endpoints, TNS -5.6 ns; TT and FF met (r05). Route report r08: WNS -61.3 ps, 280 endpoints, TNS -3.35 ns | sign-off r05, slack; route report r08 |
| control clock | 1,280 ps, synchronous 2:1 | met | sign-off r05, slack |
| scan shift | 10 ns in shift and capture | setup met; hold -9 to -14 ps on the ctrl_rst_n synchroniser input | sign-off r05, slack |
| hold, A0 | 5 ps uncertainty at SS and FF | func met at every corner | sign-off r05, slack |
| data and clock transition | 150 ps data, 90 ps clock | met; one port without a buffer (dma_awready) | sign-off r05, electrical |
| port budgets | 260, 290, 320 and 600 ps by interface | constraints pass; dma_wdata[99] -0.5 ps | sign-off r05, sdc and slack |
| SLVT share | at most 35% of cells | 4.6% | synthesis r03, scripts/slvt_share.py |
| outline | 1.6:1 at 56% starting utilization | core 368.2 x 230.0 um (1.601:1), 56.0% at floorplan, 60% routed | flow r05, scripts/check_floorplan.py |
| pin edges, layers, M7 reservation | as the plan | pass; every third M7 track blocked (1,940 of 5,820) | flow r05, scripts/check_floorplan.py |
| static IR drop | under 3% per rail | VDD 2.57%, VSS 2.27% at 211 mW, mesh fed over all M9 straps; the bump plan is set but not yet run | sign-off r05, ir |
| throughput | at least 990 beats per 1,000 cycles | 1,000 with 16 contexts parked | bench, test=workload |
| hit to AW | at most 8 cycles | 8 | bench, test=workload |
| size | about 80,000 placed instances | 86,319 synthesized cells, 121,077 placed instances with hold buffers (NUM_CONTEXTS 32, r05); 95,184 and 144,694 in r08 | synthesis r03, flow r05, flow r08 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 99.3% lines, 98.6% branches; mutants 70% and 60% (r05); 90% and 95% on the RTL before `dae60ec` | sign-off r05; function check on that RTL |
| scan | 32 chains, each in one clock domain | 32 chains, 30,472 flops; the shift simulation passes on every chain | flow r05, scripts/scan_shift.py |
| control outputs after reset | none unknown in a four-state simulation | 0 unknown of 13 outputs on the final netlist | flow r05, scripts/xprop_reset.py |
| clock balance | clk and ctrl_clk means within 10 ps | 1.4, 1.3 and 2.6 ps apart at SS, TT and FF (mean register arrival, extracted) | sign-off r05, clock arrival figures |
| DRC, LVS | no class of error beyond a stock block's | DRC fails on M7.W.2 (257) and V6.S.1-2-3 (2,745) at the supply stacks; LVS passes (r05). The reworked stacks show neither rule in 109 of 183 DRC windows of r07 | sign-off r05; partial DRC r07 |
| B0 ECO | 3% of instances, hold buffers under 7% of cell area, setup WNS not negative | not started | |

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
| `make signoff` | the whole sign-off run and the project's own checks |
| `make model` | the two Murphi models of the miss and replay protocol (outside CI; needs the Debian package rumur) |

Make `build/` a link to a folder with room (about 20 GB) before the first run.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with the floorplan, clocking, budgets and sizes
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and every outcome seen at them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table and the tests that cover it
- [runs/index.rst](runs/index.rst): the table of runs and their records
- [model/README.rst](model/README.rst): the protocol models
