// Control crossing, core clock side

module csr_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        command_toggle,
  input  logic        sync_seen,
  output logic        reset_hold,
  output logic        response_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        ack_toggle,
  output logic        sync_toggle,
  output logic        reg_req_valid,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,
  input  logic        reg_resp_error,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  input  logic        sync_done,
  output logic        ctrl_reset_done,
  output logic        ctrl_in_reset
);

  logic link_reset;
  logic request_seen;
  logic request_issue;
  logic reg_busy;
  logic reg_orphan;
  logic response_accept;
  logic command_seen;
  logic sync_pending;
  logic sync_send;

  // Stretch the core reset by one cycle
  // The control side samples only every second edge, so a one-cycle reset must stay visible to it.
  always_ff @(posedge clk) begin
    reset_hold <= !rst_n;
  end

  // Reset the link while either side is in reset
  // The control side applies the same condition at its own edges, so both ends of every toggle
  // pair restart at zero together.
  assign link_reset = !rst_n || reset_hold || !ctrl_rst_n;

  // Forward register requests
  // A request waits while an earlier one, abandoned by a control reset, is still answered.
  assign request_issue = request_toggle != request_seen && !reg_busy;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      request_seen <= 1'b0;
      reg_req_valid <= 1'b0;
    end else begin
      reg_req_valid <= request_issue;
      if (request_issue) begin
        request_seen <= request_toggle;
      end
    end
  end

  // Track the outstanding request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_busy <= 1'b0;
      reg_orphan <= 1'b0;
    end else begin
      if (reg_resp_valid) begin
        reg_busy <= 1'b0;
      end else if (request_issue && !link_reset) begin
        reg_busy <= 1'b1;
      end

      if (reg_resp_valid) begin
        reg_orphan <= 1'b0;
      end else if (link_reset && reg_busy) begin
        reg_orphan <= 1'b1;
      end
    end
  end

  // Return responses
  assign response_accept = reg_resp_valid && reg_busy && !reg_orphan;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      response_toggle <= 1'b0;
    end else if (response_accept) begin
      response_toggle <= !response_toggle;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_accept),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= reg_resp_rdata;
    response_error <= reg_resp_error;
  end

  // Hand commands over
  always_ff @(posedge clk) begin
    if (link_reset) begin
      cmd_valid <= 1'b0;
      command_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (cmd_valid) begin
      if (cmd_ready) begin
        cmd_valid <= 1'b0;
        ack_toggle <= !ack_toggle;
      end
    end else if (command_toggle != command_seen) begin
      cmd_valid <= 1'b1;
      command_seen <= command_toggle;
    end
  end

  // Pass sync completions
  // A new toggle waits until the control side has echoed the last one; pulses in between merge.
  assign sync_send = (sync_pending || sync_done) && sync_toggle == sync_seen;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      sync_pending <= 1'b0;
      sync_toggle <= 1'b0;
    end else begin
      sync_pending <= (sync_pending || sync_done) && !sync_send;
      if (sync_send) begin
        sync_toggle <= !sync_toggle;
      end
    end
  end

  // Report the control reset
  always_ff @(posedge clk) begin
    ctrl_in_reset <= !ctrl_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_reset_done <= 1'b0;
    end else begin
      ctrl_reset_done <= ctrl_in_reset && ctrl_rst_n;
    end
  end

endmodule
