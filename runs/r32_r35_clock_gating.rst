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

=====  ==============================================  ========  =======  ======  ==========  =========
run    change                                          setup SS  hold FF  hold    area        cell
                                                       (ps)      (ps)     buffers (um²)       power (mW)
=====  ==============================================  ========  =======  ======  ==========  =========
1.1    release 1.1 (r31), ``NUM_CONTEXTS`` 32          +9.73     +11.37   11,742  21,184.2    52.73
r32a   ``NUM_CONTEXTS`` 28                             +11.34    +12.83   10,404  20,462.1    51.99
r32b   gating in all units but the translation unit    -43.20    +10.09
r32c   all units; record, check and stream-port        -73.24    +12.44
       gates of the ingress taken out again
r32d   r32c, hold repaired only after global route     -79.36    +10.79   15,327  20,244.4    27.51
r32e   ring gates on their registered select, with     +18.80    +9.97    22,562  21,189.2
       ``rx_axis_tvalid`` on hold multiplexers
r32f   r32e, hold repaired only after global route     +10.96    +10.28   23,766  21,569.9
r32g   ring lines in gates of 32 registers, enable     +3.11     +13.04   13,570  20,158.6
       ``rx_axis_tvalid`` AND the registered select
r32h   r32g, surplus hold buffers taken out after      +12.64    +14.01   13,526  20,149.2
       global route
=====  ==============================================  ========  =======  ======  ==========  =========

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

Sign-off
--------

r33 and r34 were whole ``make signoff`` runs stopped before their end: r33 (r32e's RTL) when
the disk filled during its design rule windows, r34 (r32g's layout) to make room for r35.
r35 is the clean ``make signoff`` (record) of commit ``53b3444`` at eight threads, whose
layout equals r32h's.

Not run
-------

r32b to r32h were not signed off.
The power check was not run on r32e to r32h.
