// Staging buffer

module staging_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         write_half,
  input  logic         wr_valid,
  input  logic [8:0]   wr_line,
  input  logic [511:0] wr_data,
  input  logic         wr_single,
  input  logic         rd_valid,
  input  logic [8:0]   rd_line,
  output logic         rd_data_valid,
  output logic [511:0] rd_data
);

  // Cycles from rd_valid to rd_data_valid
  // Address register, macro, channel register and two mux stages.
  localparam int STAGING_READ_LATENCY = 5;

  logic [1:0][3:0][127:0] channel_data;
  logic [3:0]             half_one_read;
  logic [STAGING_READ_LATENCY-1:0] read_pipe;

  // Alternate the write half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else begin
      write_half <= !write_half;
    end
  end

  // Macro banks, four slices of 128 bits per half
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic         write_hit;
      logic         read_hit;
      logic         write_phase;
      logic         wdata_clk;
      logic         channel_clk;
      logic         enable_q;
      logic         write_q;
      logic         read_q;
      logic [7:0]   addr_q;
      logic [127:0] wdata_q;
      logic [127:0] macro_rdata;
      logic [127:0] channel_q;

      // Select this macro
      // A single-beat line leaves slices 2 and 3 untouched.
      assign write_hit = wr_valid && wr_line[0] == 1'(half) && !(wr_single && slice >= 2);
      assign read_hit = rd_valid && rd_line[0] == 1'(half);

      // Register the request at the macro
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
          read_q <= 1'b0;
        end else begin
          enable_q <= write_hit || read_hit;
          write_q <= write_hit;
          read_q <= enable_q && !write_q;
        end
      end

      always_ff @(posedge clk) begin
        if (write_hit || read_hit) begin
          addr_q <= write_hit ? wr_line[8:1] : rd_line[8:1];
        end
      end

      // Load write data in the half's write cycles
      // write_hit comes too late for a gate enable, so the gate opens on every
      // cycle that write_half gives this half. A write only lands in those
      // cycles, and the macro takes wdata_q only with write_q.
      assign write_phase = write_half == 1'(half);

      clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (write_phase),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
      );

      always_ff @(posedge wdata_clk) begin
        wdata_q <= wr_data[128*slice +: 128];
      end

      sram_256x128 u_sram (
        .clk    (clk),
        .enable (enable_q),
        .write  (write_q),
        .addr   (addr_q),
        .wdata  (wdata_q),
        .rdata  (macro_rdata)
      );

      // Capture read data in the channel
      clock_gate u_channel_gate (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
      );

      always_ff @(posedge channel_clk) begin
        channel_q <= macro_rdata;
      end

      assign channel_data[half][slice] = channel_q;

      if (half == 1) begin : g_read_flag
        assign half_one_read[slice] = read_q;
      end
    end
  end

  // Select the half in each pair
  // The mux and output stages load only for a line in flight, because the
  // DMA engine takes rd_data only with rd_data_valid.
  for (genvar slice = 0; slice < 4; slice++) begin : g_select
    logic         select_q;
    logic         mux_clk;
    logic         out_clk;
    logic [127:0] mux_data;
    logic [127:0] out_data;

    always_ff @(posedge clk) begin
      select_q <= half_one_read[slice];
    end

    clock_gate u_mux_gate (
      .clk         (clk),
      .enable      (read_pipe[STAGING_READ_LATENCY-3]),
      .test_enable (scan_en),
      .gated_clk   (mux_clk)
    );

    always_ff @(posedge mux_clk) begin
      mux_data <= select_q ? channel_data[1][slice] : channel_data[0][slice];
    end

    // Carry the line out of the staging row
    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (read_pipe[STAGING_READ_LATENCY-2]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= mux_data;
    end

    assign rd_data[128*slice +: 128] = out_data;
  end

  // Track read data validity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[STAGING_READ_LATENCY-2:0], rd_valid};
    end
  end

  assign rd_data_valid = read_pipe[STAGING_READ_LATENCY-1];

endmodule
