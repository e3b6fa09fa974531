B0 ECO rounds
=============

Revision B0 is ``tools/b0_eco.tcl`` run by ``make b0`` on A0's final database. It reads both
corners, each mode's layout constraints followed by ``constraints/b0_aging.sdc`` (hold
uncertainty 10 ps, data transition 110 ps), and repairs on extracted wires one round at a time.
Each round routes its changes and extracts again, and the rounds end when one changes nothing.
The data transition is repaired to 104.5 ps, 5% under the limit, because sign-off's extraction
read transitions a few percent above the router's on r16.

The rounds below were run by ``make b0`` inside the release ``make signoff`` of commit ``7bcd774``
(:doc:`release_1_0`), on the final A0 layout that also the clean ``make signoff`` of commit
``2e86eda`` built (the same sign-off figures to the last digit, r28's floorplan and netlist). The
figures are the ``b0_eco: round`` lines of ``build/virtio_rx/b0/eco.log``: setup WNS at the slow
corner, hold WNS at the slow and fast corners with the 10 ps uncertainty, and the worst
transition on a data pin. Counts are of logic instances against A0 (tap, fill and decap cells are
not counted). The clean ``make signoff`` of ``2e86eda`` reported the same counts (166 added,
96 resized, none moved) and the same ECO timing (setup +10.1 ps at SS, hold +7.3 ps at FF).

=====  =====  =======  =====  =======  ==========  ===========  ===========  ==================
round  added  resized  moved  removed  setup SS    hold SS      hold FF      worst data
                                                                             transition
=====  =====  =======  =====  =======  ==========  ===========  ===========  ==================
0      0      0        0      0        +21.4 ps    -35.7 ps     -25.8 ps     111.5 ps, 29 pins
                                                                             over 104.5 ps
1      166    96       0      0        +10.1 ps    +20.9 ps     +7.3 ps      101.6 ps
2      166    96       0      0        +10.1 ps    +20.9 ps     +7.3 ps      101.6 ps
=====  =====  =======  =====  =======  ==========  ===========  ===========  ==================

Round 1 resized 33 cells for transition and 63 for timing, and added 166 hold buffers. The
repair's own first reading, on its selective extraction without couplings, found no hold miss
and +7.3 ps at FF, where the script's full extraction of round 0 reads -25.8 ps; the buffers went
to the 247 endpoints that the router pads when they meet hold narrowly. Round 2 changed nothing, so the rounds ended there.
Setup at SS fell from +21.4 ps to +10.1 ps in the ECO's own timing; B0's sign-off run reads
+24.7 ps (below), and sign-off's figures are the ones that count.

On r25 (commit ``f2764eb``) the same script took one round of 82 hold buffers and 108 resized
cells; that layout is no longer the one that the repository builds.

Budget and frozen check
-----------------------

``make b0-budget`` compares the B0 DEF with A0's:

.. code-block:: text

   b0_budget: 126030 instances in the start layout, standard cell area 20750.4 um2
   b0_budget: 166 added, 0 removed, 96 resized, 0 moved
   pass: instances changed 262 (0.21%, limit 3.0%)
   pass: hold buffer area 9.7 um2 (0.05% of cell area, limit 7.0%)
   pass: registers and clock gates moved, resized or removed: 0
   b0_budget: PASS

``make b0-equiv`` proved B0's final netlist equal to A0's, register by register with every port
compared (EQUIVALENT, in the same ``make signoff``). The B0 sign-off run's figures (setup WNS at SS, which must not be
negative, hold, transition and the frozen check of ports, pins, outline, clock tree and logic)
are in the README's targets table, ``runs/signoff_b0_excerpt.txt`` (recorded run) and
``runs/release_b0_excerpt.txt`` (release run).

What the ECO cannot change
--------------------------

Every cell of both clock trees, every register and clock gate and every macro is held with
``setDoNotTouch`` and a locked placement through the repair (34,194 instances on this layout),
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
