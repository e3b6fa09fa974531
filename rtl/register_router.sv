// Datapath register decode

module register_router (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Requests from the control slave
  input  logic           reg_req_valid,
  input  logic           reg_req_write,
  input  logic [15:0]    reg_req_addr,
  input  logic [31:0]    reg_req_wdata,
  output logic           reg_resp_valid,
  output logic [31:0]    reg_resp_rdata,
  output logic           reg_resp_error,

  // Translation registers
  output logic           treg_req_valid,
  output logic           treg_req_write,
  output logic [15:0]    treg_req_addr,
  output logic [31:0]    treg_req_wdata,
  input  logic           treg_resp_valid,
  input  logic [31:0]    treg_resp_rdata,

  // Queue registers
  output logic           qreg_req_valid,
  output logic           qreg_req_write,
  output logic [11:2]    qreg_req_addr,
  output logic [31:0]    qreg_req_wdata,
  input  logic           qreg_resp_valid,
  input  logic [31:0]    qreg_resp_rdata,

  // Counted events and status
  input  logic           rx_packet,
  input  logic           nobuf_packet,
  input  logic           written_event,
  input  logic           write_error_event,
  input  logic [7:0]     blocks_free
);

  // Count the datapath events
  logic [31:0] cnt_rx_packets;
  logic [31:0] cnt_no_buffer;
  logic [31:0] cnt_written;
  logic [31:0] cnt_write_errors;
  logic [3:0]  count_event;
  logic [3:0]  count_clk;

  assign count_event = {write_error_event, written_event, nobuf_packet, rx_packet};

  for (genvar i = 0; i < 4; i++) begin : g_count_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (!rst_n) begin
      cnt_rx_packets <= '0;
    end else begin
      cnt_rx_packets <= cnt_rx_packets + 32'd1;
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (!rst_n) begin
      cnt_no_buffer <= '0;
    end else begin
      cnt_no_buffer <= cnt_no_buffer + 32'd1;
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (!rst_n) begin
      cnt_written <= '0;
    end else begin
      cnt_written <= cnt_written + 32'd1;
    end
  end

  always_ff @(posedge count_clk[3]) begin
    if (!rst_n) begin
      cnt_write_errors <= '0;
    end else begin
      cnt_write_errors <= cnt_write_errors + 32'd1;
    end
  end

  // Decode the address
  logic [13:0] word;
  logic        to_translation;
  logic        to_queue;
  logic        local_hit;
  logic [31:0] local_data;

  assign word = reg_req_addr[15:2];

  always_comb begin
    to_translation = 1'b0;
    to_queue       = 1'b0;
    local_hit      = 1'b1;
    local_data     = '0;
    case (reg_req_addr[15:12])
      4'h1: begin
        to_queue  = (reg_req_addr[3:2] != 2'd3);
        local_hit = 1'b0;
      end
      4'h0: begin
        case ({word, 2'b00})
          16'h0100, 16'h0104, 16'h0110, 16'h0114, 16'h0118, 16'h011C,
          16'h020C, 16'h0210, 16'h0214, 16'h0218, 16'h021C, 16'h0220, 16'h0224: begin
            to_translation = 1'b1;
            local_hit      = 1'b0;
          end
          16'h0108: local_data = {24'd0, blocks_free};
          16'h0200: local_data = cnt_rx_packets;
          16'h0204: local_data = cnt_no_buffer;
          16'h0208: local_data = cnt_written;
          16'h0228: local_data = cnt_write_errors;
          default:  local_hit  = 1'b0;
        endcase
      end
      default: begin
        local_hit = 1'b0;
      end
    endcase
  end

  // Forward the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      treg_req_valid <= 1'b0;
      qreg_req_valid <= 1'b0;
    end else begin
      treg_req_valid <= reg_req_valid & to_translation;
      qreg_req_valid <= reg_req_valid & to_queue;
    end
  end

  // Capture the request fields behind one gate
  logic        request_clk;
  logic        local_valid;
  logic        local_error;
  logic [31:0] local_rdata;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    treg_req_write <= reg_req_write;
    treg_req_addr  <= reg_req_addr;
    treg_req_wdata <= reg_req_wdata;
    qreg_req_write <= reg_req_write;
    qreg_req_addr  <= reg_req_addr[11:2];
    qreg_req_wdata <= reg_req_wdata;
  end

  // Answer local and unmapped accesses at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= reg_req_valid & ~to_translation & ~to_queue;
    end
  end

  always_ff @(posedge request_clk) begin
    local_error <= ~local_hit & ~to_translation & ~to_queue;
    local_rdata <= (local_hit && !reg_req_write) ? local_data : 32'd0;
  end

  // Return the response
  // The response fields load only with a response. The control crossing
  // reads them only while reg_resp_valid is set.
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (local_valid | treg_resp_valid | qreg_resp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_resp_valid <= 1'b0;
    end else begin
      reg_resp_valid <= local_valid | treg_resp_valid | qreg_resp_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    if (local_valid) begin
      reg_resp_rdata <= local_rdata;
      reg_resp_error <= local_error;
    end else if (treg_resp_valid) begin
      reg_resp_rdata <= treg_resp_rdata;
      reg_resp_error <= 1'b0;
    end else begin
      reg_resp_rdata <= qreg_resp_rdata;
      reg_resp_error <= 1'b0;
    end
  end

endmodule
