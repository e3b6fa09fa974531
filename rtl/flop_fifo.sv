// Register FIFO

module flop_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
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

  // Store the pushed entry
  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr] <= push_data;
    end
  end

  assign head_data = entry[rd_ptr];
  assign empty     = (count == '0);
  assign full      = (count == (PTR+1)'(DEPTH));

endmodule
