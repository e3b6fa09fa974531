r03: synthesis after the size and timing rework
===============================================

The RTL reworked after r01 was synthesized with the same script and constraints at
NUM_CONTEXTS = 32, first before and then after the bench faults were fixed.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - rework
     - frozen RTL
   * - cells
     - 146,808
     - 83,795
     - 86,319
   * - flops
     - 41,323
     - 30,173
     - 30,476
   * - inverters
     - 33,995
     - 14,420
     - (not recorded)
   * - clock gates
     - 106
     - 1,540
     - 1,540
   * - standard-cell area
     - 22,502 um²
     - 14,532 um²
     - (see r05)
   * - SLVT share
     - 4.3%
     - 4.6%
     - 4.6%
   * - worst slack, synthesis estimate
     - -300 ps
     - -40 ps
     - -94 ps

Per unit, standalone and without constraints:

.. list-table::
   :header-rows: 1

   * - unit
     - r01 cells
     - rework cells
   * - translation_unit
     - 44,998 (48 contexts)
     - 26,861 (32 contexts)
   * - queue_state
     - 35,214
     - 20,046
   * - dma_engine
     - 22,209
     - 9,723
   * - rx_ingress
     - 13,844
     - 7,008
   * - retire
     - 12,873
     - 4,551

The clock gates carry much of the saving: storage entries and each queue's pointers and drop
count load through a gate of their own, so their flops need no hold multiplexer and the
inverter after each flop's inverted output is often absorbed.
queue_state stays above the 15,000 cells aimed at, since its per-queue pointers, done flags
and low drop-count bits must be in flops for the bind, post and retire ports.

The synthesis estimate of the frozen RTL is -94 ps, while the same run's layout estimate
(wires, tree and port buffers) gives +24 ps. The worst estimated paths are the staging write
data from the ingress line queue and the staging read address through the block-link read.
Near-identical RTL versions gave estimates from -45 to -198 ps, so the placed timing of r05 is
the figure to judge by.
