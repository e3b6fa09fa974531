Runs
====

Each row is one run of the flow on the whole design at the SS corner and 640 ps.
Slack is in ps at the slow corner, TNS in ns, hold at the fast corner.
Overflow is the global router's count of overflowing tracks.
Area is the standard-cell area in um² after the stage named, macros excluded.
A run that decided something has a record in this folder.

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
     - reworked RTL, NUM_CONTEXTS 32 (frozen at cbf8f58)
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
     - RTL changes for the r07 paths (dae60ec)
     - final GDS, route report
     - -61.3
     - -3.35
     - +6.8
     - 98
     - 0
     - 21,399
     - :doc:`r06_r08_timing_rework`
