r04: clock, transition and congestion rework of the flow
========================================================

The flow was changed in several runs on the r01 netlist and then checked on the reworked one.
Hold buffers, overflow and transitions were the targets.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers (tree + global route)
     - overflow (M4/M6)
     - result
   * - base
     - flow as in r02
     - 16,885 + 5,813
     - 232 (76/65)
     - 201,936 instances
   * - run1
     - SRAMs clocked early, hold margin 10 ps, slew and load margins
     - 6,287 + 5,200
     - 180
     - six clock pins at 96 to 121 ps at global route
   * - run2
     - staging row flush with the core edge, clock splits at the tree
     - 6,220 + 4,486
     - 208
     - splits added 90 ps of insertion; both reverted
   * - run3
     - channel-mouth blockages, clock-net splits after global route
     - 6,945 + 4,388 + 4,287
     - 149
     - splits cost 4,287 more hold buffers; dropped
   * - run6
     - final flow on the r01 netlist
     - 5,115 + 4,130 + 616
     - 104 (61/26)
     - 188,304 instances
   * - new2
     - same flow, reworked netlist, soft blockage under the staging row
     - 3,446 + 4,866 + 1,773
     - 161 (71/50)
     - setup -85.5 ps, hold +9.2 ps, no transition or load violation

Causes and fixes
----------------

In the base run 7,107 hold buffers sat on the SRAMs' write data and 335 on their addresses,
because the macros need 50 ps of hold and were clocked with the registers that feed them.
The flow now gives each SRAM clock pin its own buffer and moves it to the nearest tree net that
is early enough for the hold margin plus 10 ps, as long as the branch slew stays under 75 ps and
the input setup slack stays positive.
Five macros found no such net and stay on a leaf.

The 824 data pins over 150 ps in r02 were on the scan_en and test_mode trees, whose case
analysis hid them from repair.
They are now repaired after global route with the case analysis lifted.

Overflow gathered at the staging row's middle gap and channel mouths, where the 256-bit write
bus from the west and the read bus to the DMA engine cross, and in the strip under the row.
Soft blockages at the mouths and under the row moved logic out of those paths.

A later round tried to bring the port registers' clock arrivals within 30 ps of the mean by
moving port flops next to their pins and by moving clock pins between tree nets.
Both made timing worse after the tree (-183 and -149 ps against -118 ps) and were reverted.
It found that upsizing upper-level clock drivers after global route pulled a subtree of 5,687
registers ahead of its siblings, so only leaf drivers are upsized now.
The reset synchronisers were taken out of the scan swap, so their constraints survive it.
