Setup margin between releases 1.0 and 1.1: replays
====================================================

Release 1.0 signed off at setup WNS +25.2 ps at SS and release 1.1 at +11.6 ps.
Between them, three things changed: detailed routing follows OpenROAD's global route
(guides), the routed stage reads its extraction back before it reads the constraints, so
that the port budgets' reference registers are chosen on extracted wires, and the RTL fix of
commit ``06b3872`` (a replay leaves the parked count at the end of E3) changed the
synthesized netlist.
The clock balance on routed wires (``flow/route_balance.tcl``) came with the second change.

Each part was taken back to release 1.0 in a replay of release 1.1's flow (commit
``8ea47a3``), four threads, one run at a time, each from the stage that the change reaches.
The baseline's routed DEF equals release 1.1's byte for byte.
The figures are the route report's (``make route-report``), not sign-off's: no replay was
signed off, and no TT figure exists for them.

Results
-------

================  ==========================================  ==========  ======  ===============  =======
run               parts taken back to release 1.0             setup SS    change  routed repair    hold FF
                                                              (ps)        (ps)    end (ps)         (ps)
================  ==========================================  ==========  ======  ===============  =======
baseline          none                                        +9.73       0       +11.64           +11.37
A                 reference registers on cell delays (the     +8.16       -1.57   +12.92           +11.37
                  clock balance then also runs on them)
B                 release 1.0's RTL                           +24.18      +14.45  +24.29           +12.37
C                 the router's own guides                     +12.74      +3.01   +15.78           +11.46
D                 A, B and C                                  +5.20       -4.53   +7.02            +12.30
E                 D without the clock balance (release 1.0)   +11.76      +2.03   +10.10           +12.30
A'                A without the clock balance                 +8.44       -1.29   +11.78           +11.39
F                 no clock balance                            +11.46      +1.73   +11.64           +11.37
================  ==========================================  ==========  ======  ===============  =======

Run E reproduces release 1.0's route report exactly (+11.76 ps at SS, +12.30 ps hold at FF),
so the replays stand where release 1.0 stood.
C reproduces r31's replay of the guides (routed repair from -5.76 to +15.78 ps).

Reading
-------

The one large part is the RTL: release 1.0's netlist on release 1.1's flow reads +24.18 ps,
14.45 ps above the baseline.
The fix itself touches only ``miss_handler`` and ``translation_unit``, and the worst path of
both runs is the same one, from ``rx_axis_tvalid`` through one AND to the enable of a line
ring gate (``u_rx_ingress.g_ring[3].u_ring_gate``).
That gate clocks 256 port registers and is clocked about 240 ps ahead of them, so its enable
has the least time in the block, and a new netlist moves it by the placement and tree that
come with it.
The guides cost about 3 ps, and the extraction read back moves the figure by 1.6 ps, which is
within the 3 ps that single runs differ by (F differs from the baseline by one buffer's
threshold flavour).
Without the read back, the clock balance measures the means on cell delays and leaves the
routed clocks 28.5 ps (A) to 46.7 ps (D) apart, so the balance must never run without it.

The parts do not add: D, which takes all three back, reads -4.53 ps, and E, which is release
1.0's flow, +2.03 ps.
The route report also does not carry sign-off's 13.6 ps difference between the releases
(E against the baseline is 2.0 ps), so sign-off's figure moved further than the flow's own
extraction on release 1.0's layout, which was not traced.

What goes into release 1.2
--------------------------

The cause lies in the ring gates' structure, not in a flow setting: the enable of a gate that
runs far ahead of its 256 registers.
Release 1.2 splits each ring line's gate into gates of 32 registers standing among them
(*r32 to r35: context count and clock gating*), and keeps the guides, the extraction read back and the clock
balance.

Not run
-------

No replay was signed off, and none ran to the final stage.
The RTL fix on release 1.0's flow (r30's situation) was not replayed.
