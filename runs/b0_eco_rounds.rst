B0 ECO rounds
=============

Revision B0 is ``tools/b0_eco.tcl`` run by ``make b0`` on A0's final database. It reads both
corners, each mode's layout constraints followed by ``constraints/b0_aging.sdc`` (hold
uncertainty 10 ps, data transition 110 ps), and repairs on extracted wires one round at a time.
Each round routes its changes and extracts again, and the rounds end when one changes nothing.
The data transition is repaired to 104.5 ps, 5% under the limit, because sign-off's extraction
read transitions a few percent above the router's on r16.

The rounds below were run by ``make b0 BUILD=build/r25`` on r25, whose final A0 netlist equals
that of the clean ``make signoff`` of commit ``f2764eb`` byte for byte. The figures are the
``b0_eco: round`` lines of ``build/r25/b0/eco.log``: setup WNS at the slow corner, hold WNS at the slow and fast
corners with the 10 ps uncertainty, and the worst transition on a data pin. Counts are of logic
instances against A0 (tap, fill and decap cells are not counted).

=====  =====  =======  =====  =======  ==========  ===========  ===========  ==================
round  added  resized  moved  removed  setup SS    hold SS      hold FF      worst data
                                                                             transition
=====  =====  =======  =====  =======  ==========  ===========  ===========  ==================
0      0      0        0      0        +41.9 ps    -38.5 ps     -25.9 ps     111.5 ps, 38 pins
                                                                             over 104.5 ps
1      82     108      0      0        +22.2 ps    +18.8 ps     +6.2 ps      101.4 ps
2      82     108      0      0        +22.2 ps    +18.8 ps     +6.2 ps      101.4 ps
=====  =====  =======  =====  =======  ==========  ===========  ===========  ==================

Round 1 resized 42 cells for transition and 66 for hold and added 82 hold buffers. Round 2
changed nothing, so the rounds ended there. Round 0 is read by the script on a full extraction
before the repair; the repair's own first reading, on its selective extraction, was +22.2 ps of
setup (``RCX-0910``), so the drop from +41.9 ps to +22.2 ps is not the repair's doing alone, and
sign-off's figures below are the ones that count.

Budget and frozen check
-----------------------

``make b0-budget`` compares the B0 DEF with A0's:

.. code-block:: text

   b0_budget: 132374 instances in the start layout, standard cell area 21242.5 um2
   b0_budget: 82 added, 0 removed, 108 resized, 0 moved
   pass: instances changed 190 (0.14%, limit 3.0%)
   pass: hold buffer area 4.8 um2 (0.02% of cell area, limit 7.0%)
   pass: registers and clock gates moved, resized or removed: 0
   b0_budget: PASS

``make b0-equiv`` proved B0's final netlist equal to A0's, register by register with every port
compared (EQUIVALENT, 5 s). The B0 sign-off run's figures (setup WNS at SS, which must not be
negative, hold, transition and the frozen check of ports, pins, outline, clock tree and logic)
are in the README's targets table and ``runs/signoff_b0_excerpt.txt``.

What the ECO cannot change
--------------------------

Every cell of both clock trees, every register and clock gate and every macro is held with
``setDoNotTouch`` and a locked placement through the repair (34,130 instances on this layout),
and the repair neither moves cells nor restructures logic. Only combinational cells can be
resized, and new buffers placed in free sites. A hold miss at a register whose clock arrives late
can therefore only be mended on its data side, and a transition miss on a clock net (limit 90 ps)
cannot be mended at all. The grid, the pins and the outline stay A0's.

If a round stopped short
------------------------

The script runs at most three rounds (``B0_ROUNDS``). If the last one still left a miss, the
next step would be to read its endpoints in the round's report: a hold miss that the 5 ps margin
(``B0_HOLD_MARGIN``) left would take a larger margin or a delay cell placed by hand with
``insert_buffer -load_pins``; a transition miss a stronger driver or a split of the net; and a
setup miss that the hold buffers caused would take those buffers back onto the branch nearest the
capturing register. Each such step would be added to the script, so that ``make b0`` still
rebuilds B0 from A0's database alone.
