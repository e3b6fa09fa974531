// IOTLB

module iotlb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        new_enable,
  input  logic [7:0]  new_set,
  input  logic        replay_valid,
  input  logic        replay_enable,
  input  logic [7:0]  replay_set,
  input  logic [5:0]  key_device,
  input  logic [43:0] key_tag,
  output logic        hit,
  output logic [39:0] gpa_page,

  input  logic [3:0]  load_mask,
  input  logic        load_valid,
  input  logic [5:0]  load_device,
  input  logic [43:0] load_tag,
  input  logic [39:0] load_gpa_page,
  input  logic        write_now,
  input  logic [3:0]  write_way_mask,
  input  logic [7:0]  write_set,
  output logic [3:0]  write_done
);

  // Entry: [0] valid, [6:1] device, [50:7] IOVA[63:20], [90:51] GPA page
  localparam int ENTRY_BITS = 91;

  logic [3:0]            way_hit;
  logic [ENTRY_BITS-1:0] entry [4];

  // Load every way's address for any access that may start
  // A waiting replay opens the gate whether or not it is taken, because the
  // take comes through the command sequencer too late for the enable. A way
  // not accessed takes some set, which is harmless as its macro stays idle.
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (new_enable || replay_valid || write_now),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic                  macro_enable;
    logic                  macro_write;
    logic [7:0]            macro_addr;
    logic                  macro_valid;
    logic [ENTRY_BITS-2:0] macro_wdata;
    logic [127:0]          macro_rdata;
    logic                  writes_here;
    logic                  read_late;
    logic                  data_clk;
    logic                  entry_clk;

    assign writes_here = write_now && write_way_mask[w];
    assign write_done[w] = macro_write;

    // Load the way's own address and control registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable <= 1'b0;
        macro_write  <= 1'b0;
      end else begin
        macro_enable <= writes_here || new_enable || replay_enable;
        macro_write  <= writes_here;
      end
    end

    // Keep a new lookup's set to a single mux in front of the register
    always_ff @(posedge address_clk) begin
      if (new_enable) begin
        macro_addr <= new_set;
      end else if (writes_here) begin
        macro_addr <= write_set;
      end else begin
        macro_addr <= replay_set;
      end
    end

    // Take the write data when the command is accepted
    // The valid bit is reset so that the sweep after reset writes invalid entries.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_valid <= 1'b0;
      end else if (load_mask[w]) begin
        macro_valid <= load_valid;
      end
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_mask[w]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      macro_wdata <= {load_gpa_page, load_tag, load_device};
    end

    sram_256x128 u_way (
      .clk    (clk),
      .enable (macro_enable),
      .write  (macro_write),
      .addr   (macro_addr),
      .wdata  ({{(128-ENTRY_BITS){1'b0}}, macro_wdata, macro_valid}),
      .rdata  (macro_rdata)
    );

    // Register the entry beside the macro
    // The macro output changes only after an enabled cycle, so the entry
    // loads one cycle after each access and holds the same word otherwise.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_late <= 1'b0;
      end else begin
        read_late <= macro_enable;
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_late),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Each way keeps its entry in registers of its own, which the entry array
    // then reads, so that no array is written under several gated clocks.
    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= macro_rdata[ENTRY_BITS-1:0];
    end

    assign entry[w] = stored;

    // Compare the tag
    assign way_hit[w] = entry[w][0] && (entry[w][6:1] == key_device) && (entry[w][50:7] == key_tag);
  end

  // Select the lowest hitting way
  assign hit = |way_hit;

  always_comb begin
    gpa_page = entry[3][90:51];
    for (int w = 2; w >= 0; w--) begin
      if (way_hit[w]) begin
        gpa_page = entry[w][90:51];
      end
    end
  end

endmodule
