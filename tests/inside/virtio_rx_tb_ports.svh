// Host port runs

  // Watch the W channel
  bit w_watch = 1'b0;
  int w_watch_total = 0;
  int w_watch_beats = 0;
  int w_watch_idle = 0;
  longint w_watch_first = 0;
  longint w_watch_last = 0;
  string w_watch_trace = "";

  always @(posedge clk) begin
    if (rst_n && w_watch) begin
      if (dma_wvalid && dma_wready) begin
        if (w_watch_beats == 0) w_watch_first = cycle;
        w_watch_beats++;
        w_watch_last = cycle;
        if (w_watch_trace.len() < 48) w_watch_trace = {w_watch_trace, dma_wlast ? "L" : "W"};
      end
      else if (w_watch_beats > 0 && w_watch_beats < w_watch_total) begin
        w_watch_idle++;
        if (w_watch_trace.len() < 48) w_watch_trace = {w_watch_trace, "-"};
      end
    end
  end

  // Stage twelve packets behind a low dma_wready, then release W for good
  task automatic w_rate_phase(input int len);
    longint start;
    w_ready_percent = 0;
    wait_cycles(2);
    w_watch_total = 12 * beat_count(16'(len));
    w_watch_beats = 0;
    w_watch_idle = 0;
    w_watch_trace = "";
    w_watch = 1'b1;
    for (int i = 0; i < 12; i++) send_packet(8'(i % 8), 16'(len));
    wait_stream_idle();
    wait_cycles(100);
    $display("run w_rate: %0d-byte packets: 12 taken by cycle %0d, %0d bursts accepted on AW, %0d W beats before the release",
             len, cycle, aw_fifo.size(), w_watch_beats);

    // Release W and wait for every staged beat
    w_ready_percent = 100;
    start = cycle;
    while (w_watch_beats < w_watch_total && cycle - start < 2000) @(posedge clk);
    w_watch = 1'b0;
    if (w_watch_beats < w_watch_total)
      fail($sformatf("w_rate: %0d-byte packets: %0d of %0d W beats within 2000 cycles", len, w_watch_beats, w_watch_total));
    $display("run w_rate: %0d-byte packets: %0d W beats from cycle %0d to %0d, %0d idle W cycles, W from the release %s",
             len, w_watch_beats, w_watch_first, w_watch_last, w_watch_idle, w_watch_trace);
    if (w_watch_idle != 0)
      fail($sformatf("w_rate: %0d-byte packets: %0d idle W cycles between the first and last beat of staged bursts",
                     len, w_watch_idle));
    wait_drained(100);
  endtask

  // W rate of staged bursts
  task automatic run_w_rate();
    watchdog_cycles = 20000;
    setup_queues(8, 1'b1);
    record_auto = 1'b1;
    record_auto_queues = 8;
    wait_cycles(100);
    wait_records_posted();
    w_rate_phase(512);
    w_rate_phase(96);
    record_auto = 1'b0;
    wait_cycles(50);
    check_expected_empty();
    check_counters();
  endtask

  // Watch dma_bready and the write responses
  bit bready_watch = 1'b0;
  longint bready_cycles = 0;
  longint bready_low = 0;
  int bready_runs = 0;
  int bready_run = 0;
  int bready_run_max = 0;
  longint bready_first_low = -1;
  longint bready_used_low = 0;
  longint bready_responses = 0;
  longint bready_back_to_back = 0;
  longint bready_last_response = -2;

  always @(posedge clk) begin
    if (rst_n && bready_watch) begin
      bready_cycles++;
      if (!used_ready) bready_used_low++;
      if (!dma_bready) begin
        if (bready_run == 0) bready_runs++;
        if (bready_first_low < 0) bready_first_low = cycle;
        bready_low++;
        bready_run++;
        if (bready_run > bready_run_max) bready_run_max = bready_run;
      end
      else bready_run = 0;
      if (dma_bvalid && dma_bready) begin
        bready_responses++;
        if (cycle == bready_last_response + 1) bready_back_to_back++;
        bready_last_response = cycle;
      end
    end
  end

  // Keep the stream busy with mostly 64-byte packets
  bit mix_stream = 1'b0;

  always @(posedge clk) begin
    if (rst_n && mix_stream) begin
      while (stream_fifo.size() < 2)
        send_packet(8'(random_range(0, 15)), random_percent(70) ? 16'd64 : 16'(random_range(64, 256)));
    end
  end

  // dma_bready under out-of-order responses
  task automatic run_bready();
    logic [31:0] discards;
    watchdog_cycles = 20000;
    setup_queues(16, 1'b1);
    record_auto = 1'b1;
    record_auto_queues = 16;
    b_latency_min = 2;
    b_latency_max = 20;
    b_reorder = 1'b1;
    wait_cycles(200);
    wait_records_posted();

    // Run hits for 4,000 cycles
    bready_watch = 1'b1;
    mix_stream = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1000);
      $display("run bready: cycle %0d, %0d packets, %0d responses, dma_bready low in %0d cycles", cycle, first_beats,
               bready_responses, bready_low);
    end
    mix_stream = 1'b0;
    wait_drained(100);
    bready_watch = 1'b0;
    record_auto = 1'b0;
    wait_cycles(50);

    // Report and judge
    csr_read(ADDR_CNT_NO_BUFFER, discards);
    $display("run bready: %0d cycles watched, %0d responses (%0d right after another), %0d packets, %0d without a buffer, used_ready low in %0d cycles",
             bready_cycles, bready_responses, bready_back_to_back, first_beats, discards, bready_used_low);
    $display("run bready: dma_bready low in %0d cycles, %0d runs, longest %0d, first at cycle %0d",
             bready_low, bready_runs, bready_run_max, bready_first_low);
    if (bready_used_low != 0) fail($sformatf("bready: used_ready low in %0d cycles", bready_used_low));
    if (bready_back_to_back == 0) fail("bready: no two write responses came in consecutive cycles");
    if (bready_low != 0)
      fail($sformatf("bready: dma_bready low in %0d cycles after reset with used_ready high (%0d runs, longest %0d, first at cycle %0d)",
                     bready_low, bready_runs, bready_run_max, bready_first_low));
    check_expected_empty();
    check_counters();
  endtask

  // Watch AW for the replayed page
  bit replay_watch = 1'b0;
  logic [39:0] replay_host_page = '0;
  int replay_bursts = 0;
  longint replay_first_aw = 0;
  longint replay_last_aw = 0;

  always @(posedge clk) begin
    if (rst_n && replay_watch && dma_awvalid && dma_awready && dma_awaddr[51:12] == replay_host_page) begin
      if (replay_bursts == 0) replay_first_aw = cycle;
      replay_bursts++;
      replay_last_aw = cycle;
    end
  end

  // Sum up the phases
  longint hit_replay_worst = 0;
  longint hit_replay_hits = 0;
  int hit_replay_window_hits = 0;

  // Resolve twelve parked packets while new hits arrive
  // The new hits use queues 1, 5 and 9 of device 1 and the parked packets queues 0, 4 and 8 of
  // device 0. The stream starts lead cycles before the RESOLVE is written, or after it when lead is
  // negative. A gap of zero sends the packets back to back. At most 24 buffers are held, so no AW
  // waits for a retire entry.
  task automatic hit_replay_phase(input int index, input int gap, input int packets, input int lead);
    string phase;
    int parked_queue [3] = '{0, 4, 8};
    int hit_queue [3] = '{1, 5, 9};
    logic [63:0] key;
    logic [39:0] gpa;
    logic [31:0] discards_start;
    logic [31:0] discards_end;
    longint stream_start;
    longint resolve_start;
    longint resolve_end;
    logic [31:0] first_seed;
    int window_hits;
    longint window_worst;
    int serial;
    phase = $sformatf("%s, lead %0d", gap > 0 ? $sformatf("one hit every %0d cycles", gap) : "hits back to back", lead);
    key = miss_page(0, index);
    gpa = queue_gpa(0, 4 + index);
    map_page(6'd0, key, gpa, 1'b0, 1'b1);
    void'(shadow_region(6'd0, gpa, replay_host_page));

    // Park twelve packets of device 0 on one page
    for (int j = 0; j < 12; j++)
      post_record(key | 64'(128 * j), 128, 16'(100 * index + j), parked_queue[j / 4]);
    wait_records_posted();
    for (int j = 0; j < 12; j++) send_packet(8'(parked_queue[j / 4]), 16'd64);
    poll_until(ADDR_CTX_STATUS, 32'h0000_FF00, 32'h0000_0C00, 3000, "hit_replay: twelve contexts parked");
    csr_expect(ADDR_REQ_COUNT, 32'd1, 32'h7F, RESP_OKAY);
    pop_request(6'd0, key);
    fill_page(6'd0, key);
    $display("run hit_replay: %s: twelve packets parked on one page, request taken and entry written by cycle %0d",
             phase, cycle);

    // Post the records of the new hits
    for (int k = 0; k < packets; k++) begin
      serial = k / 3;
      post_record(queue_iova(hit_queue[k % 3], (serial % 8) / 2, serial % 2), 2048, 16'(100 * index + 20 + k),
                  hit_queue[k % 3]);
      if (k == 11) wait_records_posted();
    end
    if (packets <= 12) wait_records_posted();

    // Send the hits and resolve
    csr_read(ADDR_CNT_NO_BUFFER, discards_start);
    hit_latency_max = 0;
    hit_latency_count = 0;
    measure_latency = 1'b1;
    replay_bursts = 0;
    replay_watch = 1'b1;
    first_seed = next_seed;
    fork
      begin
        if (lead < 0) wait_cycles(-lead);
        stream_start = cycle;
        for (int k = 0; k < packets; k++) begin
          send_packet(8'(hit_queue[k % 3]), 16'd64);
          if (gap > 0) wait_cycles(gap);
        end
      end
      begin
        if (lead > 0) wait_cycles(lead);
        resolve_start = cycle;
        issue_command(OP_RESOLVE, 6'd0, 0, 1'b0);
        resolve_end = cycle;
      end
    join
    wait_drained(100);
    replay_watch = 1'b0;
    measure_latency = 1'b0;
    csr_read(ADDR_CNT_NO_BUFFER, discards_end);

    // Pick out the hits whose first beat came while the replays reached AW
    window_hits = 0;
    window_worst = 0;
    for (logic [31:0] seed = first_seed; seed < next_seed; seed++) begin
      if (seed_latency.exists(seed) && packet_first_cycle.exists(seed) && packet_first_cycle[seed] >= replay_first_aw - 8 &&
          packet_first_cycle[seed] <= replay_last_aw) begin
        window_hits++;
        if (seed_latency[seed] > window_worst) window_worst = seed_latency[seed];
      end
    end

    // Report and judge
    $display("run hit_replay: %s: stream from cycle %0d, RESOLVE written from cycle %0d to %0d, %0d replays at AW from cycle %0d to %0d",
             phase, stream_start, resolve_start, resolve_end, replay_bursts, replay_first_aw, replay_last_aw);
    $display("run hit_replay: %s: worst hit latency %0d edges over %0d new hits (limit 8), %0d packets without a buffer",
             phase, hit_latency_max, hit_latency_count, discards_end - discards_start);
    $display("run hit_replay: %s: %0d new hits with their first beat from cycle %0d to %0d, worst latency %0d edges among them",
             phase, window_hits, replay_first_aw - 8, replay_last_aw, window_worst);
    if (replay_bursts != 12) fail($sformatf("hit_replay: %s: %0d of 12 replays reached AW", phase, replay_bursts));
    if (hit_latency_count == 0) fail($sformatf("hit_replay: %s: no new hit was measured", phase));
    hit_replay_worst = (hit_latency_max > hit_replay_worst) ? hit_latency_max : hit_replay_worst;
    hit_replay_hits += hit_latency_count;
    hit_replay_window_hits += window_hits;
    if (window_hits == 0) fail($sformatf("hit_replay: %s: no new hit arrived while the replays reached AW", phase));
    if (hit_latency_max > 8)
      fail($sformatf("hit_replay: %s: hit_to_dma_cycles %0d above 8 with replays ending", phase, hit_latency_max));

    // Use up the records of the packets that found no buffer
    // Each round sends one packet per record held, and only once the record source has stopped and
    // every held record was stored at least 10 cycles earlier, so no packet of a round is discarded.
    forever begin
      longint used_start;
      int sent;
      wait_cycles(4);
      while (buf_valid) @(posedge clk);
      wait_cycles(10);
      used_start = used_total;
      sent = 0;
      foreach (hit_queue[i]) begin
        for (int k = 0; k < posted_count[hit_queue[i]] - retired_count[hit_queue[i]]; k++) begin
          send_packet(8'(hit_queue[i]), 16'd64);
          sent++;
        end
      end
      if (sent == 0) break;
      wait_used_total(used_start + sent);
    end
    if (record_fifo.size() != 0) fail($sformatf("hit_replay: %s: %0d records left unposted", phase, record_fifo.size()));
  endtask

  // Hit latency around a RESOLVE
  task automatic run_hit_replay();
    watchdog_cycles = 30000;
    b_latency_min = 2;
    b_latency_max = 2;
    setup_queues(2, 1'b1);

    // Move queues 4 and 8 to device 0 and queues 5 and 9 to device 1
    for (int q = 4; q <= 8; q += 4) csr_write(16'h1000 + 16'(16 * q), 32'h0000_0001);
    for (int q = 5; q <= 9; q += 4) begin
      csr_write(16'h1000 + 16'(16 * q), 32'h0000_0101);
      for (int page = 0; page < 4; page++) begin
        map_page(6'd1, queue_iova(q, page, 0), queue_gpa(q, page), 1'b0, 1'b0);
        fill_page(6'd1, queue_iova(q, page, 0));
      end
    end

    // Sweep the stream's start against the RESOLVE
    for (int step = 0; step < 4; step++) hit_replay_phase(step, 12, 36, 40 + 3 * step);
    for (int step = 0; step < 4; step++) hit_replay_phase(4 + step, 0, 60, 40 - 16 * step);
    $display("run hit_replay: worst hit latency %0d edges over %0d new hits in 8 phases, %0d of them while replays reached AW",
             hit_replay_worst, hit_replay_hits, hit_replay_window_hits);
    check_expected_empty();
    check_counters();
  endtask

  initial begin
    @(run_start);
    if (inside_run == "w_rate") begin
      wait_cycles(1);
      test_name = inside_run;
      run_w_rate();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (inside_run == "bready") begin
      wait_cycles(1);
      test_name = inside_run;
      run_bready();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (inside_run == "hit_replay") begin
      wait_cycles(1);
      test_name = inside_run;
      run_hit_replay();
      finish_run();
    end
  end
