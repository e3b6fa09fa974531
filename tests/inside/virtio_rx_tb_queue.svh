// End queue under a hit stream

  // Feed 64-byte packets back to back to queues 2 to 15 in turn
  bit aw_queue_feed = 1'b0;
  int aw_queue_next = 2;

  always @(posedge clk) begin
    if (rst_n && aw_queue_feed) begin
      while (stream_fifo.size() < 2) begin
        send_packet(8'(aw_queue_next), 16'd64);
        aw_queue_next = (aw_queue_next == 15) ? 2 : aw_queue_next + 1;
      end
    end
  end

  // Watch the release of AW and the bursts of the held-back packets
  bit          aw_queue_watch = 1'b0;
  longint      aw_queue_release = -1;
  logic [63:0] aw_queue_addr [6];
  int          aw_queue_id [6];
  longint      aw_queue_aw [6];
  longint      aw_queue_b [6];

  always @(posedge clk) begin
    if (rst_n && aw_queue_watch) begin
      if (aw_queue_release < 0 && dma_awready) aw_queue_release = cycle;
      for (int i = 0; i < 6; i++) begin
        if (dma_bvalid && dma_bready && aw_queue_aw[i] >= 0 && aw_queue_b[i] < 0 && int'(dma_bid) == aw_queue_id[i])
          aw_queue_b[i] = cycle;
        if (dma_awvalid && dma_awready && aw_queue_aw[i] < 0 && dma_awaddr == aw_queue_addr[i]) begin
          aw_queue_aw[i] = cycle;
          aw_queue_id[i] = int'(dma_awid);
        end
      end
    end
  end

  // Count the IOTLB hits without a bypass that meet a post due at AW
  // Such an end loads its address into the output register, but dma_awvalid
  // must stay low for it while the post waits in the post skid.
  longint aw_queue_end_meets_post = 0;

  always @(posedge clk) begin
    if (rst_n && aw_queue_watch && dut.u_dma_engine.end_write_soon && !dut.u_dma_engine.bypass &&
        (dut.u_dma_engine.post_head || dut.u_dma_engine.post_skid_valid) && dut.u_dma_engine.aw_out_free &&
        !dut.u_dma_engine.end_skid_valid)
      aw_queue_end_meets_post++;
  end

  function automatic int aw_queue_at_aw();
    int count;
    count = 0;
    foreach (aw_queue_aw[i]) if (aw_queue_aw[i] >= 0) count++;
    return count;
  endfunction

  // Queued writes and a SYNC while 64-byte packets run back to back
  task automatic run_aw_queue();
    logic [127:0] record;
    logic [39:0] gpa;
    logic [39:0] host_page;
    logic [31:0] status;
    logic [31:0] discards_start;
    logic [31:0] discards_end;
    logic [31:0] stream_seed;
    int queued;
    int no_region_start;
    longint sync_written;
    longint sync_done;
    longint stop;
    longint next_report;
    string waits;
    watchdog_cycles = 20000;
    setup_queues(16, 1'b1);
    record_auto = 1'b1;
    record_auto_queues = 16;
    wait_cycles(200);
    wait_records_posted();

    // Warm up with hits on queues 2 to 15
    aw_queue_feed = 1'b1;
    wait_cycles(500);
    aw_queue_feed = 1'b0;
    wait_drained(50);
    $display("run aw_queue: warm-up done at cycle %0d, %0d packets", cycle, first_beats);

    // Clear the regions of devices 4, 7, 10 and 13
    // Their packets still hit the IOTLB but end with no region, so about every
    // third packet of the stream ends without a write while queued posts drain.
    for (int dev = 4; dev < 16; dev += 3) write_region_pair(6'(dev), 0, 128'd0, 128'd0);
    no_region_start = reason_count[4];

    // Look up the host address of each held-back packet
    // Packet i goes to queue i mod 2 and binds the (i / 2)-th record outstanding on that queue.
    for (int i = 0; i < 6; i++) begin
      aw_queue_addr[i] = '1;
      aw_queue_aw[i] = -1;
      aw_queue_b[i] = -1;
      if (posted_records[i % 2].size() <= i / 2) begin
        fail($sformatf("aw_queue: queue %0d holds %0d records, packet %0d finds none", i % 2,
                       posted_records[i % 2].size(), i));
        continue;
      end
      record = posted_records[i % 2][i / 2];
      if (shadow_tlb(queue_dev[i % 2], record[63:0], gpa) && shadow_region(queue_dev[i % 2], gpa, host_page))
        aw_queue_addr[i] = {12'd0, host_page, record[11:0]};
      else fail($sformatf("aw_queue: record of packet %0d does not translate", i));
    end

    // Keep the held-back packets out of the hit latency
    // Their AW waits on dma_awready, which the limit exempts, so their pages are marked as misses.
    for (int queue = 0; queue < 2; queue++)
      for (int page = 0; page < 4; page++) page_map[map_key(6'(queue), queue_iova(queue, page, 0))].first_miss = 1'b1;

    // Hold AW and send six packets to queues 0 and 1
    aw_ready_percent = 0;
    wait_cycles(2);
    aw_queue_watch = 1'b1;
    for (int i = 0; i < 6; i++) send_packet(8'(i % 2), 16'd64);
    wait_stream_idle();
    wait_cycles(20);

    // Check that writes wait in the end queue behind the held AW
    // The ports cannot show the queue, so its count is read inside.
    queued = int'(dut.u_dma_engine.u_write_end_fifo.count);
    $display("run aw_queue: cycle %0d, AW held with dma_awvalid %b, %0d writes in the end queue", cycle, dma_awvalid,
             queued);
    if (!dma_awvalid || queued == 0)
      fail($sformatf("aw_queue: dma_awvalid %b and %0d writes queued behind the held AW", dma_awvalid, queued));
    csr_expect(ADDR_IRQ_STATUS, 32'd0, 32'd2, RESP_OKAY);
    write_arg(0, 32'd0);
    write_arg(1, 32'd0);
    csr_read(ADDR_CNT_NO_BUFFER, discards_start);

    // Restart the stream and release AW four cycles later
    hit_latency_max = 0;
    hit_latency_count = 0;
    measure_latency = 1'b1;
    stream_seed = next_seed;
    aw_queue_feed = 1'b1;
    wait_cycles(4);
    aw_ready_percent = 100;
    while (aw_queue_release < 0) @(posedge clk);
    $display("run aw_queue: stream restarted, dma_awready high from cycle %0d", aw_queue_release);

    // Issue a SYNC 60 cycles after the release
    while (cycle < aw_queue_release + 60) @(posedge clk);
    key_command(OP_SYNC, 6'd0, 64'd0);
    sync_written = cycle;
    $display("run aw_queue: SYNC written by cycle %0d, %0d of 6 held-back bursts at AW", sync_written, aw_queue_at_aw());

    // Run the stream for 3,000 cycles from the release and poll for SYNC_DONE
    stop = aw_queue_release + 3000;
    next_report = aw_queue_release + 1000;
    sync_done = -1;
    while (cycle < stop) begin
      if (sync_done < 0) begin
        csr_read(ADDR_IRQ_STATUS, status);
        if (status[1]) sync_done = cycle;
      end
      else @(posedge clk);
      if (cycle >= next_report) begin
        $display("run aw_queue: cycle %0d, %0d packets, %0d of 6 held-back bursts at AW, SYNC_DONE %s", cycle,
                 first_beats, aw_queue_at_aw(), (sync_done < 0) ? "not seen" : $sformatf("seen at cycle %0d", sync_done));
        next_report += 1000;
      end
    end

    // Stop the stream, then wait for SYNC_DONE and the drain
    csr_read(ADDR_CNT_NO_BUFFER, discards_end);
    aw_queue_feed = 1'b0;
    stop = cycle;
    wait_stream_idle();
    while (sync_done < 0 && cycle - stop < 2000) begin
      csr_read(ADDR_IRQ_STATUS, status);
      if (status[1]) sync_done = cycle;
    end
    wait_drained(100);
    measure_latency = 1'b0;
    aw_queue_watch = 1'b0;

    // Report
    waits = "";
    for (int i = 0; i < 6; i++)
      waits = {waits, (i > 0) ? ", " : "", (aw_queue_aw[i] < 0) ? "none" : $sformatf("%0d", aw_queue_aw[i] - aw_queue_release)};
    $display("run aw_queue: held-back bursts reached AW %s cycles after the release at cycle %0d", waits, aw_queue_release);
    $display("run aw_queue: SYNC written by cycle %0d, SYNC_DONE seen at cycle %0d, stream stopped at cycle %0d",
             sync_written, sync_done, stop);
    $display("run aw_queue: hit_to_dma_cycles at most %0d over %0d stream hits, %0d packets without a buffer in the stream",
             hit_latency_max, hit_latency_count, discards_end - discards_start);
    $display("run aw_queue: %0d packets ended with no region, %0d IOTLB hits without a bypass met a post due at AW",
             reason_count[4] - no_region_start, aw_queue_end_meets_post);

    // Judge the held-back bursts
    // The specification sets no bound on a queued write. 200 cycles is the run's own bound, far above
    // what a queue that moves under the stream needs and far below the stream's length.
    for (int i = 0; i < 6; i++) begin
      if (aw_queue_aw[i] < 0)
        fail($sformatf("aw_queue: held-back packet %0d of queue %0d never reached AW", i, i % 2));
      else if (aw_queue_aw[i] - aw_queue_release > 200)
        fail($sformatf("aw_queue: held-back packet %0d of queue %0d reached AW %0d cycles after the release, above 200",
                       i, i % 2, aw_queue_aw[i] - aw_queue_release));
      if (sync_done >= 0 && (aw_queue_b[i] < 0 || aw_queue_b[i] > sync_done))
        fail($sformatf("aw_queue: SYNC_DONE seen at cycle %0d before the write response of held-back packet %0d",
                       sync_done, i));
    end

    // Judge the SYNC and the stream's hits
    if (sync_done < 0 || sync_done > stop)
      fail($sformatf("aw_queue: SYNC written by cycle %0d, SYNC_DONE seen at cycle %0d, after the stream stopped at cycle %0d",
                     sync_written, sync_done, stop));
    if (!packet_first_cycle.exists(stream_seed) || packet_first_cycle[stream_seed] + 5 < aw_queue_release)
      fail("aw_queue: the stream's first hit came while dma_awready was low in the cycles before its AW was due");
    if (hit_latency_count == 0) fail("aw_queue: no stream hit was measured");
    if (reason_count[4] == no_region_start) fail("aw_queue: no packet of the stream ended with no region");
    if (aw_queue_end_meets_post == 0) fail("aw_queue: no IOTLB hit without a bypass met a post due at AW");
    if (hit_latency_max > 8)
      fail($sformatf("aw_queue: hit_to_dma_cycles %0d above 8 for the stream's hits", hit_latency_max));
    record_auto = 1'b0;
    wait_cycles(50);
    check_expected_empty();
    check_counters();
  endtask

  // Start under replay_count to keep the case runner idle
  initial begin
    @(posedge clk);
    if (inside_run == "aw_queue") test_name = "replay_count";
  end

  initial begin
    @(run_start);
    if (inside_run == "aw_queue") begin
      wait_cycles(1);
      test_name = inside_run;
      run_aw_queue();
      finish_run();
    end
  end
