Runs
====

Each row is one run of the flow on the whole design at the SS corner and 640 ps.
Slack is in ps at the slow corner, TNS in ns, hold at the fast corner.
Overflow is the global router's count of overflowing tracks.
Area is the standard-cell area in um² after the stage named, macros excluded.
A run that decided something has a record in this folder.
``signoff.csv`` is written by the sign-off command (``signoff run signoff/virtio_rx.toml
--record``, the whole run on r20), and its record check compares later runs' main figures with it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - first full RTL, NUM_CONTEXTS 48
     - synthesis
     - -300 (estimate)
     -
     -
     -
     -
     - 22,502
     - :doc:`r01_trial_synthesis`
   * - r02
     - as r01
     - detailed route, final GDS
     - -296
     - -1,039
     - +0.7
     - 479
     - 0
     - 30,335
     - :doc:`r02_first_layout`
   * - r03
     - reworked RTL, NUM_CONTEXTS 32 (frozen)
     - synthesis
     - -94 (estimate)
     -
     -
     -
     -
     - 14,532
     - :doc:`r03_reworked_synthesis`
   * - r04
     - r01 and reworked netlists, flow changes
     - detailed route
     - -85.5
     - -12.05
     - +9.2
     - 161
     - 0
     -
     - :doc:`r04_flow_rework`
   * - r05
     - frozen RTL
     - final GDS, whole sign-off run
     - -106 (sign-off, SS)
     - -5.6
     - +1.1 (flow)
     - 170
     - 0
     - 20,123
     - :doc:`r05_first_signoff`
   * - r06
     - frozen RTL, reset bypass kept, flow fixes
     - final GDS, route report
     - -72.5
     - -7.26
     - +7.6
     - not kept
     - 0
     - not kept
     - :doc:`r06_r08_timing_rework`
   * - r07
     - RTL changes for the r06 paths
     - final GDS, route report
     - -62.9
     - -12.6
     - +6.2
     - 107
     - 0
     - 21,092
     - :doc:`r06_r08_timing_rework`
   * - r08
     - RTL changes for the r07 paths
     - final GDS, route report
     - -61.3
     - -3.35
     - +6.8
     - 98
     - 0
     - 21,399
     - :doc:`r06_r08_timing_rework`
   * - r09
     - 77442e6, outline sized again
     - final GDS, route report, sign-off slack and electrical
     - -58.9 (sign-off -64.9)
     - -13.9
     - +3.4
     - 98
     - 0
     - 21,932
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r10
     - as r09, pin bands, gate clocks, routed repair
     - final GDS, route report
     - -7.5
     - -0.02
     - +12.3
     - 84
     - 0
     - 21,873
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r11
     - discarded (two flows in one folder)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r12
     - as r10, port register window
     - final GDS, route report
     - -14.3
     - -0.11
     - +11.7
     - 152
     - 0
     - 21,857
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r13
     - as r12, write data register region
     - final GDS, route report
     - -44.6
     - -0.26
     - +10.0
     - 53
     - 0
     - 21,669
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r14
     - as r13, gates moved to their registers
     - final GDS, route report
     - -199.3
     - -53.1
     - +12.6
     - 50
     - 0
     - 22,203
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r15
     - as r13, gate branches kept where spread
     - final GDS, route report
     - -54.9
     - -1.51
     - +12.5
     - 60
     - 0
     - 21,676
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r16
     - 01ba834, write data hold multiplexers
     - final GDS, whole sign-off run, B0 ECO
     - -22.5
     - -2.37
     - +11.1
     - 69
     - 0
     - 21,607
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - r17
     - as r16, tree skew bounded
     - final GDS, route report
     - -47.7
     - -8.07
     - +13.1
     - 96
     - 0
     - 21,688
     - :doc:`r09_r17_pin_bands_and_gate_clocks`
   * - grid trial
     - as r16 (its netlist), M8 and M9 straps 2 um at 10.8 um, four threads
     - final GDS, route report, sign-off ir
     - +10.2
     - 0
     - +12.1
     - 216
     - 0
     - 21,912
     - :doc:`r18_r20_write_slots_and_useful_skew`
   * - r18
     - dc1a22d, two write data slots
     - final GDS, route report
     - -48.2
     - -2.60
     - +13.4
     - 116
     - 0
     - 21,807
     - :doc:`r18_r20_write_slots_and_useful_skew`
   * - r19
     - 301a7de, frees a cycle later, clocks for early registers
     - final GDS, route report, sign-off slack and electrical
     - +11.1 (sign-off -7.5)
     - 0
     - +12.4
     - 227
     - 0
     - 21,846
     - :doc:`r18_r20_write_slots_and_useful_skew`
   * - r20
     - 7ddf93f, slots on hold multiplexers, region holds its registers, grid, routed margin 25 ps
     - final GDS, route report, whole sign-off run, B0
     - +26.0 (sign-off +26.5)
     - 0
     - +12.3
     - 116
     - 0
     - 21,509
     - :doc:`r18_r20_write_slots_and_useful_skew`
   * - r21
     - 7ddf93f, grid of its own for the register file
     - final GDS, route report, sign-off run stopped after 20 checks
     - +8.1 (sign-off hold -6.0 at SS)
     - 0
     - +11.4
     - 121
     - 0
     - 21,203
     - :doc:`r21_r22_register_file_grid`
   * - r22
     - as r21, port budgets' reference registers chosen on routed wires
     - final GDS, route report, B0, whole sign-off run
     - +21.8
     - 0
     - +11.4
     - 121
     - 0
     - 21,232
     - :doc:`r21_r22_register_file_grid`
   * - r23
     - as r22, scan pins under their chains
     - final GDS, route report
     - +13.1
     - 0
     - +11.7
     - 94
     - 0
     - 21,188
     - :doc:`r23_r25_staging_pairs_and_scan_pins`
   * - r24
     - as r23, staging pairs by slice, every staging register held in its channel
     - global route, stopped
     -
     -
     -
     - 7,449
     -
     -
     - :doc:`r23_r25_staging_pairs_and_scan_pins`
   * - r25
     - as r23, staging pairs by slice
     - final GDS, route report
     - +19.2
     - 0
     - +11.2
     - 13
     - 0
     - 21,242
     - :doc:`r23_r25_staging_pairs_and_scan_pins`
   * - r27
     - replays kept at the cap, last clock balance
     - final GDS, route report
     - -10.4
     - -0.036
     - +12.3
     - 31
     - 0
     - not kept
     - :doc:`r27_r28_replay_fix_and_ring_select`
   * - r28
     - as r27, registered select of the line ring
     - final GDS, route report
     - +20.1
     - 0
     - +12.3
     - 25
     - 0
     - 20,750
     - :doc:`r27_r28_replay_fix_and_ring_select`
   * - r29
     - as r28; trial: staging read registers held east of the row, not kept
     - detailed route, route report
     - +13.0
     - 0
     - +10.5
     - 61
     - 0
     - not read
     - :doc:`release_1_0`
   * - r30
     - budget counted while a replay is in flight (commit 06b3872)
     - final GDS, whole sign-off of A0 and B0
     - +15.1
     - 0
     - +11.5
     - 39
     - 0
     - 21,119
     - :doc:`r30_budget_fix`
   * - r31
     - as r30; clock balance on routed wires, extracted wires read back, guides from OpenROAD's global route (commit 61751ce)
     - final GDS, whole sign-off of A0 and B0
     - +11.6
     - 0
     - +11.4
     - 39 first, 0 in the guides
     - 0
     - 21,184
     - :doc:`r31_clock_balance_and_guides`
   * - r32a
     - NUM_CONTEXTS 28 (commit ea69433)
     - final GDS, power check
     - +11.3
     - 0
     - +12.8
     - 0 in the guides
     - 0
     - 20,462
     - :doc:`r32_r35_clock_gating`
   * - r32b
     - clock gating in all units but the translation unit
     - detailed route
     - -43.2
     - not read
     - +10.1
     - 0 in the guides
     - 0
     - not read
     - :doc:`r32_r35_clock_gating`
   * - r32c
     - all units gated; record, check and stream-port gates of the ingress out again
     - detailed route
     - -73.2
     - not read
     - +12.4
     - 0 in the guides
     - 0
     - not read
     - :doc:`r32_r35_clock_gating`
   * - r32d
     - as r32c, hold repaired only after global route
     - final GDS, power check
     - -79.4
     - -5.7
     - +10.8
     - 0 in the guides
     - 0
     - 20,244
     - :doc:`r32_r35_clock_gating`
   * - r32e
     - ring gates on their registered select, rx_axis_tvalid on hold multiplexers
     - detailed route
     - +18.8
     - 0
     - +10.0
     - 0 in the guides
     - 0
     - 21,189
     - :doc:`r32_r35_clock_gating`
   * - r32f
     - as r32e, hold repaired only after global route
     - detailed route
     - +11.0
     - 0
     - +10.3
     - 0 in the guides
     - 0
     - 21,570
     - :doc:`r32_r35_clock_gating`
   * - r32g
     - ring lines in gates of 32 registers (commit 6d8e46b)
     - detailed route
     - +3.1
     - 0
     - +13.0
     - 0 in the guides
     - 0
     - 20,159
     - :doc:`r32_r35_clock_gating`
   * - r32h
     - as r32g; surplus hold buffers out after global route (commit 53b3444)
     - detailed route
     - +12.6
     - 0
     - +14.0
     - 0 in the guides
     - 0
     - 20,149
     - :doc:`r32_r35_clock_gating`
   * - r35
     - as r32h (commit 53b3444)
     - final GDS, whole sign-off of A0 and B0
     - +11.3
     - 0
     - +13.5
     - 0 in the guides
     - 0
     - 20,149
     - :doc:`r32_r35_clock_gating`
   * - r36
     - each gated array element a register of its own (commit d3554e6)
     - final GDS; sign-off clocks alone (passed, 29.3 ps of 32 at SS)
     - +16.3 (route report)
     - 0
     - +13.1 (route report)
     - 0 in the guides
     - 0
     - 20,196
     - :doc:`r32_r35_clock_gating`
   * - r37
     - as r36 (commit 321463e)
     - final GDS, whole sign-off of A0 and B0 (record)
     - +17.9
     - 0
     - +12.7
     - 0 in the guides
     - 0
     - 20,196
     - :doc:`r32_r35_clock_gating`
   * - r38
     - write path, first repair (commit 634492f)
     - detailed route; its sign-off was stopped after eight checks
     - +18.3 (route report)
     - 0
     - +10.5 (route report)
     - not read
     - 0
     - not read
     - :doc:`r38_r42_write_path`
   * - r39
     - queued writes through a post skid (commit bb19204)
     - detailed route
     - +22.5 (route report)
     - 0
     - +12.7 (route report)
     - not read
     - not read
     - not read
     - :doc:`r38_r42_write_path`
   * - r40
     - W in AW order (commit f0695e2)
     - final GDS, whole sign-off of A0 (clocks failed); B0 stopped
     - +19.6
     - 0
     - +12.1
     - not read
     - 0
     - not read
     - :doc:`r38_r42_write_path`
   * - r41
     - as r40; the stronger clock gate (commit cf8864c)
     - final GDS; sign-off cut off with its machine after eleven checks
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`r38_r42_write_path`
   * - r42
     - as r41 (commit 54862c7)
     - final GDS, whole sign-off of A0 and B0 (record)
     - +25.6
     - 0
     - +12.6
     - 0 in the guides
     - 0
     - 21,185
     - :doc:`r38_r42_write_path`

The context count from 16 to 32 and the instances that the flow adds to the synthesized netlist
of r22 are measured in :doc:`sizing_contexts`, and the B0 ECO's rounds on the final layout are
recorded in :doc:`b0_eco_rounds`.
The clean ``make signoff`` of commit ``2e86eda``, whose layout equals r28's, is recorded in
:doc:`clean_signoff`, and the release runs of commit ``7bcd774`` on the same layout, with the
r29 trial, in :doc:`release_1_0`.
The release runs of commit ``5dba1c9`` on r31's layout are recorded in :doc:`release_1_1`.
The release runs of commit ``b53eb5f`` on r37's layout (release 1.2) are recorded in :doc:`release_1_2`.
The replays that measured apart the setup margin lost between releases 1.0 and 1.1 are recorded
in :doc:`r32_margin_replays`.
