r23 to r25: staging pairs by slice, and scan pins under their chains
===================================================================

Three runs of the flow on the RTL and synthesized netlist of r22 (94,481 cells, the same netlist
byte for byte), eight threads each, to find and remove the global route's overflow. r23 and r25
went to final GDS and were timed by ``scripts/route_report.tcl``; r24 was stopped at global
route. The layout of r25's commit is the one that the clean ``make signoff`` rebuilds.

Where r22 stood
---------------

r22 went into detailed routing with 61 tracks over the adjusted capacity, after 121 at the first
global route. The router closed it with no violation, but the overflow sat in one place:

=====  ==========  ==========  ============================================================
layer  r22 tracks  direction   where
=====  ==========  ==========  ============================================================
M6     83          horizontal  over the staging macros, x 100 to 150 um, y 0 to 50 um
M4     23          horizontal  the 4 um strip under the staging row and east of it, x 200 to 235 um
M2     7           horizontal  the same strip
M3     5           vertical    the row's east end
M7     3           vertical    the row's east end
=====  ==========  ==========  ============================================================

Over a staging macro only M6 runs east and west, since the macros block M1 to M4, so about six
tracks of each 0.57 um gcell are all that a horizontal bus has there. The M7 reservation (every
third track) costs a third of M7, but M7 runs north and south and carried 10% of its capacity, so
it was not the cause.

The nets of the overflowing gcells were the staging macros' read data (``rd_out``) and the scan
chains' ends. Two things drew them east along the row:

- Each slice's half select, which picks between a half-0 and a half-1 macro, had its two inputs
  four macros apart, since the macros were paired half by half. The placer put the read data
  registers and the half select east of the row, next to the DMA engine (half 0, slice 3's
  registers at x 231 to 244 um, y 4 um, against their macro at x 109 um). The low read data bits,
  whose pins are at the bottom of the pin edge, then ran along the strip under the row.
- All 64 scan pins stood under the west half of the staging row, x 15 to 188 um, while the chains
  are strips of the whole die, so the chains of the east ran up to 270 um along the same strip.

.. figure:: images/r22_global_route_overflow.png

   r22, first global route: each red square is a horizontal gcell edge over the adjusted capacity
   (larger for two or more tracks), green a vertical one, blue the macros. Staging is the south
   row. Drawn by ``scripts/congestion_map.py`` from the router's congestion report.

r23: scan pins under their chains
---------------------------------

Change (``flow/pins.tcl``): the south edge is cut into 32 equal strips, and chain i's
``scan_in`` stands at a quarter of strip i and its ``scan_out`` at three quarters, since the
stitcher cuts the flops into 32 strips by x, west to east, and each chain starts and ends at its
strip's south end. The control, clock and AXI4-Lite pins keep their places and skip any track
within two of a scan pin.

Result: 94 tracks at the first global route, 45 at detailed routing. The scan nets left the
strip, and the read data stayed. Setup +13.1 ps at SS, hold +27.3 ps (SS) and +11.7 ps (FF),
router DRC 0.

r24: every staging register held in its channel
-----------------------------------------------

Change: the staging macros paired slice by slice (below), and an inclusive region in each channel
holding all 665 registers of its slice (request, write data, read data, half select and mux
output).

Result: 7,449 tracks at the first global route, 5,460 of them on M6, and 14% more wire demand.
With 512 write data and read data registers in each 8 um wide channel, the router took their
wires over the west macro of each pair. The run was stopped at global route and the regions were
taken out.

r25: staging pairs by slice
---------------------------

Change (``flow/macro_place.tcl``): each channel of the staging row faces the half-0 and half-1
macros of one slice, slices 0 to 3 from west to east. A slice's half select then takes both its
inputs from one channel, and the slice's 128 bits of write data end at one pair, so no read or
write data of a slice has to pass another slice's macros. The placer is left free, and the
plan's zones, orientations and channel widths are as before.

Result: 13 tracks at the first global route and 7 at detailed routing, with 9% less wire.

.. figure:: images/r25_global_route_overflow.png

   r25, first global route, drawn as for r22.

========================================  =========  =========  ===========  =========
figure                                    r22        r23        r24          r25
========================================  =========  =========  ===========  =========
overflow at first global route, tracks    121        94         7,449        13
overflow at detailed routing, tracks      61         45         (stopped)    7
global route wire demand                  2,321,412  2,305,094  2,656,503    2,095,625
global route wirelength, um               1,600,793  1,595,492             1,466,461
setup WNS at SS (route report), ps        +21.8      +13.1                 +19.2
hold WNS at SS / FF, ps                   +26.9 /    +27.3 /               +23.8 /
                                          +11.4      +11.7                 +11.2
router DRC                                0          0                     0
cell area after detailed routing, um²     21,232     21,188                21,242
========================================  =========  =========  ===========  =========

What is left
------------

r25 still enters detailed routing with 7 tracks over the adjusted capacity, one track each on
seven gcell edges, all with free tracks. Five lie at the west edge of the last staging macro
(x 214 um, y 6 to 24 um) and one at the row's east end: the mux output registers of the four
slices, 222 of them, were still placed east of the row beside the DMA engine's line store, and
their inputs cross the last macro low down. One lies at the pin edge of the region table's east
column (x 309 um, y 136 um), where the region channel's output registers leave east over the
macro on M6.

A trial run on r25's commit (r26, four threads, not in the run table's sense a candidate)
held only the 128 mux output registers of each slice in its channel, which is what remained of
r24's regions. It was worse: 153 tracks at the first global route, 2,352,053 of wire demand, and
setup -155.9 ps after detailed routing, since the read data then left each channel as 128 wires
toward the DMA engine from every pair at once. The change was not kept, and r25's floorplan is the
one in the repository.
