// Region table

module region_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_enable,
  input  logic [5:0]   lookup_device,
  input  logic [39:0]  gpa_page [4],
  output logic         region_hit,
  output logic [39:0]  host_page,

  input  logic [3:0]   load_mask,
  input  logic [255:0] load_data,
  input  logic         write_now,
  input  logic [3:0]   write_pair_mask,
  input  logic [5:0]   write_device,
  output logic [3:0]   write_done
);

  // Region fields kept after the macro: [39:0] first, [79:40] last, [119:80] offset, [120] valid
  localparam int REGION_BITS = 121;

  // Delay the write by one cycle, as lookups address the table one stage after the IOTLB
  // A write comes in a cycle with no new lookup, so the delayed write never meets a lookup's address.
  logic       write_late;
  logic [3:0] write_late_mask;
  logic [5:0] write_late_device;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_late <= 1'b0;
    end else begin
      write_late <= write_now;
    end
  end

  // Keep the written pairs and device
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_late_mask   <= write_pair_mask;
    write_late_device <= write_device;
  end

  // Load every pair's address for a lookup or a write
  // A pair left out of a write takes the lookup device, which is harmless
  // because its macro is not enabled in that cycle.
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_late || lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  logic [REGION_BITS-1:0] row [8];

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic         macro_enable;
    logic         macro_write;
    logic [5:0]   macro_addr;
    logic [1:0]   macro_valid;
    logic [239:0] macro_wdata;
    logic [255:0] macro_rdata;
    logic         writes_here;
    logic         read_late;
    logic         data_clk;
    logic         row_clk;
    logic [REGION_BITS-1:0] row_low;
    logic [REGION_BITS-1:0] row_high;

    assign writes_here   = write_late && write_late_mask[p];
    assign write_done[p] = macro_write;

    // Load the macro's own address and control registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable <= 1'b0;
        macro_write  <= 1'b0;
      end else begin
        macro_enable <= writes_here || lookup_enable;
        macro_write  <= writes_here;
      end
    end

    always_ff @(posedge address_clk) begin
      macro_addr <= writes_here ? write_late_device : lookup_device;
    end

    // Take the write data when the command is accepted
    // The valid bits are reset so that the sweep after reset writes invalid regions.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_valid <= '0;
      end else if (load_mask[p]) begin
        macro_valid <= {load_data[255], load_data[127]};
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_mask[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      macro_wdata <= {load_data[247:128], load_data[119:0]};
    end

    sram_64x256 u_pair (
      .clk    (clk),
      .enable (macro_enable),
      .write  (macro_write),
      .addr   (macro_addr),
      .wdata  ({macro_valid[1], 7'd0, macro_wdata[239:120], macro_valid[0], 7'd0, macro_wdata[119:0]}),
      .rdata  (macro_rdata)
    );

    // Register both regions beside the macro
    // The macro output changes only after an enabled cycle, so the rows load
    // one cycle after each access and hold the same word otherwise.
    // Each pair keeps its rows in registers of its own, which the table's row
    // array then reads, so that no array is written under several gated clocks.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_late <= 1'b0;
      end else begin
        read_late <= macro_enable;
      end
    end

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (read_late),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_low  <= {macro_rdata[127], macro_rdata[119:0]};
      row_high <= {macro_rdata[255], macro_rdata[247:128]};
    end

    assign row[2*p]   = row_low;
    assign row[2*p+1] = row_high;
  end

  // Compare the ranges and form the host pages
  // Each pair of regions reads its own copy of the GPA page.
  logic [7:0]  in_range;
  logic [39:0] sum [8];
  logic [7:0]  match;
  logic [39:0] host_sum [8];

  // Each bound is compared in five 8-bit pieces side by side, and the pieces'
  // results are joined from the top piece down. The piece results are kept, so
  // that synthesis cannot fold the compare back into one ripple chain.
  for (genvar r = 0; r < 8; r++) begin : g_region
    (* keep *) logic [4:0] above_low;
    (* keep *) logic [4:0] at_low;
    (* keep *) logic [4:0] below_high;
    (* keep *) logic [4:0] at_high;
    logic                  low_ok;
    logic                  high_ok;

    for (genvar k = 0; k < 5; k++) begin : g_piece
      assign above_low[k]  = gpa_page[r/2][8*k +: 8] > row[r][8*k +: 8];
      assign at_low[k]     = gpa_page[r/2][8*k +: 8] == row[r][8*k +: 8];
      assign below_high[k] = gpa_page[r/2][8*k +: 8] < row[r][40 + 8*k +: 8];
      assign at_high[k]    = gpa_page[r/2][8*k +: 8] == row[r][40 + 8*k +: 8];
    end

    assign low_ok  = above_low[4] | (at_low[4] & (above_low[3] | (at_low[3] & (above_low[2] |
                     (at_low[2] & (above_low[1] | (at_low[1] & (above_low[0] | at_low[0]))))))));
    assign high_ok = below_high[4] | (at_high[4] & (below_high[3] | (at_high[3] & (below_high[2] |
                     (at_high[2] & (below_high[1] | (at_high[1] & (below_high[0] | at_high[0]))))))));

    assign in_range[r] = row[r][120] & low_ok & high_ok;
    assign sum[r]      = gpa_page[r/2] + row[r][119:80];
  end

  always_ff @(posedge clk) begin
    match    <= in_range;
    host_sum <= sum;
  end

  // Select the lowest matching region
  assign region_hit = |match;

  always_comb begin
    host_page = host_sum[7];
    for (int r = 6; r >= 0; r--) begin
      if (match[r]) begin
        host_page = host_sum[r];
      end
    end
  end

endmodule
