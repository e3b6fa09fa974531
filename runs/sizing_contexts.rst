Sizing: context count and the instances that the flow adds
==========================================================

``NUM_CONTEXTS`` was chosen as 32 by reasoning: 16 contexts parked and 16 in flight for
back-to-back 64-byte packets. That reasoning gives 8 in flight, not 16, if a context lives 16
cycles and a packet arrives every two cycles. This record measures the choice instead, with
synthesis and the bench at 16 to 32 contexts on the RTL of commit ``4cd6837``, and counts what
the layout flow added to the synthesized netlist of r22. No layout was made at another setting.

Context count with a buffer for every streamed packet
-----------------------------------------------------

The workload run of the locked testbench changed after the measurement below: it parks its 16
heads on queues 32 to 47 and streams to queues 0 to 31, so that every streamed packet finds a
buffer, and it fails on any packet discarded for no buffer in its window. The earlier run
parked its heads on queues 0 to 15 of the streamed 32, so about 40% of its packets found no
buffer and were discarded; their beats counted without loading the write path. With every
packet written, the RTL of commit ``f261af5`` read 908, because the write data channel carried
less than one beat a cycle (run record *r38 to r42: the write path*).

The measurement was made again on the RTL of commit ``f0695e2`` with the same script::

  python3 scripts/sizing_contexts.py --commit f0695e2 --threads 3 --jobs 3 --work DIR

=============  ======  ======  ===============  ========  =================  =================  ==========
NUM_CONTEXTS   cells   flops   cell area (um²)  workload  64 B, 16 parked    64 B packets       holds both
=============  ======  ======  ===============  ========  =================  =================  ==========
16             84,120  30,117  14,568.1         0         0                  0                  no
20             86,415  31,065  15,012.7         997       334                167                no
24             88,276  31,877  15,396.0         1,000     680                340                no
28             90,958  32,760  15,843.9         1,000     1,000              500                yes
32             93,045  33,572  16,239.6         1,000     1,000              500                yes
=============  ======  ======  ===============  ========  =================  =================  ==========

The netlist at 28 is the one that r40 and r42 lay out (90,958 cells in synthesis). 28 stays the smallest setting
that holds both figures. The workload passes from 20 on, and the 64-byte run is the one that
sets the count. The same script on the RTL of commits ``634492f`` and ``bb19204``, the two
repairs before it, gave the same rates at every setting.

Context count on the earlier workload run
-----------------------------------------

You run the measurement with::

  python3 scripts/sizing_contexts.py --commit 4cd6837 --threads 6 --jobs 6 --work DIR

The script exports the commit into ``DIR/src``, so edits in the working tree stay out, and
synthesizes each setting there with ``make synth SYNTH_PARAMETERS=NUM_CONTEXTS=N``. It then
builds the bench from a copy of its top that sets the parameter on the design instance, because
the bench itself overrides no parameter of the design, and runs ``+test=workload`` and
``+test=sizing`` through ``tb/run_bench.sh``. The sizing run parks one 64-byte head on each of
queues 16 to 31, holds firmware's answers, and streams back-to-back 64-byte packets on queues 0
to 15 for a window of 4,000 cycles. It fails below 990 beats per 1,000 cycles or with fewer than
16 contexts parked. It is chosen by its plusarg and is not one of the bench's 12 runs.

=============  ======  ======  ===============  ========  =================  =================  ==========
NUM_CONTEXTS   cells   flops   cell area (um²)  workload  64 B, 16 parked    64 B packets       holds both
=============  ======  ======  ===============  ========  =================  =================  ==========
16             86,813  27,403  14,239.1         0         0                  0                  no
20             88,936  28,348  14,673.4         989       334                167                no
24             91,046  29,160  15,067.2         992       680                340                no
28             92,463  30,043  15,440.7         1,000     1,000              500                yes
32             94,481  30,855  15,838.4         1,000     1,000              500                yes
=============  ======  ======  ===============  ========  =================  =================  ==========

The workload and 64-byte columns are beats per 1,000 cycles, and the packet column is packets
per 1,000 cycles of the sizing run. The cell area leaves out the macros, which take 29,690 um²
at every setting. The netlist at 32 is the netlist of r22 byte for byte.

At 16 every context is parked and the stream stops. At 20 and 24 the four and eight free
contexts carry 167 and 340 packets per 1,000 cycles, so a 64-byte packet holds its context for
about 24 cycles, from its first beat until it is freed after its last W beat. Back-to-back
64-byte packets therefore keep 12 contexts in flight, and 16 parked contexts need 28 in all.
The sampled count of contexts in use reached 26 at 28 and at 32::

  window: 4000 cycles, 4000 beats, 2000 packets, stream idle 0 cycles, parked 16..16, in use up to 26
  window: 4000 cycles, 2720 beats, 1360 packets, stream idle 0 cycles, parked 16..16, in use up to 24

The first line is from 28, the second from 24. The workload mixes packets of 64 to 1,536 bytes,
so it needs fewer contexts per beat. It passes at 24 with 992 and misses at 20 with 989.

28 is the smallest setting that holds both figures, the workload's 990 beats per 1,000 cycles
and one beat per cycle for 64-byte packets with 16 contexts parked. It would save 2,018
synthesized cells (2.1%) against 32. The block stays at 32 for this release, since its layout and
sign-off are closed at that size. The change to 28 is left for after the release.

Synthesis overrides
~~~~~~~~~~~~~~~~~~~

Synthesis takes top parameter overrides from the make variable ``SYNTH_PARAMETERS``
(``tools/README.rst``), which is empty by default. ``make synth TOOL_THREADS=6`` at the default
gave a netlist equal byte for byte to ``build/r22/synth/virtio_rx.v``, with the same
``summary.txt`` and ``cells.txt``.

Instances added by the flow
---------------------------

``python3 scripts/sizing_instances.py build/r22`` reads the synthesized netlist of r22 and the DEF
of each stage (floorplan, place, cts, route and final). Each instance of the final DEF that is
not in the netlist is counted by its name prefix at the stage where it first appears and stays.
Tie cells are counted by their cell. Synthesized cells that the flow took out are counted at the
stage where they leave. Route takes in the repair at global route, the repair on extracted
wires after detailed route, and the fill.

===============================  =========  ======  ======  =====  ======
kind                             floorplan  place   cts     route  total
===============================  =========  ======  ======  =====  ======
timing and slew buffers          21         16,414  6,013   1,462  23,910
hold buffers                     0          0       7,723   5,654  13,377
clock tree buffers               0          0       1,294   0      1,294
port buffers                     0          857     0       0      857
useful-skew delay cells          0          0       159     0      159
remapped gates                   0          0       669     518    1,187
tie cells                        301        0       0       0      301
scan output buffers              0          31      0       0      31
synthesized buffers removed      -35        -390    0       0      -425
synthesized inverters removed    -15        -636    -466    -86    -1,203
synthesized logic gates removed  0          0       -550    -214   -764
synthesized tie cells removed    -2         0       0       0      -2
net added                        270        16,276  14,842  7,334  38,722
===============================  =========  ======  ======  =====  ======

The prefixes map to the flow's steps as follows.

===============================  ===================================  =============================================
kind                             prefixes                             step
===============================  ===================================  =============================================
timing and slew buffers          ``rebuffer``, ``load_slew``          timing-driven placement, ``repair_design``
                                                                      and ``repair_timing`` at every stage
hold buffers                     ``hold``                             ``repair_timing`` after the tree and after
                                                                      both routes
clock tree buffers               ``clkbuf``, ``clkbuf_leaf``,         the tree, and ``flow/cts_post.tcl`` for the
                                 ``sram_clock``, ``clock_balance``    SRAM clock pins and the clock balance
port buffers                     ``input``, ``output``                ``buffer_ports`` in placement
useful-skew delay cells          ``late_gate``, ``late_port``         ``flow/cts_post.tcl``, clock gates and port
                                                                      registers clocked later
remapped gates                   ``remap``                            gates rebuilt by ``repair_timing``
tie cells                        TIEHI and TIELO cells                ``repair_tie_fanout`` in the floorplan
scan output buffers              ``scan_out_buffer``                  ``flow/scan_stitch.tcl``
===============================  ===================================  =============================================

The stage logs of r22 agree with these counts where they give one. The floorplan inserted
262 TIELO and 71 TIEHI cells, and 301 of them are in the final layout. ``repair_design``
in placement inserted 1,494 buffers, and the tree 1,265 clock buffers. The hold repair at
global route inserted 3,853 buffers and the repair on extracted wires 1,827.

The whole layout adds up as below. The 30,851 scan flops replace synthesized flops under the
same names, so they add no instance.

===================================================  =======
item                                                 count
===================================================  =======
synthesized cells                                    94,481
added by the flow, net                               38,722
cells and macros of the final layout                 133,203
taps                                                 15,659
placed instances, taps included                      148,862
fill                                                 68,398
decap                                                112,818
components of the final DEF                          330,078
===================================================  =======

The script stops with an error on an added instance of no known kind, and when the counts do
not add up to the final DEF. On ``tests/cases/sizing_unknown_instance``, whose final DEF holds
a buffer named ``spare_buffer_1``, it exits 1::

  sizing_instances: FAIL, 1 added instances of no known kind, such as:
    spare_buffer_1 (BUFx2_ASAP7_75t_R)

Checks of the bench
-------------------

``tb/run_bench.sh`` ran the bench's 12 runs on commit ``837121b``, which adds the sizing run,
and all 12 passed in 31.5 s under load. On commit ``e0e5cdb``, with the bench's later record
intake check, the 12 runs and the sizing run passed (workload 1,000, sizing run 1,000 beats per
1,000 cycles). ``signoff run signoff/virtio_rx.toml --only
lock,design`` passed with 12 runs and 0 overrides of the design's parameters. The sizing run
fails at 16, 20 and 24 contexts, as the table shows.

What was not run
----------------

- No layout was made at 16 to 28, so the instances that the flow adds at 28 are not measured,
  and the synthesis figures are estimates. At 28 the synthesis estimate misses the clock by 7 ps
  against 46 ps at 32.
- Only the workload and the sizing run ran at the settings other than 32. The other ten runs,
  coverage and mutants were not run there.
- At 28 the reasoning leaves no spare context for back-to-back 64-byte packets. The count of
  contexts in use is sampled by control reads a few cycles apart, so a peak of 27 or 28 may go
  unseen.
