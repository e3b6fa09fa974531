// Bench runs and checks that read the design's registers

  // Check the line ring's registered select against the ready and the ring slot
  always @(posedge clk) begin
    if (dut.u_rx_ingress.rst_n && dut.u_rx_ingress.ring_select !==
        (dut.u_rx_ingress.rx_axis_tready ? 4'(4'b1 << dut.u_rx_ingress.ring_slot) : 4'd0)) begin
      fail($sformatf("ring select %b with ready %b and ring slot %0d", dut.u_rx_ingress.ring_select,
                     dut.u_rx_ingress.rx_axis_tready, dut.u_rx_ingress.ring_slot));
    end
  end

  // Watch the replays and new misses of one queue at E5
  // A replay is in flight from its pick (cand_take) to its decision at E5. A new miss of the same
  // queue that decides in that span has reached the window in which the specification still counts
  // the replaying context as parked and its blocks against the budget. The budget sum reads
  // held_blocks at E4, so the window keeps the count of the cycle before E5.
  int count_queue = -1;
  bit count_in_flight = 1'b0;
  longint count_pick_cycle = 0;
  int count_window_hits = 0;
  bit count_window_now = 1'b0;
  int count_window_offset = 0;
  int count_window_reason = 0;
  bit count_window_park = 1'b0;
  int count_window_blocks = 0;
  int count_held_before = 0;
  int count_held_peak = 0;

  always @(negedge clk) begin
    if (rst_n && count_queue >= 0) begin
      if (dut.u_translation_unit.s5_valid && dut.u_translation_unit.s5_queue == 8'(count_queue)) begin
        if (dut.u_translation_unit.s5_replay) count_in_flight = 1'b0;
        else if (count_in_flight) begin
          count_window_hits++;
          count_window_now = 1'b1;
          count_window_offset = int'(cycle - count_pick_cycle);
          count_window_reason = int'(dut.u_translation_unit.decide_reason);
          count_window_park = dut.u_translation_unit.decide_park;
          count_window_blocks = count_held_before;
        end
      end
      if (dut.u_translation_unit.cand_take && dut.u_translation_unit.cand_queue == 8'(count_queue)) begin
        count_in_flight = 1'b1;
        count_pick_cycle = cycle;
      end
      count_held_before = int'(dut.u_translation_unit.u_miss_handler.held_blocks);
      if (count_held_before > count_held_peak) count_held_peak = count_held_before;
    end
  end

  // Trace the pick, the bind and the decisions around each RESOLVE
  // Enabled by +count_trace, from the RESOLVE's write until count_trace_cycles later.
  bit count_trace = 1'b0;
  longint count_trace_until = -1;
  int count_trace_cycles = 160;

  always @(negedge clk) begin
    if (rst_n && count_trace && cycle <= count_trace_until) begin
      $display("- trace %0d: tvalid %b tready %b tdest %0d avail %0d ctx_spare %b bind %b q%0d cand %b take %b q%0d blocks %0d slot %b load %b resolve %b held %0d/%0d e3 %b%s q%0d e5 %b%s q%0d park %b reason %0d",
               cycle, rx_axis_tvalid, rx_axis_tready, rx_axis_tdest, dut.u_rx_ingress.avail,
               dut.u_rx_ingress.held_valid,
               dut.u_translation_unit.bind_valid, dut.u_translation_unit.bind_queue,
               dut.u_translation_unit.cand_valid, dut.u_translation_unit.cand_take,
               dut.u_translation_unit.cand_queue, dut.u_translation_unit.cand_blocks,
               dut.u_translation_unit.write_slot, dut.u_translation_unit.cmd_load,
               dut.u_translation_unit.resolve_now,
               dut.u_translation_unit.u_miss_handler.held_count, dut.u_translation_unit.u_miss_handler.held_blocks,
               dut.u_translation_unit.s3_valid, dut.u_translation_unit.s3_new ? "n" : "r", dut.u_translation_unit.s3_queue,
               dut.u_translation_unit.s5_valid, dut.u_translation_unit.s5_replay ? "r" : "n", dut.u_translation_unit.s5_queue,
               dut.u_translation_unit.decide_park, dut.u_translation_unit.decide_reason);
    end
  end

  // Give each key of the run its own page and an IOTLB set of its own index
  // The set is the index modulo 256, from 32 up, so no set takes more than three keys with
  // those of setup_queues, and each key has a host page of its own.
  function automatic logic [63:0] count_page(input int queue, input int index);
    return 64'hB000_0000_0000_0000 | (64'(queue) << 32) | (64'(index) << 20) |
           (64'((index ^ (queue % 16)) & 255) << 12);
  endfunction

  task automatic count_key(input int queue, inout int index, output logic [63:0] key);
    key = count_page(queue, index);
    map_page(6'(queue % 16), key, 40'h20200 + 40'(index - 32), 1'b0, 1'b1);
    index++;
  endtask

  // Send a new miss of a queue while a replay of that queue is in flight
  // The replay's key is resolved with no fill, so the replay misses again and parks again, and its
  // context counts as parked at every offset. The specification then drops the new miss with the
  // phase's reason at every offset. Firmware serves every request at the end of each step.
  task automatic replay_count_phase(input string phase, input int reason, input int cap, input int fillers,
                                    input int first_delay, input int last_delay, inout int key_index);
    int queue;
    int hits_before;
    int window_steps;
    int window_faults;
    int lengths;
    logic [63:0] key;
    logic [63:0] new_key;
    logic [63:0] filler_key;
    logic [15:0] id;
    longint used_start;
    queue = 2;
    lengths = (fillers > 0) ? 4096 : 2048;
    hits_before = count_window_hits;
    window_steps = 0;
    window_faults = 0;
    csr_write(ADDR_PARK_CAP, 32'(cap));
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      id = 16'(1000 + 8 * (key_index - 32));
      count_key(queue, key_index, key);
      count_key(queue, key_index, new_key);
      post_record(key, lengths, id, queue);
      post_record(new_key, 2048, id + 16'd1, queue);
      expected_used[queue].push_back({8'(queue), 8'h00, id, 32'(lengths)});
      expected_used[queue].push_back({8'(queue), reason_flags(reason), id + 16'd1, 32'd0});
      for (int f = 0; f < fillers; f++) begin
        count_key(3 + f, key_index, filler_key);
        post_record(filler_key, 4096, id + 16'(2 + f), 3 + f);
        expected_used[3 + f].push_back({8'(3 + f), 8'h00, id + 16'(2 + f), 32'd4096});
      end
      wait_records_posted();

      // Park the replay's context first, then the fillers
      used_start = used_total;
      send_packet(8'(queue), 16'(lengths));
      poll_until(ADDR_CTX_STATUS, 32'h0000_FF00, 32'h0000_0100, 3000, "replay_count: context parked");
      for (int f = 0; f < fillers; f++) send_packet(8'(3 + f), 16'd4096);
      poll_until(ADDR_CTX_STATUS, 32'h0000_FF00, {16'd0, 8'(1 + fillers), 8'd0}, 5000, "replay_count: fillers parked");

      // Let the last filler's beats end before the RESOLVE
      // A context parks on its first beat, while a 4 KB packet streams for 128 cycles more. The
      // new miss would wait behind those beats and bind 44 cycles after the pick at every delay.
      wait_stream_idle();
      pop_request(6'(queue), key);

      // Resolve with no fill and send the new miss behind the command
      count_window_now = 1'b0;
      count_held_peak = 0;
      write_arg(0, {key[31:12], 12'h000});
      write_arg(1, key[63:32]);
      @(posedge ctrl_clk);
      count_trace_until = cycle + count_trace_cycles;
      if (count_trace) $display("- trace %s delay %0d: RESOLVE written from cycle %0d", phase, delay, cycle);
      fork
        issue_command(OP_RESOLVE, 6'(queue), 0, 1'b0);
        begin
          wait_cycles(delay);
          send_packet(8'(queue), 16'd64);
        end
      join
      wait_stream_idle();
      wait_cycles(200);
      if (count_window_now) begin
        window_steps++;
        $display("replay_count: %s delay %0d: new miss decided %0d cycles after the replay's pick with %0d blocks held at its E4, RTL %s, specification reason %0d, at most %0d blocks held",
                 phase, delay, count_window_offset, count_window_blocks,
                 count_window_park ? "parks" : $sformatf("reason %0d", count_window_reason), reason, count_held_peak);
        if (count_window_park || count_window_reason != reason) begin
          window_faults++;
          fail($sformatf("replay_count: %s delay %0d: new miss of queue %0d %s %0d cycles after the replay's pick, the specification drops it with reason %0d",
                         phase, delay, queue, count_window_park ? "parked" : $sformatf("ended with reason %0d", count_window_reason),
                         count_window_offset, reason));
        end
      end

      // Serve every request and see each packet end
      fw_enable = 1'b1;
      wait_used_total(used_start + 2 + fillers);
      wait_cycles(50);
      fw_enable = 1'b0;
      csr_expect(ADDR_CTX_STATUS, 32'd0, 32'h0000_FF00, RESP_OKAY);
      csr_expect(ADDR_REQ_COUNT, 32'd0, 32'h7F, RESP_OKAY);
    end
    $display("replay_count: %s: %0d of %0d delays reached the window, %0d of them decided other than the specification",
             phase, window_steps, last_delay - first_delay + 1, window_faults);
    if (count_window_hits == hits_before)
      fail($sformatf("replay_count: %s: no new miss of queue %0d decided while its replay was in flight", phase, queue));
  endtask

  // New misses that decide while a replay of their queue is in flight
  task automatic run_replay_count();
    int first_delay;
    int last_delay;
    int key_index;
    first_delay = 0;
    last_delay = 40;
    void'($value$plusargs("count_first=%d", first_delay));
    void'($value$plusargs("count_last=%d", last_delay));
    count_trace = $test$plusargs("count_trace");
    watchdog_cycles = 400000;
    setup_queues(8, 1'b0);
    count_queue = 2;
    key_index = 32;

    // Cap phase: one context parked, PARK_CAP of one
    replay_count_phase("cap", 5, 1, 0, first_delay, last_delay, key_index);

    // Budget phase: 96 blocks parked on six contexts, PARK_CAP of eight
    replay_count_phase("budget", 6, 8, 5, first_delay, last_delay, key_index);
    csr_write(ADDR_PARK_CAP, 32'd8);
    check_expected_empty();
    check_counters();
  endtask

  // Start the runs of this folder under a name the bench knows
  // The bench hands every run name outside its own list to the case runner, which fails at once when
  // no case file has that name. Each run here is therefore started under replay_count, a name on
  // that list, and its own name is restored one cycle after the start, once that check has passed.
  string inside_run = "";

  initial begin
    void'($value$plusargs("test=%s", inside_run));
    @(posedge clk);
    if (inside_run inside {"w_rate", "bready", "hit_replay"}) test_name = "replay_count";
  end

  initial begin
    @(run_start);
    if (inside_run == "replay_count") begin
      run_replay_count();
      finish_run();
    end
  end

  // Check each context's host page against the translation's host writes
  // Both checks sample at the falling edge, where the registers hold what the rising edge loaded
  // from the inputs sampled at the falling edge before.
  // A context's host page changes only in the cycle after a host write that names it, and then
  // holds the written page. The sign-off bench reads a context's host page only through the DMA
  // addresses of the contexts that it uses, so a write enable that names the wrong context can
  // stay unseen there.
  logic [39:0] inside_host_before [64];
  bit          inside_host_write = 1'b0;
  int          inside_host_ctx = 0;
  logic [39:0] inside_host_page = '0;
  int          inside_host_checks = 0;

  always @(negedge clk) begin
    if (rst_n && dut.u_translation_unit.u_context_array.rst_n) begin
      for (int i = 0; i < $size(dut.u_translation_unit.u_context_array.host); i++) begin
        if (inside_host_write && i == inside_host_ctx) begin
          if (dut.u_translation_unit.u_context_array.host[i] !== inside_host_page) begin
            fail($sformatf("context %0d host page %h after a write of %h", i,
                           dut.u_translation_unit.u_context_array.host[i], inside_host_page));
          end
          inside_host_checks++;
        end else if (dut.u_translation_unit.u_context_array.host[i] !== inside_host_before[i]) begin
          fail($sformatf("context %0d host page %h changed from %h without a write naming it", i,
                         dut.u_translation_unit.u_context_array.host[i], inside_host_before[i]));
        end
      end
    end
    for (int i = 0; i < $size(dut.u_translation_unit.u_context_array.host); i++) begin
      inside_host_before[i] = dut.u_translation_unit.u_context_array.host[i];
    end
    inside_host_write = dut.u_translation_unit.u_context_array.host_valid;
    inside_host_ctx = int'(dut.u_translation_unit.u_context_array.host_ctx);
    inside_host_page = dut.u_translation_unit.u_context_array.host_page;
  end

  // Check each queue's done flags against the completions and commits that name it
  // A queue's flags change only in a cycle with a completion or a commit of that queue, or in
  // reset. A completion enable that names the wrong queue sets flags of a queue that the sign-off
  // bench may not read again before the sweep.
  logic [3:0] inside_done_before [256];
  bit         inside_done_event [256];
  int         inside_done_checks = 0;

  always @(negedge clk) begin
    if (rst_n && dut.u_queue_state.rst_n) begin
      for (int q = 0; q < 256; q++) begin
        if (!inside_done_event[q] && dut.u_queue_state.done_by_age[q] !== inside_done_before[q]) begin
          fail($sformatf("queue %0d done flags %b changed from %b without a completion or commit naming it", q,
                         dut.u_queue_state.done_by_age[q], inside_done_before[q]));
        end
      end
      inside_done_checks++;
    end
    for (int q = 0; q < 256; q++) begin
      inside_done_before[q] = dut.u_queue_state.done_by_age[q];
      inside_done_event[q] = !dut.u_queue_state.rst_n
                             || (dut.u_queue_state.done_valid && dut.u_queue_state.done_queue == 8'(q))
                             || (dut.u_queue_state.commit_valid && dut.u_queue_state.commit_queue == 8'(q));
    end
  end

  final begin
    $display("- inside: %0d host page writes checked, %0d cycles of done flags checked", inside_host_checks, inside_done_checks);
  end

  `include "virtio_rx_tb_ports.svh"

  `include "virtio_rx_tb_dma_checks.svh"

  `include "virtio_rx_tb_queue.svh"
