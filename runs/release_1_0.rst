Release 1.0: release runs of A0 and B0
======================================

``make signoff NUM_CORES=8 TOOL_THREADS=8 SIGNOFF_RECORD= SIGNOFF_RELEASE=--release`` ran on a
fresh clone of commit ``7bcd774`` with ``build/`` linked to an empty folder, from 03:10 to
05:05 (6,916 s). It rebuilt synthesis and the flow to GDS and views, ran
``signoff run signoff/virtio_rx.toml -j 12 --release`` on A0, the project's own checks, B0's ECO,
views, proofs and budget, and ``signoff run signoff/virtio_rx_b0.toml -j 12 --release`` on B0,
one run after the other. Used memory peaked at 36.3 GB of 47 GB.

The layout is the one that the clean ``make signoff`` of commit ``2e86eda``
(:doc:`clean_signoff`) built and recorded in ``runs/signoff.csv``: synthesis gave the same
95,213 cells, the global route ended with the same 25 tracks over the adjusted capacity, and
both sign-off runs read the same figures to the last digit (setup 0.025186 ns at SS and hold
0.01194 ns at FF for A0). Commits after ``2e86eda`` changed documents and one bench line that no
sign-off run uses. The release runs compare their figures with ``runs/signoff.csv`` (the record
check) and cannot write it.

``make route-report`` on this run's routed database, and the flow gate of a local ``.ci/run``
on commit ``cfc688d`` whose routed DEF equals it, read setup +11.76 ps at SS and hold +12.30 ps at
FF. Its worst setup endpoints are the line ring's clock gate enables
(``u_rx_ingress.g_ring[3].u_ring_gate.u_icg/ENA`` +11.3 ps, ``g_ring[1]`` +14.5 ps, in the
router's timing on the route report's parasitics). The run record of r28 gives +20.1 ps and
+12.3 ps for the same layout, with the ring gate enables at +22.9 ps; the setup difference in the
route report between the two sessions was not traced. Sign-off's figure, +25.2 ps, is the
same in both.

Revision A0
-----------

SIGNOFF PASS under the release bars, 29 checks passed (record among them, 18 of 18 figures) and
5 not applicable (frozen, antenna, rebuilt, levels, faults); ``report.json`` says
``"release": true``. Excerpt: ``runs/release_a0_excerpt.txt``. Setup +25.2 ps at SS, +111.6 ps
at TT, +149.9 ps at FF; hold +11.9 ps at FF, +25.8 ps at SS; worst rail drop 2.62%; power
217.3 mW; port registers within 28.8 ps of clk's mean arrival in functional mode at SS (the figure ``port_skew_ns``, 30.1 ps, is the shift mode's, whose limit is 500 ps); mutants 29 of 30 (``~sweep_last`` survived) and 20 of 20 in control
logic. The A0 run took 2,836 s of its own clock.

================  =========================================================================
own check         result
================  =========================================================================
equiv             EQUIVALENT
check-floorplan   PASS
slvt              PASS, 9.08% of standard cells
scan-shift        PASS, 32 chains, 30,857 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     PASS, 0.7 ps at SS and -0.5 ps at FF
check-views       7 of 8 views pass; slow Liberty: ``rx_axis_tvalid`` hold 259.4 ps in the view
                  against 253.9 ps in the block, 5.4 ps apart (tolerance 5 ps), FAIL (pending)
================  =========================================================================

Revision B0
-----------

``make b0`` took one round that changed the layout and a second that changed nothing: 166 hold
buffers added, 96 cells resized, nothing moved (:doc:`b0_eco_rounds`). ``make b0-equiv``:
EQUIVALENT register by register with every port compared. ``make b0-budget``: PASS, 262
instances changed (0.21%), 9.7 um² of hold buffers (0.05% of cell area). ``make check-views-b0``
failed on the same slow Liberty arc as A0's, 5.4 ps apart (pending).

B0's whole run: SIGNOFF PASS under the release bars, 30 checks passed (frozen 6 of 6 and
record 18 of 18 among them) and 4 not applicable (antenna, rebuilt, levels, faults);
``report.json`` says ``"release": true``. Excerpt: ``runs/release_b0_excerpt.txt``. Setup +24.7 ps
at SS, +110.2 ps at TT, +150.6 ps at FF; hold +6.9 ps at FF and +20.8 ps at SS with 10 ps
uncertainty; worst data transition 101.6 ps at SS against 110 ps; 126,174 placed cells. The B0
run took 2,680 s of its own clock.

``make signoff`` ended with exit 2 and listed check-views and check-views-b0 as failed; every
other own check and both sign-off runs passed.

The Liberty read-back miss
--------------------------

The slow view asks 5.4 ps more hold at ``rx_axis_tvalid`` than the block's own timing gives.
``make hold-trace TRACE_CELLS=_121997_`` (``scripts/port_hold_path.tcl``, run in OpenROAD, the
read-back's timer, and in the router, which writes the views) was run on this layout's views:

- In the router the worst hold path from ``rx_axis_tvalid`` at SS needs 264.37 ps with the 5 ps
  uncertainty, that is 259.37 ps without it, which is the view's figure to 0.01 ps. The writer
  reproduces its own timer.
- The two timers take the same path, through eleven cells into ``u_rx_ingress.pkt_len[3]``, and
  agree within 0.02 ps on every cell but the last, the AO32x1 ``_121997_`` (B2 to Y, falling),
  which the router times at 11.99 ps and OpenROAD at 17.07 ps after the 0.95 early derate. The
  register's hold time then follows its D transition (15.57 against 15.17 ps).
- The AO32x1's output load is 0.53 fF, below the first load of its delay tables (0.72 fF). The
  two timers agree on the late delay of that arc (18.83 and 18.62 ps before the derate for the
  first ``when`` condition) and part on the early one (12.62 and 17.97 ps).
- ``csr_arvalid`` (4.0 ps apart, within the tolerance) parts at an AO32x1 with 0.48 to 0.53 fF of
  load in the same way; the earlier ``dma_wdata[255]`` early miss of commit ``f2764eb`` parted at
  an OAI22x1 with a small load.

The difference lies in the router's early delay of small-load arcs, and no step after the writer
changes it, so release 1.0 lists the read-back row in ``signoff/pending`` with this cause. The view asks more
hold than the block needs, so it is pessimistic for the tile by up to 5.4 ps on this input.

The global route's overflow
---------------------------

This run's global route ended with 25 tracks over the adjusted capacity on 25 gcell edges
(M6 18, M2 4, M4, M5 and M7 one each), and the router then stopped its extra rounds at the sixth
of 30, as it does once every edge over the adjusted capacity still has free tracks. After the
repairs at global route, 8 edges remain going into detailed routing, which closes them with no
violation. They lie over the staging row's east pair and in the 4 um strip
under it (x 214 to 231 um), over the channel mouths of the other pairs, over the region table's
east column and at the line ring (y 96 um). Their nets are the staging read data and the mux
outputs that run east from each slice's channel to the read data registers beside the DMA
engine, and line ring data. Global route alone on this run's tree database (``4_cts.odb``,
four threads, five runs) showed that 100 rounds in place of 30 end at the same sixth round with
the same 25 tracks, and that a region adjustment on M6 over the macros is no remedy: it cuts
capacity further on top of the layer's own (at 0.1 and at 0 on M6, and at 0.1 on M6 and M7, it
left 1,936 to 1,968 tracks over). Two more such runs showed that the residue follows the
router's rule for ending its rounds rather than the demand: with its early end turned off and
100 rounds it ended at the same sixth round with the same 25 tracks, and with layer adjustments graded from
0.35 on M2 to 0.15 on M6 and M7 in place of 0.25 on every layer, which gave M6 14% more capacity,
it ended with 30 tracks over, 18 of them still on M6. At every end the router counted 0 edges
short of tracks, so each edge over the adjusted capacity still had free tracks. None of these
settings was kept.
The plan fixes the staging row at y 4 to 88 um, so the strip under it cannot grow.

One trial run of the flow to detailed routing (r29, four threads, from a copy of commit
``7bcd774`` in a folder of its own) held the 1,024 staging read registers (``mux_data`` and
``rd_data``) in an inclusive region east of the row over its whole height (x 233.3 to 261.3 um,
y 6.5 to 90.5 um), so that the read wires could cross the east pair higher up on M6. It was worse:
61 tracks over at the end of global route and 42 after its repairs, against 25 and 8, and 2.5% more
wire (1,499,347 um); its route report read setup +13.0 ps at SS and hold +10.5 ps at FF, with
no router violation. The read wires now gathered at the region's east edge (x 260 um, y 0 to
40 um), where they leave it for the DMA engine. The change was not kept. Zero overflow at
detailed routing is not reached, and the item stays open.

A difference from the specification found after the runs
--------------------------------------------------------

The directed run ``test=replay_count`` in ``tests/inside`` now waits for the stream to go idle
before its RESOLVE, and its budget phase then reaches the window in which a replay is in flight.
``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count`` on this RTL ends with four errors: at
delays 11 and 12 the new miss of queue 2 decides two cycles after the replay's pick, reads 80
held blocks where the specification still counts 96, and parks instead of being dropped with
reason 6 (*virtio_rx design review*, the replay in flight). Release 1.0 keeps this difference,
and the README and the integration notes list it; both sign-off runs passed, since no bench run
of theirs reaches the window.
