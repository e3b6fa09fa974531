// DMA engine register checks

  // Check that no burst meets a full skid register
  // A post follows a dispatch made while the post skid was empty and no post
  // was due, so the post skid is empty whenever a post comes. A bypass needs
  // an empty end skid by its own condition.
  int inside_aw_loads = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_dma_engine.rst_n) begin
      if (dut.u_dma_engine.post_head) begin
        inside_aw_loads++;
        if (dut.u_dma_engine.post_skid_valid) fail("a post met a full post skid");
      end
      if (dut.u_dma_engine.bypass) begin
        inside_aw_loads++;
        if (dut.u_dma_engine.end_skid_valid) fail("a bypass met a full end skid");
      end
    end
  end

  // Check each copy of the beat pick against the line read pointer and beat select
  always @(posedge clk) begin
    if (rst_n && dut.u_dma_engine.rst_n) begin
      for (int g = 0; g < 16; g++) begin
        logic [15:0] expected;
        logic [15:0] copy;
        for (int i = 0; i < 8; i++) begin
          expected[2*i]     = dut.u_dma_engine.line_rd_sel[i] & ~dut.u_dma_engine.beat_sel;
          expected[2*i + 1] = dut.u_dma_engine.line_rd_sel[i] & dut.u_dma_engine.beat_sel;
        end
        case (g)
          0: copy = dut.u_dma_engine.g_pick[0].pick;
          1: copy = dut.u_dma_engine.g_pick[1].pick;
          2: copy = dut.u_dma_engine.g_pick[2].pick;
          3: copy = dut.u_dma_engine.g_pick[3].pick;
          4: copy = dut.u_dma_engine.g_pick[4].pick;
          5: copy = dut.u_dma_engine.g_pick[5].pick;
          6: copy = dut.u_dma_engine.g_pick[6].pick;
          7: copy = dut.u_dma_engine.g_pick[7].pick;
          8: copy = dut.u_dma_engine.g_pick[8].pick;
          9: copy = dut.u_dma_engine.g_pick[9].pick;
          10: copy = dut.u_dma_engine.g_pick[10].pick;
          11: copy = dut.u_dma_engine.g_pick[11].pick;
          12: copy = dut.u_dma_engine.g_pick[12].pick;
          13: copy = dut.u_dma_engine.g_pick[13].pick;
          14: copy = dut.u_dma_engine.g_pick[14].pick;
          default: copy = dut.u_dma_engine.g_pick[15].pick;
        endcase
        if (copy !== expected) fail($sformatf("beat pick copy %0d is %b, read pointer and beat select give %b", g, copy, expected));
      end
    end
  end

  // Check that a write response never meets a full spill queue
  int inside_spill_peak = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_dma_engine.rst_n) begin
      if (int'(dut.u_dma_engine.u_response_spill.count) > inside_spill_peak)
        inside_spill_peak = int'(dut.u_dma_engine.u_response_spill.count);
      if (dut.u_dma_engine.spill_push && dut.u_dma_engine.u_response_spill.full)
        fail("a write response met a full spill queue");
    end
  end

  // Count the bypasses that overtake queued writes, and those that post while a SYNC waits
  int inside_overtakes = 0;
  int inside_overtakes_in_sync = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_dma_engine.rst_n && dut.u_dma_engine.post_valid && dut.u_dma_engine.post_overtook) begin
      inside_overtakes++;
      if (dut.u_dma_engine.sync_active) inside_overtakes_in_sync++;
    end
  end

  final begin
    $display("- inside: %0d AW loads checked, spill queue peak %0d, %0d overtaking bypasses, %0d of them during a SYNC",
             inside_aw_loads, inside_spill_peak, inside_overtakes, inside_overtakes_in_sync);
  end
