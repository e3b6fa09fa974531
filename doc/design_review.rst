virtio_rx design review
=======================

The plan of virtio_rx was reviewed before design work against the requirements and the
plan alone.
Each finding came with a concrete case that fails.
Rows R1 to R10 are the first review, and rows S1 to S6 a second review of the same
plan before the RTL.
Rows M1 to M7 are the traces that the two protocol models found when one rule was made
naive, as listed in *Model counterexamples*.
Rows G1 to G9 are a review of the clock gating of release 1.2 (plan, section Clock gating,
and the RTL of commits ``338b7f7`` and ``6d8e46b``), made once by a reviewer who had no part in
it, by reading the RTL, the plan and the bench, with lint and parse runs and no simulation.
Rows W1 to W5 are the write path of release 1.3 (plan, section Write path): W1 to W3 are faults
seen at the ports of the RTL of commit ``f261af5``, W4 is the finding of a review of the
first repair (commit ``634492f``), made once by a reviewer who had no part in it, by reading the
RTL and by simulation, and W5 is a fault of the second repair that the run written for W4 showed.
Every fix is part of the *virtio_rx interface* and the *virtio_rx design plan*.

The last column says where each fix is checked.
A bench run is named by its plusargs (``test=NAME``, with ``seed=N`` for the stress
run), a model by name (both run with ``make model``), and a layout or synthesis run by
the title of its record.
The column says where a check lives, not that it passes, and the results are kept with
each run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Two contexts are parked on one key. The key is resolved and then invalidated or evicted before the first replay reads the IOTLB. The replay misses and merges onto the other parked context, so no request is held and both wait forever. A merge onto a lookup that is then dropped at its cap ends the same way.
     - high
     - A miss merges only onto a key whose request flag is set, or onto a lookup ahead of it that ends in a new request.
     - message model, pipeline model, ``test=replay``. The run parks 20 contexts on the same page of a second device ahead of the two contexts of the key, and issues RESOLVE of both keys and the invalidate back to back. Replays leave in context order, so both replays of the key read the IOTLB after the invalidate. The run fails unless the first replay queues a new request and the second merges onto it, which CNT_MISS_REQUESTS and CNT_MERGED show by rising by one each while CNT_WRITTEN counts only the batch, and unless both are written once firmware answers. With 14 contexts ahead, the first replay still read the IOTLB before the invalidate and the run fails, while 15 are enough (``tb/run_bench.sh "+test=replay +replay_batch=14"`` at commit 9acd168). The invalidates at four distances behind a lone resolve land after both replays.
   * - R2
     - A lookup reads the ways just before the fill is written, and the resolve is applied before the lookup reaches its park decision. It parks after the resolve and no second resolve comes for it.
     - high
     - Fills, invalidates and resolves share one ordered command queue. A resolve takes effect after its fill and also replays the misses of its key in E4 to E7, including the one deciding at E6.
     - pipeline model, ``test=offsets`` (resolve at 40 offsets of a second lookup of the key)
   * - R3
     - Contexts were freed only at in-order retirement. A parked head with back-to-back short hits behind it takes every context and stops the stream for every queue.
     - high
     - A context is freed when its last W beat is accepted. A retire entry indexed by AXI ID waits for the write response.
     - ``test=early_free`` (at most 16 contexts in use with 32-cycle responses, contexts freed with responses held), ``test=workload``
   * - R4
     - Eight parked 4 KB packets hold all 128 staging blocks and stop the stream.
     - high
     - Parked contexts hold at most 96 blocks, and a miss beyond that is dropped with reason 6. The throughput figure is stated for packets of 64 to 1,536 bytes.
     - ``test=drops`` (4 KB misses fill the budget and the stream keeps moving), ``test=workload``
   * - R5
     - A control reset lands after a fill is handed over and before its resolve, so the contexts parked on the key never replay. A core reset in mid-burst leaves W beats owed.
     - high
     - Every parked context replays when a control reset ends. The neighbours on the ``clk`` ports are reset with ``rst_n`` and the AXI4-Lite master with ``ctrl_rst_n``.
     - ``test=resets``
   * - R6
     - With a lookup every cycle, a lookup took the region row of the next lookup's device and wrote to a wrong host address.
     - high
     - The region row is read at E4 beside the IOTLB and registered at E5.
     - ``test=records`` (back-to-back lookups of eight devices), ``test=stress``
   * - R7
     - Back-to-back drops on one queue fill the queue-state macro's port, so counts are lost and firmware gets no cycle.
     - medium
     - Drop counters keep their low four bits in flops and write the macro only on a carry, and the port keeps a firmware slot.
     - ``test=drops`` (QDROP read throughout back-to-back no-buffer drops)
   * - R8
     - A 64-byte packet into a buffer at offset 0x10 needs three W beats for two stream beats.
     - medium
     - Buffer addresses must be 32-byte aligned, and misaligned or page-crossing records are retired with reasons 1 and 2.
     - ``test=records``
   * - R9
     - With RVT flops at SS, E7 reaches about 650 ps against 620 ps.
     - medium
     - Flops and clock buffers are LVT, and SLVT only on the E7 sums, merge compare and read muxes. The hot-state read follows the input register.
     - *r09 to r17: pin bands and gate clocks* (whole sign-off run on r16: setup -41.7 ps at SS with scan flops, clock gates, OCV and uncertainty, not met; r05 had -106 ps and r02 -296 ps)
   * - R10
     - A 15 um region-table channel leaves about 1,056 um² for about 770 um² of registers, compares and sums.
     - medium
     - The channel is 25 um and holds only the output registers. The compares and sums sit south of the block, and one column is turned to R180.
     - *r04: clock, transition and congestion rework of the flow* (overflow moved out of the region channel; 161 tracks left at the staging row, 479 in r02)
   * - S1
     - A packet longer than its buffer is written past the buffer's end.
     - high
     - The packet is retired with reason 3 and nothing is written.
     - ``test=records`` (longer by 1 and by 28 bytes, and equal length)
   * - S2
     - An invalidate completes while bursts that used the old translation are pending.
     - high
     - SYNC completes only when every packet translated before it has its write response or has been dropped.
     - ``test=sync``
   * - S3
     - An IOTLB hit whose GPA page lies in no region had no defined outcome.
     - medium
     - The buffer is retired with reason 4 and nothing is written.
     - ``test=records``
   * - S4
     - An asynchronous reset assertion in one domain could corrupt the crossing logic that the other domain reads.
     - high
     - Assertion and release are both synchronised in the reset's own domain.
     - ``test=resets``
   * - S5
     - After a control reset, replayed contexts merged onto their own stale request and waited forever.
     - high
     - At the end of a control reset every flag is cleared and the request queue is emptied before the replays.
     - message model, ``test=resets``
   * - S6
     - With every queue starting at slot 0, the first buffer-store macro saw two accesses in one cycle.
     - medium
     - Slot s of queue q is held in macro (s + q) mod 4, and the oldest slot retires straight from its retire entry.
     - ``test=early_free``, ``test=stress`` (responses out of order)
   * - M1
     - A miss merges onto a context of its key that waits to replay after a control reset, and no request is held.
     - high
     - A miss merges only onto a set flag or a new request ahead.
     - message model, ``test=replay``
   * - M2
     - A miss merges onto a lookup ahead that was then dropped with reason 8.
     - high
     - The bypass from the decision ahead carries only "new request queued".
     - pipeline model, ``test=replay``, ``test=drops``
   * - M3
     - A RESOLVE takes effect while a merged lookup is at E6 and misses it.
     - high
     - RESOLVE and FAULT also act on the lookup deciding at E6 in that cycle.
     - pipeline model, ``test=offsets``
   * - M4
     - Two lookups of one key in back-to-back cycles both queue a request.
     - medium
     - E4 records the keys ahead, and E5 and E6 merge onto the decision of the cycle before.
     - pipeline model, ``test=offsets``, ``test=replay``
   * - M5
     - A control reset loses a request already read, and the replay merges onto its own flag.
     - high
     - Flags are cleared and the request queue emptied before the replays.
     - message model, ``test=resets``
   * - M6
     - The end of a control reset clears flags and requests but replays nothing.
     - high
     - Every parked context replays at the end of a control reset.
     - message model, ``test=resets``
   * - M7
     - A control reset ends while a lookup that compared against a flag is at E5, and it parks on the cleared flag.
     - high
     - The end of a control reset also replays the lookups between E4 and E6.
     - pipeline model only (no bench run aims at that cycle)
   * - G1
     - Each ingress ring gate takes ``rx_axis_tvalid`` through one AND, the only enable in the block fed by a port, and drives 32 registers, more than the 24 below which the tree stage may drive them straight from a late gate.
     - medium
     - None in the RTL: the gates of 32 stand among their registers (r32g). The enable's slack is measured in sign-off.
     - *r32 to r35: context count and clock gating*; sign-off slack of the record run
   * - G2
     - The eight lanes of a ring line, and the rows of ``region_table``, ``iotlb`` and ``queue_state.done_by_age``, write slices of one vector from blocks on different gated clocks, which Verilator's ``-Wall`` lint reports as MULTIDRIVEN.
     - low
     - Fixed by commit d3554e6: each lane, row, entry and queue's flags is a register of its own that the vector or array reads (the sign-off ``rtl`` check had also failed on three of these arrays in r35). ``make lint`` now fails on any MULTIDRIVEN register and runs in CI.
     - ``make lint`` passes on d3554e6 and fails on the four files before it (run in a scratch copy); sign-off ``rtl`` of r37
   * - G3
     - The region table's and IOTLB's write data gates take their enable from ``command_word``, a ``ctrl_clk`` register, through a 4-bit compare and a decoder.
     - medium
     - None: it is the condition that selected the hold multiplexers before, timed as a synchronous crossing with the two clock trees balanced to 10 ps.
     - sign-off slack and clocks of the record run; ``make clock-balance``
   * - G4
     - The plan listed ``used_data`` among the groups on the free clock, while ``retire`` gates it (its idle value equals the FIFO head, so the port is unchanged).
     - documentation
     - Plan corrected.
     - none
   * - G5
     - The plan said every register is clocked only when it may load, gave 150 ps as the most a gate runs ahead, stated no exception to registered enables, and counted 305 registers in a write slot.
     - documentation
     - Plan corrected: wider conditions named, 240 ps for 256 registers, the ring and command-register exceptions, 304 registers.
     - none
   * - G6
     - Several registers now keep an uninitialised value longer (``first_ctx_q``, stage contexts, ``head_entry``, rows before their first access). The bench is two-state and starts at zero.
     - low
     - None: by reading, none of them reaches a port that it did not reach before, and every enable of a group without reset comes from a reset register.
     - ``make xprop`` (control outputs only); gatesim of the sign-off run (three random starts); no four-state bench run
   * - G7
     - Nothing compares the gated RTL with the RTL before gating cycle by cycle, and the bench samples ``dma_awaddr``, ``dma_wdata`` and ``used_data`` only at their handshakes, so idle-cycle port values rest on reading.
     - medium
     - Open. The region table and IOTLB change alone ran against the RTL before it in a lockstep copy of the 12 runs, sizing and the second stress seed with 0 port mismatches; the other units were not compared.
     - none for the whole block
   * - G8
     - An enable stuck at 1 restores the old behaviour and survives in nearly every group. An enable stuck at 0 in the AW skid, the SYNC mask or the register-read groups is seen only by runs that stall AW with a burst waiting, owe SYNC responses or read those registers.
     - medium
     - Open: a check of enabled cycles against the plan's load rates would see the first kind.
     - sign-off mutants of the record run; ``test=sync``, ``test=control``
   * - G9
     - The rows and IOTLB entries load one cycle after each macro access, which is exact only while the macro's output holds when ``ce_in`` is low.
     - low
     - None: the project's macro models in ``sim/``, which the sign-off configuration names for its simulations, update the output only in a cycle with ``ce_in`` high. The macro's own views were not read for this.
     - bench and sign-off gatesim with the models in ``sim/``
   * - W1
     - With the stream always valid and a buffer for every packet, W carried ten beats and an idle cycle for 512-byte bursts and three beats in four cycles for 96-byte ones, so the workload read 908 beats per 1,000 cycles. A line held one of four places in the line store from its staging read until its second beat loaded an output slot, about nine cycles.
     - high
     - The line store holds eight lines, with a copy of the one-hot beat pick for each 16-bit group of the beat.
     - ``test=w_rate`` (inside checks), ``test=workload``
   * - W2
     - Short hits on 16 queues with write responses out of order, ``used_ready`` high: ``dma_bready`` fell for runs of up to 5 cycles. Two responses had places, and a completion that waited for its buffer-store write held retirement's register.
     - medium
     - A spill queue of 32 places behind the two head registers holds every response that can be owed, so ``dma_bready`` never falls after reset.
     - ``test=bready`` (inside checks)
   * - W3
     - Twelve replays end on consecutive cycles while new packets hit: a new hit waited 12 to 19 edges for AW, behind queued replays that left one every second cycle.
     - high
     - An end that can write takes the AW output register when it is empty or sends, or the end skid, ahead of queued writes.
     - ``test=hit_replay`` (inside checks)
   * - W4
     - First repair of W3: with 64-byte hits back to back, a write queued while ``dma_awready`` was low never left the end queue until the stream stopped (4,058 cycles in a run), and a SYNC written meanwhile waited as long.
     - high
     - The end queue posts through a post skid of its own and needs only a cycle with no end that can write, so it moves one write in four cycles under that stream.
     - ``test=aw_queue`` (inside checks)
   * - W5
     - Second repair (commit ``bb19204``): a hit took the AW output register while a post waited in the post skid, but W beats still followed the order of posts, so a packet's data went out under another packet's AW (``test=aw_queue``, host memory and used records from cycle 3765).
     - high
     - The W descriptor queue is pushed as each burst enters the AW output register, so W follows AW by construction.
     - ``test=aw_queue`` (inside checks), and the bench's data checks in every run

Known misses
------------

The bench found two faults on the first RTL.
A parked packet never sent its W data once 128 or more staging blocks had been handed
out while it waited, and ``buf_ready`` stayed low while 2-beat packets arrived back to back.
Both were fixed, and all 12 bench runs pass on the current RTL, in the project's own run and
in the sign-off run on r16.
That run still misses setup at SS (-41.7 ps) and static IR drop, and its misses are listed in
``signoff/pending`` and in *r09 to r17: pin bands and gate clocks*.

Case ``test=park_cap_lower`` parks three packets of queue 0 on one key, lowers PARK_CAP from
8 to 1, and resolves the key with no fill.
The *virtio_rx interface* (*Drops at a miss*, and the row on a replay that misses again at the
cap in *When requests meet*) says that each replay parks again, so one replay queues a new
request and two merge.
The RTL before the fix dropped the first two replays with reason 5 and parked the third,
because the park decision applied the cap to a replay as to a new miss and a replay in the
pipeline no longer counted as parked.
``tb/run_bench.sh +test=park_cap_lower`` then ended with 12 errors, the first two being used
records 0x0052000a00000000 and 0x0052000b00000000 where the model expects 0x0000000a00000040
and 0x0000000b00000060.
The reference model dropped the second and third replays too until it was corrected to the
specification.

The fix carries ``!s3_new`` from E3 through two registers to the decision at E5 as
``s5_replay`` and gates ``cap_drop`` and ``budget_drop`` with it, so a replay is dropped only
for a full request queue or a FAULT.
With it ``tb/run_bench.sh +test=park_cap_lower`` passes.
The sign-off bench takes at most 12 runs, so the same steps now also end the ``park_wrap`` run's
case, and ``signoff run signoff/virtio_rx.toml -j 4 --only lock,design,bench`` at commit 2e86eda
passed the bench with its 12 runs.
A second difference concerns a replay in flight.
The specification counts a replaying context as parked for its queue's cap and its blocks
against the 96-block budget until its replay hits or is dropped.
The RTL clears the context's ``held`` bit and takes its blocks out of ``held_blocks`` when the
replay is picked (``cand_take``), and counts it again only if it parks again.
Run ``test=replay_count`` parks one context of queue 2, resolves its key with no fill, and sends a
64-byte new miss of queue 2 at each delay from 0 to 40 cycles after the RESOLVE.
The bench records the pick cycle of the replay and the E5 cycle of the new miss from the RTL's
registers, and fails a phase in which no new miss decides between the two.
It also fails every delay at which a new miss in the window decides other than the
specification.
The cap phase runs at a PARK_CAP of 1 and expects reason 5.
At delays 10, 11 and 12 the new miss decided 1, 2 and 2 cycles after the replay's pick, and the
RTL dropped it with reason 5, as the specification does.
The cap cannot be missed in that window.
A miss that decides at E5 one or two cycles after the pick entered one or two cycles before it,
and it compared its queue against the ``held`` bits at E3, which is the pick cycle or the one
before, while the bit clears only at the end of the pick cycle.
A miss that enters after the pick sees the replay's park through the decisions ahead of it.
The budget phase holds 96 blocks on six parked 4 KB contexts, the replay's among them, and
expects reason 6.
The budget sum is taken at E4, one cycle after the ``held`` compare, so a miss deciding two cycles
after the pick sees ``held_blocks`` without the replay's 16 blocks.

In the first version of the run no delay from 0 to 90 placed the new miss in the window in this
phase.
``tb/run_bench.sh +test=replay_count`` at commit 5389078, and
``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count`` at commit b421627, ended with one error,
"replay_count: budget: no new miss of queue 2 decided while its replay was in flight".
You can see the cause with ``+count_trace``, which prints the stream, the bind, the pick,
``held_blocks`` and E3 to E5 in every cycle for 160 cycles after each RESOLVE.
A context parks on its first beat, and the last filler (queue 7, 4 KB) was still streaming its
128 beats when the RESOLVE was written.
The new 64-byte packet of queue 2 waited behind those beats.
At delay 0 the RESOLVE took effect in cycle 27730 and the replay was picked in cycle 27733,
while the new packet bound only in cycle 27777, after the last beat of queue 7.
At delay 40 it bound in cycle 111057, again 44 cycles after the pick.
The cap phase parks a single 2 KB packet, whose beats end well before the RESOLVE, so the same
delays reach the window there.

The run now waits until the stream is idle after the fillers have parked and before the
RESOLVE, and the new miss then binds at a fixed distance from the RESOLVE as in the cap phase.
Three delays reach the window in the budget phase.

=====  ======  ======  =================  ======================  ========  =============
delay  bind    pick    new miss at E5     ``held_blocks`` at E4   RTL       specification
=====  ======  ======  =================  ======================  ========  =============
10     50617   50619   50620 (pick + 1)   96                      reason 6  reason 6
11     52766   52767   52769 (pick + 2)   80                      parks     reason 6
12     54927   54928   54930 (pick + 2)   80                      parks     reason 6
=====  ======  ======  =================  ======================  ========  =============

At delay 12 the bind holds the pick off by one cycle, because a new lookup enters the pipeline
ahead of a replay.
At delays 11 and 12 the RTL parks the new miss, which the specification drops with reason 6
(*virtio_rx interface*, *Drops at a miss*).
The replay then misses again and parks again, and ``held_blocks`` reaches 97, one block over the
budget.
Firmware later serves the new miss's request, so its buffer is written with 64 bytes where the
model expects a drop.
``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count`` on commit b421627 with the stimulus above
ends with 4 errors.

.. code-block:: text

   replay_count: budget delay 10: new miss decided 1 cycles after the replay's pick with 96 blocks held at its E4, RTL reason 6, specification reason 6, at most 96 blocks held
   replay_count: budget delay 11: new miss decided 2 cycles after the replay's pick with 80 blocks held at its E4, RTL parks, specification reason 6, at most 97 blocks held
   ERROR 33899000 cycle 52966: replay_count: budget delay 11: new miss of queue 2 parked 2 cycles after the replay's pick, the specification drops it with reason 6
   ERROR 34538000 cycle 53965: queue 2 used record 0x020008e100000040, model 0x026208e100000000
   ERROR 35282000 cycle 55127: replay_count: budget delay 12: new miss of queue 2 parked 2 cycles after the replay's pick, the specification drops it with reason 6
   ERROR 35920000 cycle 56125: queue 2 used record 0x0200091900000040, model 0x0262091900000000
   replay_count: budget: 3 of 41 delays reached the window, 2 of them decided other than the specification

The cap phase gives the same three delays as before (offsets 1, 2 and 2, reason 5 as specified).
The budget difference is now shown by a run and is not fixed, because the RTL is unchanged.
The run fails on it and stays a listed miss outside the 12 bench runs.
The window covers delays 10 to 12 only.
A change in the latency from the RESOLVE to the pick, or from the first beat to the bind, moves
it, and the window check fails the phase if no delay of the sweep reaches it.
The run reads registers inside the design, which the sign-off bench may not, so it stands in
``tests/inside`` and builds only with ``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count``.
With ``+count_first=41 +count_last=90`` both phases miss the window and fail with "no new miss of
queue 2 decided while its replay was in flight", which shows that the window check fails when the
window is not reached.
``BENCH_INSIDE=1 tb/run_bench.sh +test=park_wrap +test=replay`` with the same build passes both
runs.
The full set of 12 bench runs was not run again, because only ``tests/inside`` changed.

Release 1.0 keeps this difference.
The RTL of commit ``06b3872`` fixes it at its cause: a replay now leaves ``held_count`` and
``held_blocks`` at the end of its E3 cycle instead of at its pick, so the miss one stage ahead,
which reads ``held_blocks`` at E4 and decides first, still counts the replay's blocks.
Misses behind the replay already count it through the pair sum at E4 and the park at E6, and the
cap and a replay's own decision are unchanged.
The parked count in CTX_STATUS now falls one cycle later at a pick.
On that commit ``BENCH_INSIDE=1 tb/run_bench.sh +test=replay_count +test=park_cap_lower`` passes
both runs, the budget phase reading 96 blocks and dropping with reason 6 at delays 10, 11 and 12;
with ``+count_first=41 +count_last=90`` the run still fails both phases on the window check; and
``BENCH_INSIDE=1 tb/run_bench.sh`` passes the 12 bench runs with the inside checks.
Release 1.1 (the layout of r31, built from that RTL) carries the fix; its sign-off bench runs
pass in both revisions (*r31: clock balance and guides for detailed routing*).

Mutant survivors
----------------

The sign-off mutants check on r22 left two survivors.

The first holds the queue state's sweep write on in the sweep's last step (``~sweep_last``
stuck at 1).
The sequencer then writes row 0 of the queue-state macro a second time, with zero, in the cycle
after the sweep, and the macro's read word takes that row instead of keeping the last row swept.
The sign-off proof compares the macro's pins, so it cannot decide this mutant.
``scripts/sweep_mutant_proof.py`` builds the original and the mutated queue state side by side,
from a start of zeros with every input free in every cycle, and serves both macros from one
paired model.
It proves that both copies make the same macro accesses except that one write, which stores the
word that row 0 already holds, that every output but the device word is equal in every cycle,
and that the device word is equal two cycles after a first beat's read.
The block takes the device word only with ``bind_valid``, which follows a first beat's read by
two cycles, and the context fields load it only on a bind while ``scan_en`` is low.
``python3 scripts/sweep_mutant_proof.py`` at commit 08a85b6 ended with "Property proved" after
12 s of proof.
The same script with the sweep write held off, ``--mutated "seq_write = 1'b0;"``, found a
counterexample in the first frame.

The second reads every queue as full with three records held (``check_full_next`` stuck at 1),
so a record that follows one of its own queue waits a cycle longer.
*virtio_rx interface*, *Buffer records* now states that ``buf_ready`` is high again in the second
cycle after a take whose queue had a free slot, and every bench run checks this after each take.

The function checks of the sign-off command at commit 9acd168
(``signoff run signoff/virtio_rx.toml -j 4 --only lock,design,bench,coverage,mutants``) passed.
That run caught the second mutant in ``test=park_wrap`` through the new check, and caught 29
of 30 mutants drawn over all modules and 20 of 20 in control logic.
The sweep mutant stays a survivor there, because the sign-off proof still cannot decide it.
The 12 runs took 24.9 s of simulator time together, and coverage reached 99.3% of lines and
99.0% of branches.

=========================  ==============  ===============
sign-off figure            r22             commit 9acd168
=========================  ==============  ===============
mutants, all modules       29 of 30        29 of 30
mutants, control logic     19 of 20        20 of 20
bench runs                 12 (24.7 s)     12 (24.9 s)
=========================  ==============  ===============

Mutant survivors of release 1.2
-------------------------------

The function checks of the sign-off command on commit d3554e6
(``make function SIGNOFF_CORES=6``, that is ``signoff run signoff/virtio_rx.toml -j 6 --only
lock,design,bench,coverage,mutants``) passed, with 27 of 30 mutants caught over all modules and
20 of 20 in control logic, and left three survivors: ``~sweep_last`` (as above), and two draws
that are new with the clock gating.

- Survivor 28 inverts bit 4 of the constant in context 16's host gate enable, so that context
  16's host page loads on a host write to context 0 and never on its own. The sign-off bench
  sees a context's host page only in the DMA addresses of the packets that it binds there, and
  no run showed a wrong address.
- Survivor 29 inverts the queue compare of queue 158's completion (the mutated netlist compares
  ``done_queue`` with ``8'h9e``), so that a completion of any other queue of group 9 sets a done
  flag of queue 158. No run of the sign-off bench retires on queue 158 after such a completion.

The sign-off bench is locked, so the better tests stand in ``tests/inside`` and build with
``BENCH_INSIDE=1``: one check holds each context's host page to the host writes that name it
(changed only in the cycle after such a write, and then equal to the written page), and one
holds each queue's done flags to the completions and commits that name that queue (unchanged in
any other cycle out of reset).
``tests/inside/run_mutant.sh NAME DIR`` builds the bench with the inside checks on a copy of the
RTL that carries one of the two mutants and reports the failing runs.

Runs of ``tests/inside/run_mutant.sh`` on the working tree of commit 321463e with these checks:
the bench with the inside checks on the unchanged RTL passed its 12 runs (the workload run
checked 272 host page writes and 17,920 cycles of done flags); with ``ctx16_host`` all 12 runs
failed, each on the host page check alone (no port check fired); with ``done_q158`` one run
(``test=control``, the only one with completions in group 9) failed, on the done flag check
alone.
A mutant of the same compare on queue 14, which the bench uses, failed 8 of 12 runs on port
checks as well.
The sign-off mutants check still counts both as survivors, since it runs the locked bench
without the inside checks.

Mutant survivors of the write path
----------------------------------

The sign-off mutants checks of r40 (commit ``f0695e2``) and r42 (commit ``54862c7``) each caught
27 of 30 mutants over all modules and 19 of 20 in control logic, and left the same four survivors:
``~sweep_last`` and context 16's host gate compare (as above), and two draws that are new with the
write path's netlist.

- Survivor 7 inverts the reset of the host page write (``host_valid``), so that no context's host
  page is written out of reset. Only a write posted from the end queue reads the host page from
  the context, and the sign-off bench's runs hardly queue a write. ``tests/inside/run_mutant.sh
  host_valid_reset`` caught it: ``test=aw_queue`` and one more run failed, with used records naming
  bursts that were never written.
- Survivor 100 holds ``~end_write_soon`` at 1 in the next value of ``dma_awvalid``, so that a post
  due in a cycle with a flagged end that does not write shows an AW for a burst that does not
  exist. ``test=aw_queue`` now clears the regions of devices 4, 7, 10 and 13 after its warm-up,
  so that about a third of its stream hits the IOTLB and ends with no region while queued writes
  post, and it fails unless such an end meets a post due at AW at least once.
  On the RTL of commit ``54862c7`` with the draw applied, ``tests/inside/run_mutant.sh awvalid_end_soon``
  failed that run (16 of 17 passed): an AXI ID reused before its response and packets' data under
  other queues' records. On the RTL as it stands, the run passed with 432 packets ended with no
  region and one such meeting, so it reaches the case only barely.

Both stay survivors in the sign-off figure, which runs the locked bench without the inside checks.
