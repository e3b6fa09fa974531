r02: first layout at full size
==============================

The r01 netlist was taken through floorplan, placement with scan stitching, clock tree,
routing and GDS with the project's flow on 8 threads.
The core was sized by the floorplan script at 56% starting utilization and 1.6:1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 399.4 x 249.5 um (1.601:1)
   * - utilization
     - 56.1% at floorplan, 59.4% placed, 61% final
   * - WNS and TNS placed (slow, ideal clocks)
     - -657.5 ps, -2,568.7 ns
   * - WNS and TNS after the clock tree
     - -312.3 ps, -1,410.5 ns
   * - routed and extracted, slow
     - setup -296.0 ps, TNS -1,039.3 ns, hold +7.9 ps
   * - routed and extracted, fast
     - setup -25.3 ps, hold +0.7 ps
   * - global-route overflow
     - 479 tracks on 448 gcell edges (M4 205, M6 144), hot spot at (250.8, 93.5) um
   * - router violations
     - 0
   * - mean clock insertion
     - clk 369.3 ps, ctrl_clk 365.9 ps
   * - hold buffers
     - 13,722 after the clock tree, 5,607 more at global route
   * - scan
     - 32 chains: 30 of 1,320 flops and 1 of 1,305 on clk, 1 of 393 on ctrl_clk
   * - stage times
     - floorplan 12 s, place 58 s, clock tree 50 s, route 44 s, final 33 s

Worst paths
-----------

Placed: ``u_translation_unit.s7_valid`` to ``u_dma_engine.u_wdesc_fifo.entry[*][13]``, about
30 levels, where the E8 end channel fed the DMA's descriptor logic directly.
After the clock tree: ``u_retire.held_queue`` to ``u_retire.retire_read_slot``,
``dma_awready`` to ``u_dma_engine.u_id_list.count``, ``u_translation_unit.s6_gpa_page`` to the
E7 offset sums, and ``u_queue_state.op_queue`` to the register response, a 256:1 read.

Diagnosis and fix
-----------------

The misses are in the logic, not in the floorplan.
Ready inputs arriving 320 ps into the cycle drove FIFO counts and ID lists, and the E8
end channel drove everything behind the AW registers.
The rework that followed puts every port behind a register, lets the end channel load only
the AW registers through a 2:1 bypass, and does the rest a cycle later.
The hold buffers come mostly from the SRAM inputs' 50 ps hold requirement.
The final database was also timed with the project's B0 impact script.
With the A0 rules, 824 data pins on 54 nets already exceed 150 ps at the slow corner (worst
336 ps), so the A0 flow must repair transitions harder.
With the B0 rules (10 ps hold uncertainty, 110 ps data transition) there were 3 failing hold
endpoints at the fast corner and 2,167 data pins over 110 ps at the slow corner on 154 nets,
an estimated 157 instances to add or resize, 0.08% of the 199,711 placed.

Not checked in this run: the sign-off command's own timing, IR drop at the specification's
macro power, DRC and LVS.
