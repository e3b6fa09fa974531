r27 and r28: replays kept at the cap, and the line ring's select
=================================================================

Two runs of the whole flow, synthesis to GDS, on eight threads each, timed by
``scripts/route_report.tcl`` on the routed database with extracted parasitics.
Both carry two changes from r25: the RTL fix that keeps a replay from being dropped at the park
cap or the staging budget, and a last balance of the two clocks at the end of the tree stage.
r28 adds the registered select of the line ring. The clean ``make signoff`` of commit ``247cca2``
rebuilds r28's RTL and flow.

The replay fix
--------------

Run ``test=park_cap_lower`` showed that the RTL dropped replays with reason 5 once PARK_CAP was
lowered below the number of contexts parked on a queue, where the *virtio_rx interface*
(*Drops at a miss*) says that a replay is never dropped at the cap or the budget.
The decision at E5 now takes a replay flag carried from E3 (``s5_replay``) and drops a replay
only for a full request queue or a FAULT.
``test=park_cap_lower`` passes, its steps also end the ``park_wrap`` run of the sign-off bench, and
synthesis gave 95,235 cells in r28 against 94,481 in r25.

The rx_axis_tvalid path in r27
------------------------------

r27 missed setup at SS by 10.4 ps, on the four enables of the line ring's clock gates, from the
``rx_axis_tvalid`` port:

.. code-block:: text

   rx_axis_tvalid (in)                    11.4   647.6
   input1025/Y (BUFx6f_ASAP7_75t_SL)      26.8   674.4
   rebuffer5827/Y (INVx8_ASAP7_75t_SL)    13.6   688.0
   remap56716/Y (OR2x6_ASAP7_75t_SL)      31.5   719.5
   remap56738/Y (NOR2x2_ASAP7_75t_SL)     10.6   730.1
   remap56739/Y (AND2x4_ASAP7_75t_SL)     23.2   753.2
   u_rx_ingress.g_ring[3].u_ring_gate.u_icg/ENA   755.9 arrival, 745.6 required, -10.4

The port's budget leaves the input 260 ps after its reference register's clock, and the gate's
clock arrives about 200 ps ahead of the registers that it clocks, so the enable has about 100 ps.
Synthesis had built ``accept & (ring_slot == i)`` as three gates behind the port, where r25's
netlist had an AND behind two inverters (+23.0 ps on the same endpoint). The repair at global
route ended at -51.7 ps on this path and could not shorten it.

The enable of each ring gate is now ``rx_axis_tvalid & ring_select[i]``, where ``ring_select``
is a register written with ``rx_axis_tready & (ring_slot == i)`` of the next cycle, so the port
reaches the enable through one AND. A bench check compares ``ring_select`` every cycle with the
ready and the ring slot. Since it reads registers inside the design, which the sign-off bench may
not, it stands in ``tests/inside`` and builds with ``BENCH_INSIDE=1 tb/run_bench.sh``.
On a copy of the RTL whose select takes the idle ready in place of the next one, the 13 runs that
``tb/run_bench.sh`` held at commit 247cca2 gave 11 passed and 2 failed: ``test=drops`` and ``test=control`` each ended
with BENCH FAIL on that check alone (23 errors such as "ring select 0100 with ready 0 and ring
slot 2"), and no data check failed, since a ring line loaded while not ready held no live beat.
Four registers were added.

Results
-------

=====================================  ============  ============
figure (route report, extracted)       r27           r28
=====================================  ============  ============
setup WNS at SS, func                  -10.4 ps      +20.1 ps
setup TNS at SS, func                  -35.8 ps      0
hold WNS at FF, func                   +12.3 ps      +12.3 ps
ring gate enable slack at SS           -10.4 ps      +22.9 ps
router violations                      0             0
overflow at the end of global route    31 tracks     25 tracks
synthesized cells                      not kept      95,235
standard-cell area after routing       not kept      20,750 um²
=====================================  ============  ============

r28's worst setup path is ``u_translation_unit.u_context_array.end_pick_ctx[0]`` at +20.1 ps,
followed by the ring gate enable at +22.9 ps and the ``dma_wdata[160]`` output at +23.0 ps.
r27's folder was removed before its area was read.

The last clock balance
----------------------

On r25, the two clocks' mean insertion delays were balanced to 1.7 ps early in the tree stage.
The stage's later steps, which give the SRAMs their clock buffers, drive late gates straight and
delay early port registers, then moved the difference to 16.2 ps, and the routed layout read
9.5 ps at SS and 12.1 ps at FF against the plan's 10 ps.
The tree stage now balances the clocks again at its end, aiming at clk 5 ps behind ctrl_clk
with a tolerance of 3 ps, and tries a BUFx2 of each flavour and a BUFx4 at the earlier root.
On r27 (11.3 ps) and r28 (8.7 ps) every trial moved the difference farther from the aim, so no
buffer was added. r28 then read 0.7 ps at SS and -0.5 ps at FF with ``scripts/clock_balance.tcl``
on parasitics extracted at each corner.

What stays open
---------------

Global routing ends with 25 tracks over capacity in r28, against 13 in r25, and detailed
routing starts with 6 to 8 of them; the router closes them with no violation. The map was not
drawn for r28.
Run ``test=replay_count`` (outside the bench runs) fails: its budget phase never places a new miss
in the window while a replay is in flight, so the budget accounting difference described in the
design review is still not shown by a run. A later version of the run reaches the window on this
RTL and shows the difference (*virtio_rx design review*, the replay in flight).
