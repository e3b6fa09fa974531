r31: clock balance and guides for detailed routing
===================================================

r30 left two items open: its clock trees missed the plan's 10 ps balance at the slow corner
(-13.1 ps), and its detailed routing started from a global route with gcell edges over the
adjusted capacity (39 at the first global route, 13 after its repairs). r31 changes the flow
for both, and finds and fixes a third fault on the way. The RTL is that of r30 (commit
``06b3872``).

r31 is one ``make signoff NUM_CORES=8 TOOL_THREADS=8`` on a fresh clone of commit ``61751ce``
with ``build/`` linked to an empty folder, from 09:35 to 11:48 (8,079 s), the sign-off runs
on twelve threads with ``--record``. The clone stood in a folder beside which no locked limits
lie, so A0's lock check was not applicable in this run (B0's too); the release run
(:doc:`release_1_1`) ran it.

Changes
-------

1. **Clock balance on the routed wires** (``flow/route_balance.tcl``, called from
   ``flow/route_check.tcl`` before the routed repair). The tree stage balances the two clocks'
   mean insertion by whole buffers at the roots on estimated wires; routing then moved the slow
   corner's difference by -12.8 ps on r30 and -8.0 ps on r28. The new step measures the means
   on the extracted wires and swaps the threshold flavour (LVT, RVT, SLVT) of buffers on each
   clock's unbranched root chain, where every register of the clock sees the same change and no
   wire changes. Each round keeps the swap that leaves the difference nearest the aim (0 ps,
   target 2 ps). On r30's final layout, timed alone, two swaps took the slow difference from
   -13.2 ps to -0.1 ps and the fast one to -2.7 ps.
2. **Extracted wires reach the timer.** In the routed stage's session of two corners, the
   extraction filled the database but left the timer on cell delays alone: clk's mean insertion
   read 222.4 ps at the slow corner on r30's layout, against 378.0 ps once the same extraction
   was written out and read back. The port budgets' reference registers, which that stage
   chooses again on the routed wires (*r21 and r22: a grid for the register file, and port
   budgets on routed wires*), had therefore been chosen on cell delays. The stage now writes the
   extracted wires out and reads them back before it reads the constraints; the B0 ECO does the
   same (its round 0 on r30 read hold -32.6 ps at the slow corner, on cell delays).
   The first start of this run, with change 1 alone, measured the means that way and swapped
   clk's root buffers the wrong way; it was stopped during its sign-off run.
3. **Guides for detailed routing from OpenROAD's global route.** The router's own global route
   ends its rounds once every gcell edge over the adjusted capacity still has free tracks, and
   left some edges over on every layout from r22 to r30, with any count of rounds and any
   adjustment tried (:doc:`release_1_0`). On r30's repaired placement, OpenROAD's global route
   with the same layers (M2 to M7, clocks M4 to M7) and the same adjustment of 0.25, timed on the
   slow corner, ended with none. The make rule of the route stage now writes the repaired
   placement as DEF after the global route stage, routes it globally in OpenROAD
   (``flow/global_route_guides.tcl``) and gives the guides to detailed routing
   (``flow/route_guides.tcl``). The router keeps its own global route for the repairs at global
   route and in the routed repair. ``tools/README.rst`` names this stand-in.

Global route before and after
-----------------------------

================================================  ======================  ======================
figure                                            r30                     r31
================================================  ======================  ======================
first global route, tracks over the adjusted       39 (M6 26, M4 9,        39 (the same)
capacity                                          M2 4)
after the repairs at global route                 13                      13
global route that detailed routing follows        13 (the router's)       0 (OpenROAD's, 4
                                                                          extra rounds, 1 min
                                                                          58 s on 8 threads)
detailed route, violations at the end             0                       0
total wire after the routed repair                1,203,780 um            1,217,187 um (+1.1%)
================================================  ======================  ======================

.. figure:: images/r30_detailed_route_input_overflow.png

   r30: the 13 gcell edges over the adjusted capacity in the global route that detailed routing
   followed (the router's report after the repairs at global route). Red squares are horizontal
   edges, green vertical ones, blue the macros; staging is the row at the bottom of the picture
   as drawn here. They lie over the staging row's east pairs and channel mouths, at the line
   ring and beside the region table.

.. figure:: images/r31_detailed_route_input_overflow.png

   r31: the global route that detailed routing followed has no edge over the adjusted capacity,
   so OpenROAD wrote no congestion marker and the map is drawn from an empty report. Drawn by
   ``scripts/congestion_map.py`` in both cases, over the whole die.

OpenROAD's per-layer table for r31 (``build/virtio_rx/route/global_route_guides.log``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Total          9140696       2123732           23.23%             0 /  0 /  0

The router counts guides read from a file with their boxes' whole extent: its routed repair
warned that the global routes in memory overflow by 18,497 tracks, and its own incremental route
after the repair's first round counted 7,863 tracks over on 6,954 edges, each with free tracks.
Its own guides of the same stage, read back the same way, counted 304 where its own route had
counted 30. These counts are the router's reading of the guides; the route that detailed routing
followed is OpenROAD's, with none over. ``tools/README.rst`` gives the messages.

The cost in timing. A replay of r31's routed stage in one session with the same inputs (four
threads) gave the flow's figures to the last digit with OpenROAD's guides, and with the router's
own guides in their place:

==========================================  ==================  ==================
routed stage at the slow corner             OpenROAD's guides   the router's own
==========================================  ==================  ==================
setup before the routed repair              -3.00 ps            -5.76 ps
setup after it                              +11.64 ps           +15.78 ps
buffers added in the repair's first round   720                 9
hold at the end                             +11.37 ps           +11.46 ps
==========================================  ==================  ==================

The routed repair starts better with OpenROAD's guides but ends 4.1 ps lower. Reading the
router's own guides back after detailed routing, so that its repair's incremental route starts
from its own routes, gave +8.02 ps and was not kept.

Results
-------

====================================  ====================  ====================
figure                                r30                   r31
====================================  ====================  ====================
synthesized cells (sign-off count)    94,556                94,556
placed cells, A0                      130,106               130,990
cell area, A0                         21,118.9 um²          21,184.2 um²
routed stage, setup / hold at SS      +22.60 / +11.46 ps    +11.64 / +11.37 ps
A0 setup WNS at SS / TT / FF          +16.0 / +92.9 /       +11.6 / +96.4 /
                                      +133.6 ps             +135.4 ps
A0 hold WNS at FF / SS                +11.1 / +25.4 ps      +10.9 / +25.6 ps
worst rail drop                       2.61%                 2.61%
power, workload at TT                 216.3 mW              216.4 mW
clock balance at SS / FF              -13.1 / -8.4 ps       -0.0 / -2.0 ps
A0 sign-off                           PASS (recorded)       PASS (recorded)
B0 ECO: added / resized / moved        124 / 79 / 2          144 / 72 / 0
B0 setup WNS at SS, hold at FF        +17.1 / +6.1 ps       +12.9 / +5.9 ps
B0 worst data transition (110 ps)     102.7 ps              103.2 ps
B0 sign-off                           PASS (recorded)       PASS (recorded)
====================================  ====================  ====================

The routed stage's figures are those its own timing read at its end on the extracted wires;
sign-off read setup +11.6 ps at SS, so the two now agree to 0.1 ps, where r30's stage read
+22.6 ps against sign-off's +16.0 ps (its reference registers chosen on cell delays).

A0's whole sign-off run with ``--record`` ended in SIGNOFF PASS, 27 checks passed and 7 not
applicable (lock, frozen, antenna, rebuilt, levels, faults and record), and wrote the A0 rows of
``runs/signoff.csv`` (excerpt: ``runs/signoff_a0_excerpt.txt``). Its mutants check caught 29 of
30 (``~sweep_last`` survived) and 20 of 20 in control logic.

The tree stage's last balance read -0.3 ps on estimated wires, as on r30. On the routed wires
the stage read clk 381.1 ps and ctrl_clk 389.9 ps (-8.8 ps) and swapped
``clkbuf_1_0_0_ctrl_clk`` from BUFx12 LVT to SLVT, which left 0.1 ps.

================  =========================================================================
own check         result
================  =========================================================================
equiv             EQUIVALENT
check-floorplan   PASS
slvt              PASS, 11.97% of standard cells
scan-shift        PASS, 32 chains, 30,857 flops
xprop             PASS, 0 unknown of 40 samples
b0-impact         PASS
clock-balance     PASS, -0.0 ps at SS and -2.0 ps at FF
check-views       PASS, 8 of 8 views
================  =========================================================================

B0
--

The ECO took one round and a second that changed nothing: 144 cells added, 72 resized, none
moved, none of them a register or clock gate. Its round 0, now on extracted wires, read setup
+9.73 ps at SS and hold +6.37 ps at FF with 17 transition violations (worst 125.3 ps against its
aim of 104.5 ps); after round 1, setup +9.74 ps, hold unchanged, worst data transition 102.3 ps
and no violation. ``make b0-equiv``: EQUIVALENT register by register. ``make b0-budget``: PASS,
216 instances changed (0.16%), 8.5 um² of hold buffers (0.04%). ``make check-views-b0``: PASS, 8
of 8 views. B0's whole sign-off run with ``--record`` ended in SIGNOFF PASS, 28 checks passed (frozen 6 of
6 among them) and 6 not applicable (lock, antenna, rebuilt, levels, faults and record)
(``runs/signoff_b0_excerpt.txt``): setup +12.9 ps at SS, +96.4 ps at TT, +133.8 ps at FF; hold
+5.9 ps at FF and +20.6 ps at SS with 10 ps uncertainty; worst data transition 103.2 ps at SS
against 110 ps; 131,134 placed cells.

``make signoff`` ended with exit 0: the sign-off command and every own check passed for A0 and
B0. The run's wall time includes the routed-stage replays above, which ran beside its sign-off
runs on four threads each.

