r21 and r22: a grid for the register file, and port budgets on routed wires
==========================================================================

Two runs of the whole flow (synthesis to final GDS, eight threads) on the RTL of commit
``7ddf93f``, each timed afterwards by ``scripts/route_report.tcl``. r21 went through a sign-off
run that was stopped after 20 of its checks, r22 through a whole sign-off run and revision B0.

Where r20 stood
---------------

The whole sign-off run on r20 failed only static IR drop on VSS, 3.58% (25.1 mV) at the pins of
the request queue's register file (``fakeregfile_64x64``, 8.4 x 28 um). In the workload it draws
9.5 mW, about four times the block's density. Reading the final database showed where its current
went: over the macro the core grid has three M5 straps of each net, fifteen M5-to-M6 vias and only
two of the M6-to-M9 stacks, since the M8 straps of either net stand in the way of the others. An
estimate of the static drop by the router's grid analysis on the r20 database, with the sign-off
run's instance powers, read 21.4 mV at the macro against 13.8 mV elsewhere. It is an estimate for
comparing grids, not a sign-off figure, and reads lower than sign-off throughout. Denser M5 alone
(22.6 mV) and M5 and M6 with stacks of their own to M9 (85 mV, the stacks could not be built)
made it worse.

r21: a grid of its own for the register file
--------------------------------------------

Change: the register file has a macro grid from M4 to M8 (``flow/pdn.tcl``): M5 straps of
0.12 um at 0.768 um, M6 straps of 0.288 um at 1.536 um and M7 straps of 0.416 um at 2 um, under
the deck's 0.64 um, joined at every crossing and to the M8 straps above. The pin side keeps no
halo, so signals reach the M4 pins without passing under the straps. The other macros keep the
plain M4-to-M5 grid. The estimate read 12.8 mV at the macro on VSS and 9.1 mV on VDD.

Result: setup +8.1 ps, TNS 0, hold +27.1 ps (SS) and +11.4 ps (FF), router DRC 0, 121 tracks over
the adjusted capacity at global route. The sign-off run (``signoff run signoff/virtio_rx.toml
-j 4``) passed ir on both rails::

  drop/VDD: 1.57 % (11.0 mV)
  drop/VSS: 2.64 % (18.5 mV) at u_translation_unit.u_miss_handler.u_request_queue.u_macro

The macro is now level with the grid's worst elsewhere (18.4 mV near the north edge, 36 um above
the last bump row). The same run failed hold on one path, in all three modes at SS::

  fail hold/func/SS: -0.006017 ns (at least 0), dma_bvalid to u_dma_engine.b_new$_SDFF_PP0_/D;
       1 of 66525 endpoints miss

The flow had read that path at +11.5 ps. Its constraints count the port budgets from the register
nearest each clock's mean arrival, and the SDC that the flow writes at the tree names the register
chosen there. Sign-off chooses afresh on the final layout. On the routed wires the register chosen
at the tree no longer stands at the mean: on r22 its late arrival at SS is 406.7 ps against 368.3 ps
for the register nearest the mean, so input paths read that much less hold and more setup in
sign-off than in the flow. On r21 sign-off read the dma_bvalid path 17.5 ps worse than the flow. The run was stopped after the ir, slack, power, coverage, LVS and
equivalence checks; its DRC, mutant, bench, gatesim and clocks checks did not run to the end.

r22: reference registers chosen on routed wires
-----------------------------------------------

Change: the routed repair (``flow/route_check.tcl``), the route report and the B0 ECO read the
layout constraints again once the wires are extracted, so the reference registers are chosen on
routed wires. The placement and the tree are r21's.

Result: setup +21.8 ps, TNS 0, hold +26.9 ps (SS) and +11.4 ps (FF), router DRC 0. Read with the
constraints written at the tree, as the route report read r21, the same layout gives setup
-17.4 ps on input paths: the repair now puts hold buffers on inputs such as ``dma_wready`` that
the old view did not show. Timed one corner at a time with references chosen at that corner, as
sign-off does, r21 reads setup +4.3 ps and hold -5.0 ps at SS (sign-off -6.0 ps), and r22 setup
+21.1 ps and hold +26.9 ps at SS and +11.4 ps at FF.

Revision B0 on r22: ``make b0`` repaired hold at 10 ps uncertainty with a 5 ps margin. Its
legalising first moved one held register by one site, which ``make b0-budget`` counts as a moved
register, so the held cells are now locked through the repair::

  b0_budget: 148 added, 0 removed, 161 resized, 1 moved
  pass: instances changed 310 (0.23%, limit 3.0%)
  pass: hold buffer area 8.7 um2 (0.04% of cell area, limit 7.0%)
  pass: registers and clock gates moved, resized or removed: 0

Sign-off of r22
---------------

The whole sign-off run on r22 (``signoff run signoff/virtio_rx.toml -j 6 --record``) passed slack
in every mode and corner (54 of 54 items), electrical (19 of 19), ir, DRC (on the 183 windows that
it draws of 912; 125,491 markers in 15 rules that stock blocks break too are not judged), LVS,
equivalence, crossings, gatesim, routing, power, bench and coverage::

  setup func: +24.1 ps SS, +106.8 ps TT, +139.8 ps FF
  hold func:  +26.5 ps SS, +18.1 ps TT, +11.3 ps FF
  drop/VDD: 1.57 % (11.0 mV)
  drop/VSS: 2.67 % (18.7 mV) at u_translation_unit.u_miss_handler.u_request_queue.u_macro

The bench's 12 runs took 24.7 s together (sum of their wall times in the bench check).

===========================  ===================  ===================
figure                       r20                  r22
===========================  ===================  ===================
setup WNS at SS, func        +26.5 ps             +24.1 ps
worst hold, FF               +11.7 ps             +11.3 ps
static drop, VDD             2.57%                1.57%
static drop, VSS             3.58%                2.67%
===========================  ===================  ===================

Revision B0 on r22: the B0 configuration's slack (setup +22.5 ps at SS, hold +6.3 ps at FF with
10 ps uncertainty), electrical (19 of 19) and frozen checks passed (``signoff run
signoff/virtio_rx_b0.toml -j 3 --only slack,electrical,frozen,clocks``). A whole B0 run started
beside the A0 run was stopped by the machine's memory limit (the kernel ended it at 15 GB) after
its placement check, so B0 has had no whole sign-off run.

The run ended::

  SIGNOFF PASS virtio_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with mutants (29 of 30 and 19 of 20; survivors ``~sweep_last`` and ``check_full_next`` as before),
clocks (24 of 24), constrained, exceptions and sdc passing too, and power 216.5 mW on the workload.
Its figures are in ``runs/signoff.csv``.
