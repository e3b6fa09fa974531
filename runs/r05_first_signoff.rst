r05: first whole sign-off run
=============================

The frozen RTL, as it stood before the changes of r07 and r08, was synthesized (86,319 cells,
30,476 flops, 1,540 clock gates), taken through the flow to GDS on 8 threads, and given to the whole sign-off run
(``signoff run signoff/virtio_rx.toml -j 4``) at the SS, TT and FF corners in the func, shift
and capture modes.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die and core
     - 372.5 x 234.4 um and 368.2 x 230.0 um (1.601:1)
   * - utilization
     - 56.0% at floorplan, 60% routed
   * - placed instances
     - 121,077 (22 macros, no taps, fill or decap); 15,518 taps; 171,863 fill and decap
   * - hold buffers
     - 6,785 after the clock tree and 3,693 at global route
   * - global-route congestion
     - 170 overflowing edges before repair
   * - router violations
     - 0
   * - mean clock insertion after routing, flow's estimate
     - clk 379.0 ps, ctrl_clk 363.8 ps, 15.2 ps apart (4.0 ps after the tree)
   * - flow's own timing after extraction
     - setup -121.9 ps (slow), +52.8 ps (fast); hold +17.6 ps (slow), +1.1 ps (fast)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, grid, equiv, lvs, rtl, coverage, parasitics, corners,
       bench, macros, power, ir, gatesim, routing, exceptions, clocks, constrained, sdc
     - pass
   * - structure
     - fail: 12 constant outputs and 41 unread inputs that the specification fixes or ignores
       were not listed; the configuration now allows them with their reasons
   * - electrical
     - fail: ``dma_awready`` meets logic with no buffer between
   * - slack
     - fail: setup -106.0 ps at SS in func (274 of 65,768 endpoints, -5.645 ns in all), worst
       ``dma_wready`` to the enable of ``u_dma_engine.u_w_skid_gate``; output setup -0.5 ps on
       ``dma_wdata[99]``; hold -8.9, -10.7 and -13.7 ps at SS, TT and FF in shift and capture on
       ``ctrl_rst_n`` into ``u_rst_sync_ctrl.stage[0]``
   * - crossings
     - fail: the raw ``ctrl_rst_n`` reaches ``u_csr`` registers past its synchroniser, because
       synthesis merged the test-mode bypass into one OA222 gate with the raw pin
   * - drc
     - fail: M7.W.2 (257 markers, M7 wider than 640 nm) and V6.S.1-2-3 (2,745 markers, V6 cuts closer than 45 nm), all at the M6-to-M9 supply stacks; 136,966 markers in 15 rules that stock blocks also break are not judged; the deck ran on 183 of 912 windows
   * - mutants
     - fail: 21 of 30 caught over all modules (70%, bar 85%) and 12 of 20 in control logic (60%, bar 70%); the survivors sit mostly in per-queue logic of ``queue_state`` for queues the bench never drives

Lines from the report::

   FAIL  slack        46 of 54 items passed, 2285 s
           fail setup/func/SS: -0.10604 ns (at least 0), dma_wready to u_dma_engine.u_w_skid_gate.u_icg/ENA; 274 of 65768 endpoints miss, by 5.645 ns in all
   FAIL  electrical   18 of 19 items passed, 2277 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: dma_awready
   PASS  ir           2 of 2 items passed, 3270 s
   PASS  clocks       24 of 24 items passed, 4763 s

The workload run on the final netlist gave 211.1 mW (163.9 mW of it in the macros, with the
specification's per-macro figures added to their Liberty power), and the static drop was 2.57% on VDD and
2.27% on VSS, at the typical corner.
This run fed the mesh over all its M9 straps, since no bump points were given yet; the bump
plan of the integration notes was added to the configuration afterwards and has not been run.

Diagnosis and next fixes
------------------------

The setup miss is in the RTL: ``dma_wready`` arrives 320 ps into the cycle and drives the
enable of a clock gate, whose check falls before the clock edge.
The next worst paths start at ``rx_axis_tvalid`` and reach the ingress first-beat registers
through several gates.
Both need the input registered before it fans out, which is an RTL change after the freeze
with this report as its reason.
The output miss and the missing port buffer are placement and repair details of the flow.
The shift and capture hold miss needs a hold repair of the reset input in the test modes.
The crossings miss needs the reset synchroniser's test-mode bypass kept as a cell of its own in
synthesis.
The B0 impact was not measured on this database.

Other figures of the run: coverage 99.3% of lines and 98.6% of branches; cell area
20,123 um²; 121,030 placed cells; utilization 60.1%; clock skew 56.6 ps and port skew 26.5 ps
at SS; clock slew 44.1 ps; wire length 1.255 m.
The mean register clock arrivals of clk and ctrl_clk after extraction are 339.5 and 338.1 ps
at SS, 254.4 and 253.1 ps at TT and 205.8 and 203.2 ps at FF, within the 10 ps of balance
that the plan asks; the flow's own estimate after routing, with global-route parasitics,
had put them 15.2 ps apart.
After the run, the project's scan shift simulation on the final netlist passed on all 32
chains (30,472 flops, 31 chains of 951 to 971 flops on clk and one of 391 on ctrl_clk).
The four-state reset simulation of the final netlist found none of the 13 control outputs
unknown after reset.
The B0 impact script was not run on this database.
