r01: trial synthesis at full size
=================================

The first complete RTL was synthesized at the SS corner with the func constraints and NUM_CONTEXTS = 48.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 146,808
   * - flops
     - 41,323
   * - inverters
     - 33,995
   * - clock gates
     - 106
   * - standard-cell area
     - 22,502 um²
   * - SLVT share
     - 4.3%
   * - worst setup slack (synthesis estimate)
     - -300 ps

Standalone synthesis of each unit, without constraints, gave this split of cells and flops:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - translation_unit (48 contexts)
     - 44,998
     - 15,235
   * - queue_state
     - 35,214
     - 7,423
   * - dma_engine
     - 22,209
     - 6,139
   * - rx_ingress
     - 13,844
     - 4,602
   * - retire
     - 12,873
     - 3,320
   * - staging_buffer
     - 9,041
     - 3,170
   * - buffer_store
     - 2,679
     - 754
   * - csr
     - 1,660
     - 437

Diagnosis
---------

The count is 1.8 times the plan's estimate of 80,000 placed instances, and above the
110,000 synthesized cells that the sign-off run fits on this machine.
Two causes stand out.
Every ASAP7 flop that can take a scan twin has only an inverted output, so each register
bit costs a flop and an inverter (27,136 of the inverters sit directly on a flop output).
The per-queue state was built as 256 copies of its update logic, with seven update ports
and four read ports, which makes queue_state as large as the translation unit.

Fix
---

The datapath and the translation unit were reworked for size without a change of
function: the queue's device moves into the queue-state macro and is read per packet,
the drop counters share one incrementer, pickers over 256 queues become two-level and
registered, 32 retire entries serve the AXI IDs, the DMA line buffer shrinks to the four
lines that the staging read latency needs, the ingress assembles lines in four beats, and
the translation unit keeps one copy of the region rows.
NUM_CONTEXTS moves to 32, the smallest size that keeps 16 contexts parked and 16 in flight
for back-to-back 64-byte packets (a context lives about 16 cycles from its first beat to its
last W beat, and such packets arrive every two cycles).
