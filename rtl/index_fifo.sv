// Free index list

module index_fifo #(
  parameter int DEPTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [$clog2(DEPTH)-1:0]   push_index,
  input  logic                       pop,
  output logic [$clog2(DEPTH)-1:0]   head_index,
  output logic [$clog2(DEPTH)-1:0]   head_copy [4],
  output logic [$clog2(DEPTH)-1:0]   second_index,
  output logic                       empty,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int PTR = $clog2(DEPTH);

  // Register the returned index, one copy for each quarter of the entries
  // The list takes it a cycle later, which keeps the fanout of each copy low.
  logic           push_q;
  logic [PTR-1:0] push_copy [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_copy
    always_ff @(posedge copy_clk) begin
      push_copy[k] <= push_index;
    end
  end

  logic [PTR-1:0] entry [DEPTH];
  logic [PTR-1:0] rd_ptr;
  logic [PTR-1:0] wr_ptr;
  logic           first_pass;
  logic [PTR-1:0] rd_next;
  logic           first_pass_next;

  assign rd_next         = rd_ptr + PTR'(pop);
  assign first_pass_next = first_pass & ~(pop & (rd_ptr == PTR'(DEPTH - 1)));

  // Step the pointers
  // The list starts full. Until the read pointer first wraps, the entry at
  // position p is p itself, so the storage needs no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr     <= '0;
      wr_ptr     <= '0;
      first_pass <= 1'b1;
      count      <= (PTR+1)'(DEPTH);
    end else begin
      if (push_q) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      rd_ptr     <= rd_next;
      first_pass <= first_pass_next;
      count      <= count + (PTR+1)'(push_q) - (PTR+1)'(pop);
    end
  end

  // Store the returned index behind the entry's clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_q && wr_ptr == PTR'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [PTR-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_copy[i * 4 / DEPTH];
    end

    assign entry[i] = stored;
  end

  // Register the head and the entry behind it
  // An index returned into the position being registered is taken at once.
  logic [PTR-1:0] second_next;

  assign second_next = rd_next + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
    end else if (first_pass_next) begin
      head_index <= rd_next;
    end else if (push_q && wr_ptr == rd_next) begin
      head_index <= push_copy[0];
    end else begin
      head_index <= entry[rd_next];
    end
  end

  // Keep copies of the head for wide fanout
  for (genvar k = 0; k < 4; k++) begin : g_head_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_copy[k] <= '0;
      end else if (first_pass_next) begin
        head_copy[k] <= rd_next;
      end else if (push_q && wr_ptr == rd_next) begin
        head_copy[k] <= push_copy[k];
      end else begin
        head_copy[k] <= entry[rd_next];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_index <= PTR'(1);
    end else if (first_pass_next && rd_next != PTR'(DEPTH - 1)) begin
      second_index <= second_next;
    end else if (push_q && wr_ptr == second_next) begin
      second_index <= push_copy[0];
    end else begin
      second_index <= entry[second_next];
    end
  end

  assign empty = (count == '0);

endmodule
