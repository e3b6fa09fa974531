r32 to r35: context count and clock gating
============================================

Release 1.1's sign-off power check put 26.0 mW of the 52.7 mW of standard-cell power into
13,471 registers that were clocked in every cycle of the workload, and 16.4 mW into the clock
tree that drives them.
Release 1.2 builds the block with ``NUM_CONTEXTS`` = 28 and moves those registers behind clock
gates enabled by their load conditions (plan, section Clock gating).
All runs below use the flow of release 1.1 unless the table says otherwise.
Area is the standard-cell area without fill, decap and taps, and power is the sign-off power
check's workload at TT, both grouped by ``scripts/cell_budget.py``; setup and hold are the
route report's, which read 1.9 ps under sign-off on release 1.1.

Runs
----

=====  ==============================================  ========  =======  =======  ==========  =========
run    change                                          setup SS  hold FF  hold     area        cell
                                                       (ps)      (ps)     buffers  (um²)       power (mW)
=====  ==============================================  ========  =======  =======  ==========  =========
1.1    release 1.1 (r31), ``NUM_CONTEXTS`` 32          +9.73     +11.37   11,742   21,184.2    52.73
r32a   ``NUM_CONTEXTS`` 28                             +11.34    +12.83   10,404   20,462.1    51.99
r32b   gating in all units but the translation unit    -43.20    +10.09
r32c   all units; record, check and stream-port        -73.24    +12.44
       gates of the ingress taken out again
r32d   r32c, hold repaired only after global route     -79.36    +10.79   15,327   20,244.4    27.51
r32e   ring gates on their registered select, with     +18.80    +9.97    22,562   21,189.2
       ``rx_axis_tvalid`` on hold multiplexers
r32f   r32e, hold repaired only after global route     +10.96    +10.28   23,766   21,569.9
r32g   ring lines in gates of 32 registers, enable     +3.11     +13.04   13,570   20,158.6
       ``rx_axis_tvalid`` AND the registered select
r32h   r32g, surplus hold buffers taken out after      +12.64    +14.01   13,526   20,149.2
       global route
=====  ==============================================  ========  =======  =======  ==========  =========

r32a to r32c ran at eight threads, the rest at four; r32d's layout ran again at four threads
through the final stage for the power check and matched its eight-thread DEF in cells and area.
The power check ran on r32a (215.7 mW in all, release 1.1 216.4 mW) and on r32d (191.2 mW).

Ring gates
----------

From r32b on, the worst path ran from ``rx_axis_tvalid`` through one AND to the enable of a
line ring gate, and the routed repair stopped on it (r32d: seven resizes, setup -80.1 ps).
Each ring gate clocked 256 port registers, so the tree clocked it about 240 ps ahead of them
(129 ps against the reference register's 370 ps on r32c).
Release 1.1 met the same path by 11.6 ps, and the replays of release 1.1 show it moving by
14 ps with an unrelated netlist change (*Setup margin between releases 1.0 and 1.1: replays*).

r32e took ``rx_axis_tvalid`` out of the enable and onto hold multiplexers in front of the 1,024
ring registers.
Setup was met, but the tree stage then delayed the ring gates by five to seven buffers to help
the multiplexers' select paths, which took the ring registers 100 ps past the reference
register at FF, and the hold repair put 1,900 chains on the ring's input paths (22,562 hold
buffers in all, and no area left over).
r32g splits each line into eight gates of 32 registers with the AND enable, so a gate stands
among its registers with a short branch below it.
The ring's hold chains fell to about 400, the area to 20,158.6 um², and the worst path moved to
the buffer store's record registers.

Hold repair after global route only
-----------------------------------

Release 1.1's sign-off showed about half of a sample of hold buffers serving endpoints that
would keep 10 ps without them, and most hold buffers came from the repair after the tree, on
placement estimates.
r32d and r32f repaired setup alone after the tree and left hold to the repair after global
route.
Both ended with more hold buffers (+1,204 on r32f) and less setup (-7.8 ps on r32f), so the
change was not kept.

Hold buffers that outlive their cause
-------------------------------------

On r32g, the worst setup path ran from ``buf_data[27]`` through the record's hold
multiplexer and five hold buffers (200 ps at SS) to ``u_buffer_store.record[27]``, with
+3.1 ps of setup and +53.7 ps of hold at FF, so three of the five buffers were no longer
needed.
They were placed by the repair after the tree, before the tree stage moved the port registers'
clocks, and no step of the flow took a hold buffer out.

From r32h, the step after global route (``flow/grt_post.tcl``) takes out each hold buffer on a
path under the routed setup margin (25 ps) where the hold slack through it, less its own delay,
keeps the hold margin (10 ps) and 2 ps, one buffer at a time, and then repairs setup and hold
again on the global routes.

::

  grt_post: 253 hold buffers taken out of setup-critical paths
  route_report: slow setup 12.64 ps, hold 30.40 ps
  route_report: fast setup 137.17 ps, hold 14.01 ps

The worst path moved from +3.11 ps to +12.64 ps, and hold at FF rose to +14.01 ps, since the
repair that follows replaced what a trimmed path needed with fewer buffers.

Added buffers by class
----------------------

The classes come from the final DEF's nets: a timing or slew buffer belongs to the tree of
buffers below the first driver that is not a buffer, and a hold buffer chain to the pins at
its end.
Release 1.1 is r31's layout with its sign-off power table, and r35 is r32h's layout with the
power table of r35's sign-off run.

=========================================================  ================  ================
class                                                      release 1.1       r35
=========================================================  ================  ================
timing and slew buffers                                    23,249 (4.82 mW)  23,239 (3.95 mW)
- trees below a logic gate                                 12,880            11,573
- trees below a register                                   6,839             7,827
- trees below input ports (``scan_en`` among them)         3,054             3,314
- ``scan_en`` tree (static in the workload)                2,909             3,096
- side-path chains (a chain whose net also feeds a         13,905            13,037
  short branch)
- single buffers that split a load                         3,669             3,994
hold buffers                                               11,742 (0.44 mW)  13,526 (1.04 mW)
- ending at a register's D pin                             3,881             5,728
- ending at a scan input (shift paths between neighbours)  3,734             3,215
- ending at a macro input                                  2,006             515
- ending at a logic gate                                   1,478             3,159
=========================================================  ================  ================

The hold buffers at D pins and logic gates grew with the gated branches, which the tree clocks
apart from the free tree (r32e's ring registers stood 100 ps past the reference register at FF);
the spread was not measured gate by gate.
The macro inputs need fewer hold buffers than on release 1.1, for a reason not traced.
The surplus hold buffers on setup-critical paths are the one class fixed at its cause in this
release (253 taken out after global route).
The ``scan_en`` tree, the side-path chains and the 10 ps hold margin that A0 keeps for B0 were
read and left as they are: the margin holds B0's ECO to 144 added cells on release 1.1, and
the ``scan_en`` tree is built by the transition repair of a net with 31,760 sinks.

Sign-off
--------

r33 and r34 were whole ``make signoff`` runs stopped before their end: r33 (r32e's RTL) when
the disk filled during its design rule windows, r34 (r32g's layout) to make room for r35.
r35 is the ``make signoff`` (record) of commit ``53b3444`` at eight threads, whose layout
equals r32h's (excerpt in ``runs/r35_a0_excerpt.txt``).
A0 ended with SIGNOFF FAIL: 26 checks passed, and ``rtl`` and ``clocks`` failed.

::

  ERROR rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  FAIL  clocks  port_skew/func/SS/clk: 0.034911 ns (at most 0.032),
                u_retire.skid_valid$_DFF_P_/CLK at 0.3072, mean 0.3422; 1 of 2243 port registers over
  figures: setup_slack_ns=0.011332 hold_slack_ns=0.013478 power_mw=191.83 cell_area_um2=20149

The sign-off's RTL reader could not map three register arrays (``queue_state.done_by_age``,
``iotlb.entry`` and ``region_table.row``), whose elements the gating had put on different
gated clocks.
Commit ``d3554e6`` gives each element a register of its own, as the other gated stores do, and
the same reader script then leaves no array unmapped.
Its layout (r36) reads setup +16.29 ps at SS and hold +13.12 ps at FF in the route report, with
14,150 hold buffers and 20,195.5 um² of standard cells; it was not signed off as a whole.

The other A0 figures of r35:

=====================================  ===================  ===================
item                                   release 1.1 (r31)    r35
=====================================  ===================  ===================
setup WNS at SS                        +11.6 ps             +11.3 ps
hold WNS at FF                         +10.9 ps             +13.5 ps
power in the workload at TT            216.4 mW             191.8 mW
standard-cell power                    52.73 mW             28.13 mW
standard-cell area                     21,184.2 um²         20,149.2 um²
static IR drop, VDD and VSS            1.63%, 2.61%         1.42%, 2.44%
mutants, all and control               29 of 30, 20 of 20   27 of 30, 20 of 20
coverage, lines and branches           (passed)             99.36%, 98.98%
SLVT share                             11.97%               9.89%
clock balance, SS and FF               -0.0 ps, -2.0 ps     0.0 ps, -6.0 ps
=====================================  ===================  ===================

The mutants that survive are ``~sweep_last`` (as on release 1.1), a constant bit of context 16's
host gate enable (``host_ctx == 16`` compared as 0), and ``done_queue == q`` inverted for one
queue's done flag; the last two are new draws, and neither has a better test yet.
The scan chains shift (32 chains, 30,057 flops), the four-state reset check passes, every view
reads back, and the die, rows and pins equal release 1.1's.
The floorplan check fails on the utilization at floorplan (54.88% against 56% +- 1), now a
pending row.

r37: the record run of release 1.2
----------------------------------

r37 is the ``make signoff NUM_CORES=8 TOOL_THREADS=8`` (record) of commit ``321463e``, whose
RTL is that of ``d3554e6`` and whose layout equals r36's (the route report read the same
+16.29 ps at SS and +13.12 ps at FF).
The make ran in the working tree in which the inside checks of commit ``7633e3e`` were being
written; they are no input of a flow stage or of a sign-off run.
A0 ended with SIGNOFF PASS, 28 checks passed (``rtl`` and ``clocks`` among them) and 6 not
applicable.
The port register furthest from clk's mean is ``u_rx_ingress.first_queue[1]``, 29.3 ps ahead of
it at SS (limit 32 ps); ``u_retire.skid_valid``, r35's miss, is no longer among the furthest.
Equivalence with the RTL, the floorplan check (with its pending row), the outline check, the
SLVT share, the scan shift, the four-state reset check, the B0 estimate, the clock balance and
the views' read-back passed.

=====================================  ===================  ===================
item (A0)                              release 1.1 (r31)    r37
=====================================  ===================  ===================
setup WNS at SS                        +11.6 ps             +17.9 ps
setup WNS at TT and FF                 +96.4, +135.4 ps     +101.1, +142.2 ps
hold WNS at FF                         +10.9 ps             +12.7 ps
worst data transition at SS            124.4 ps             124.9 ps
port registers from clk's mean, SS     22.8 ps              29.3 ps (limit 32)
clock slew at TT                       (passed)             57.5 ps (limit 60)
power in the workload at TT            216.4 mW             190.5 mW
standard-cell power                    52.73 mW             26.80 mW (-49.2%)
standard-cell area                     21,184.2 um²         20,195.5 um² (-4.7%)
static IR drop, VDD and VSS            1.63%, 2.61%         1.42%, 2.43%
mutants, all and control               29 of 30, 20 of 20   27 of 30, 20 of 20
coverage, lines and branches           (passed)             99.36%, 98.98%
SLVT share                             11.97%               10.24%
clock balance, SS and FF               -0.0 ps, -2.0 ps     1.5 ps, -1.1 ps
synthesized cells                      94,556               86,841
placed standard cells                  130,990              124,699
=====================================  ===================  ===================

By group (``scripts/cell_budget.py`` on r37's final DEF and the power check's instance table):

===================================  =========  ==========  ==========
group                                instances  area (um²)  power (mW)
===================================  =========  ==========  ==========
macros                               22         30,334.6    99.71
registers, loaded every cycle        3,201      1,171.1     5.54
registers, behind a clock gate       26,860     9,800.6     3.44
clock gates                          1,703      471.8       1.31
clock tree buffers                   1,620      239.3       9.86
timing and slew buffers              22,143     1,656.6     3.88
hold buffers                         14,150     1,158.8     0.83
other standard cells                 55,022     5,697.4     1.94
standard cells                       124,699    20,195.5    26.80
===================================  =========  ==========  ==========

The three mutants that survive are those of r35; the two new ones are caught by the inside
checks of ``tests/inside`` (design review, *Mutant survivors of release 1.2*).

Not run
-------

r32b to r32h were not signed off.
The power check was not run on r32e to r32h.
