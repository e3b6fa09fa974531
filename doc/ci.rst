Continuous integration
======================

Each landing runs ``make ci``, which builds the block at full size through detailed routing. After
the tools step, the function checks run beside the layout steps, since they need no layout: their
log goes to ``build/virtio_rx/ci_function.log`` and is printed when they end. The layout steps
stop at the first one that fails, and ``make ci`` fails if either side failed. The function checks
take 7 cores and the flow 8, which fills the 15 of the CI machine. Which tool runs each step is
told in Tools, under Steps and tools.

Steps
-----

=====================  ============================================================================
Step                   What passes
=====================  ============================================================================
``tools``              every tool of the flow is installed and prints its version
``function``           the sign-off command's lock, design, bench, coverage and mutant checks
``lint``               no register of ``rtl/*.sv`` driven from blocks on different clocks (the
                       linter's MULTIDRIVEN class; its other classes are not judged)
``synth``              synthesis of ``rtl/*.sv`` and the SLVT share of its netlist
``route``              floorplan, placement, scan stitching, clock tree, global and detailed
                       routing, with the routed database written as DEF and as a netlist
``check-floorplan``    the placed design held to the floorplan and scan targets
``check-outline``      the routed DEF's die area, rows and every pin equal to release 1.1's
``early``              the sign-off command's early run on the placed DEF
``flow-gate``          the routed design's report held to the bars below, less the pending rows
``equiv``              the routed netlist proved equal to the RTL
``inside``             the testbench built with the checks that read the design's registers, its
                       12 runs and the directed runs ``w_rate``, ``bready``, ``hit_replay``,
                       ``aw_queue`` and ``replay_count`` of ``tests/inside``
=====================  ============================================================================

``make signoff`` builds the block to GDS and its hand-off views, runs the whole sign-off command
into ``build/signoff/virtio_rx`` with ``--record``, proves the final netlist equal to the RTL and
runs the project's own checks (``check-floorplan``, ``check-outline``, ``slvt``, ``scan-shift``, ``xprop``,
``b0-impact``, ``clock-balance`` and ``check-views``). It then builds revision B0 by its ECO
(``make b0``) and B0's views, proves B0's netlist equal to A0's (``make b0-equiv``), holds the ECO
to its budget (``make b0-budget``), reads B0's views back (``make check-views-b0``), holds B0's
outline and pins to release 1.1's (``make check-outline``) and runs the
sign-off command on ``signoff/virtio_rx_b0.toml`` into ``build/signoff/virtio_rx_b0``, also with
``--record``, since the record check of a later run wants a row of B0's figures. The two
sign-off runs go one after the other, on twelve threads each (15 to 22 GB each at six). It runs
every check and fails at the end if any failed. It runs outside CI. ``SIGNOFF_RELEASE=--release``
applies the release bars to both runs, and then needs ``SIGNOFF_RECORD=`` as well, since the
sign-off command refuses to record figures in a release run.

``scripts/b0_budget.py`` fails on ``tests/cases/b0_budget_moved.def`` against
``tests/cases/b0_budget_start.def``, where one register moved and a large buffer was added to a
layout of four cells: two of four instances changed, buffer area 30% of the cell area, and one
register moved. Against itself the start layout passes.

Flow gate
---------

``make route-report`` reads the routed database in the router, extracts its parasitics with the
kit's extraction rules and writes ``build/virtio_rx/route_report/route_report.txt``, one key
and value a line. The rules hold one model, so the slow and the fast corner are timed with the
same extracted parasitics and the libraries of their own corner, in the functional mode, with
the constraints' 5% derates. The layout constraints are read again once the wires are extracted,
so that the port budgets count from the register nearest each clock's mean arrival on the routed
wires, as they do in sign-off.

``make flow-gate`` reads that report and the router's logs, and fails on each item below that
is not met and that no row of ``signoff/pending`` covers.

==========================================  =======================================================
Item                                        Fails when
==========================================  =======================================================
``slack:setup/func/slow``, ``.../fast``     the worst setup slack is negative
``slack:hold/func/slow``, ``.../fast``      the worst hold slack is negative
``constrained:unconstrained_endpoints``     the timer finds an unconstrained endpoint
``constrained:unmatched_constraints``       a log line says that a constraint matches nothing
``routing:unrouted_nets``                   a signal net with two or more pins has no wire
``routing:router_violations``               the router's violation report lists a violation
``routing:guide_overflow``                  the global route whose guides detailed routing follows
                                            (``build/virtio_rx/route/global_route_guides.log``)
                                            ends with a track over the adjusted capacity
``grid:unconnected_supply_pins``            a power or ground pin of a cell has no net
``placement:illegal_macros``                a macro is unplaced, outside the die or overlaps
                                            another
``placement:illegal_cells``                 the placement check finds a fault
==========================================  =======================================================

A row of ``signoff/pending`` is a key and a reason. Its key is ``virtio_rx:CHECK`` or
``virtio_rx:CHECK:ITEM``, with ``*`` allowed, as for the sign-off command, so
``virtio_rx:slack`` covers every slack item and ``virtio_rx:slack:setup/*`` covers negative
setup slack alone. A pending item is printed and does not fail the gate. A missing report, a
missing line, a figure that is not a number or a missing log fails the gate.

``tests/cases/flow_gate_bad_report.txt`` with the rows of ``tests/cases/flow_gate_pending``
fails on an unrouted net, three router violations, an illegal macro and a constraint that
matches nothing, and lists the fast hold slack and the supply pins as pending; given
``tests/cases/flow_gate_guides_over.log`` as the global route's log, it fails on its 13 tracks
over the adjusted capacity as well, and a log cut off before its ``Total`` line stops the gate
with exit 2.

Run times
---------

``.ci/run`` was run on a clean clone of commit ``0485fd0`` (the layout of r42), with an empty
``HOME``, in a build folder of its own (``NUM_CORES=8``, ``TOOL_THREADS=8``, the function checks
on 7 cores beside the layout steps), with no other run on the machine. It passed every step in
1,348 s, within the 30 minutes that CI aims at. The lock check compared the project with the
locked limits beside the clone.

=====================  ========  ============================================================
Step                   Time      Result
=====================  ========  ============================================================
``tools``              1 s       four version lines
``function``           1,124 s   lock, design, bench 12 of 12 runs, coverage passes, mutants
                                 27 of 30 and 19 of 20 caught
``lint``               7 s       passed
``synth``              15 s      90,958 cells, SLVT 9.34%
``route``              376 s     routed with no router violation; the global route that
                                 detailed routing followed had 0 tracks over the adjusted
                                 capacity
``check-floorplan``    9 s       passed
``check-outline``      2 s       die, 6,630 rows and 1,091 pins equal release 1.1's
``early``              285 s     lock, placement, exceptions, constrained and sdc passed
``flow-gate``          11 s      passed: setup +25.88 ps (slow) and +138.59 ps (fast), hold
                                 +26.26 ps (slow) and +12.72 ps (fast), in the route report;
                                 guide overflow 0
``equiv``              21 s      EQUIVALENT (exit 0)
``inside``             622 s     17 of 17 runs passed
=====================  ========  ============================================================

The layout steps, with ``inside`` last, end after the function checks and set the run's time.
The route report's setup figure is the flow's own extraction on ``5_route.odb``; sign-off reads
+25.6 ps at SS on r42's final layout. Release 1.1's CI run (commit ``74d8436``) passed in 720 s
and release 1.0's (commit ``cfc688d``) in 980 s, both before ``lint`` and ``inside`` joined.
