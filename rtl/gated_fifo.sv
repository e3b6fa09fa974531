// Clock-gated register FIFO

module gated_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic                     empty,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   rd_ptr;
  logic [PTR-1:0]   wr_ptr;

  // Step the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == PTR'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == PTR'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count <= count + (PTR+1)'(push) - (PTR+1)'(pop);
    end
  end

  // Store the pushed entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && wr_ptr == PTR'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[rd_ptr];
  assign empty     = (count == '0);
  assign full      = (count == (PTR+1)'(DEPTH));

endmodule
