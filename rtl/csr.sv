// Control and status registers

module csr (
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic         scan_en,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [15:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [15:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         irq,
  output logic         reg_req_valid,
  output logic         reg_req_write,
  output logic [15:0]  reg_req_addr,
  output logic [31:0]  reg_req_wdata,
  input  logic         reg_resp_valid,
  input  logic [31:0]  reg_resp_rdata,
  input  logic         reg_resp_error,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [3:0]   cmd_opcode,
  output logic [5:0]   cmd_device,
  output logic [1:0]   cmd_index,
  output logic         cmd_enable,
  output logic [255:0] cmd_args,
  input  logic         req_pending,
  input  logic         sync_done,
  output logic         ctrl_reset_done,
  output logic         ctrl_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h5652_5830;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Word offsets below 0x0100
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h01;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h02;
  localparam logic [5:0] WORD_CMD_STATUS = 6'h03;
  localparam logic [5:0] WORD_CMD = 6'h10;

  // AXI4-Lite holding registers
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [15:0] ar_addr;
  logic        write_done;
  logic        read_done;

  // Access service
  logic        service_idle;
  logic        start_write;
  logic        start_read;
  logic        read_first;
  logic [15:2] access_addr;
  logic [5:0]  access_word;
  logic        access_remote;
  logic        access_arg;
  logic        access_command;
  logic        access_clk_bound;
  logic        access_issue;
  logic        issue_remote;
  logic        issue_command;
  logic        local_mapped;
  logic [31:0] local_rdata;
  logic        waiting_remote;
  logic        waiting_command;
  logic        remote_write;
  logic        wait_finish;
  logic        wait_error;
  logic        finish;
  logic        finish_write;
  logic        finish_error;
  logic [31:0] finish_rdata;

  // Registers
  logic [1:0]        irq_enable;
  logic              sync_done_flag;
  logic              req_level;
  logic [7:0][31:0]  args;
  logic [12:0]       command_word;
  logic              write_irq_status;
  logic              write_irq_enable;
  logic              sync_event;
  logic              sync_done_next;
  logic [1:0]        irq_enable_next;

  // Crossing
  logic        clk_in_reset;
  logic        clk_reset_seen;
  logic        link_reset;
  logic        reset_hold;
  logic        request_toggle;
  logic        command_toggle;
  logic        response_toggle;
  logic        response_seen;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        ack_toggle;
  logic        ack_seen;
  logic        sync_toggle;
  logic        sync_seen;

  // View the core reset from the control clock
  // reset_hold keeps a one-cycle core reset visible until the next control edge.
  assign clk_in_reset = !rst_n;
  assign clk_reset_seen = !rst_n || reset_hold;
  assign link_reset = !ctrl_rst_n || clk_reset_seen;

  // Accept write address
  assign write_done = csr_bvalid && csr_bready;
  assign read_done = csr_rvalid && csr_rready;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_full <= 1'b0;
      csr_awready <= 1'b0;
    end else begin
      if (csr_awvalid && csr_awready) begin
        aw_full <= 1'b1;
        csr_awready <= 1'b0;
      end else if (write_done) begin
        aw_full <= 1'b0;
        csr_awready <= 1'b1;
      end else begin
        csr_awready <= !aw_full;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (csr_awvalid && csr_awready) begin
      aw_addr <= csr_awaddr;
    end
  end

  // Accept write data
  // Strobes are not used: every write is taken as a full word.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      w_full <= 1'b0;
      csr_wready <= 1'b0;
    end else begin
      if (csr_wvalid && csr_wready) begin
        w_full <= 1'b1;
        csr_wready <= 1'b0;
      end else if (write_done) begin
        w_full <= 1'b0;
        csr_wready <= 1'b1;
      end else begin
        csr_wready <= !w_full;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (csr_wvalid && csr_wready) begin
      w_data <= csr_wdata;
    end
  end

  // Accept read address
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ar_full <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      if (csr_arvalid && csr_arready) begin
        ar_full <= 1'b1;
        csr_arready <= 1'b0;
      end else if (read_done) begin
        ar_full <= 1'b0;
        csr_arready <= 1'b1;
      end else begin
        csr_arready <= !ar_full;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (csr_arvalid && csr_arready) begin
      ar_addr <= csr_araddr;
    end
  end

  // Pick one access, alternating when both wait
  // No access starts in the cycle after a core reset ends, while the link is still restarting.
  assign service_idle = !waiting_remote && !waiting_command && !csr_bvalid && !csr_rvalid
                        && !(rst_n && reset_hold);
  assign start_write = service_idle && aw_full && w_full && !(ar_full && read_first);
  assign start_read = service_idle && ar_full && !start_write;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      read_first <= 1'b0;
    end else if (start_write) begin
      read_first <= 1'b1;
    end else if (start_read) begin
      read_first <= 1'b0;
    end
  end

  // Decode the address
  assign access_addr = start_write ? aw_addr[15:2] : ar_addr[15:2];
  assign access_word = access_addr[7:2];
  assign access_remote = access_addr[15:8] != 8'd0;
  assign access_arg = !access_remote && access_word[5:3] == 3'd1;
  assign access_command = !access_remote && access_word == WORD_CMD;
  assign access_clk_bound = access_remote || (start_write && access_command);
  assign access_issue = (start_write || start_read) && access_clk_bound && !clk_in_reset;
  assign issue_remote = access_issue && access_remote;
  assign issue_command = access_issue && !access_remote;

  // Read local registers
  always_comb begin
    local_mapped = 1'b1;
    local_rdata = 32'd0;
    if (access_arg) begin
      local_rdata = args[access_word[2:0]];
    end else begin
      case (access_word)
        WORD_ID: local_rdata = ID_VALUE;
        WORD_IRQ_STATUS: local_rdata = {30'd0, sync_done_flag, req_level};
        WORD_IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
        WORD_CMD_STATUS: local_rdata = {31'd0, waiting_command};
        WORD_CMD: local_rdata = 32'd0;
        default: local_mapped = 1'b0;
      endcase
    end
  end

  // Wait for the core clock side
  // A core reset seen while waiting ends the access with SLVERR.
  assign wait_finish = (waiting_remote && (clk_reset_seen || response_toggle != response_seen))
                       || (waiting_command && (clk_reset_seen || ack_toggle != ack_seen));
  assign wait_error = clk_reset_seen || (waiting_remote && response_error);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      waiting_remote <= 1'b0;
      waiting_command <= 1'b0;
      remote_write <= 1'b0;
    end else begin
      if (issue_remote) begin
        waiting_remote <= 1'b1;
        remote_write <= start_write;
      end else if (wait_finish) begin
        waiting_remote <= 1'b0;
      end

      if (issue_command) begin
        waiting_command <= 1'b1;
      end else if (wait_finish) begin
        waiting_command <= 1'b0;
      end
    end
  end

  // Finish the access
  assign finish = ((start_write || start_read) && !access_issue) || wait_finish;
  assign finish_write = wait_finish ? (waiting_command || remote_write) : start_write;
  assign finish_error = wait_finish ? wait_error : (access_clk_bound || !local_mapped);
  assign finish_rdata = wait_finish ? response_rdata : local_rdata;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      csr_bvalid <= 1'b0;
      csr_bresp <= RESP_OKAY;
    end else if (finish && finish_write) begin
      csr_bvalid <= 1'b1;
      csr_bresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
    end else if (write_done) begin
      csr_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      csr_rvalid <= 1'b0;
      csr_rresp <= RESP_OKAY;
    end else if (finish && !finish_write) begin
      csr_rvalid <= 1'b1;
      csr_rresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
    end else if (read_done) begin
      csr_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (finish && !finish_write) begin
      csr_rdata <= finish_error ? 32'd0 : finish_rdata;
    end
  end

  // Write local registers
  assign write_irq_status = start_write && !access_remote && access_word == WORD_IRQ_STATUS;
  assign write_irq_enable = start_write && !access_remote && access_word == WORD_IRQ_ENABLE;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      args <= '0;
    end else if (start_write && access_arg) begin
      args[access_word[2:0]] <= w_data;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (issue_command) begin
      command_word <= w_data[12:0];
    end
  end

  // Update interrupt status
  assign sync_event = sync_toggle != sync_seen && !link_reset;
  assign sync_done_next = sync_event || (sync_done_flag && !(write_irq_status && w_data[1]));
  assign irq_enable_next = write_irq_enable ? w_data[1:0] : irq_enable;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      irq_enable <= 2'd0;
      sync_done_flag <= 1'b0;
      req_level <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      sync_done_flag <= sync_done_next;
      req_level <= req_pending;
      irq <= (sync_done_next && irq_enable_next[1]) || (req_pending && irq_enable_next[0]);
    end
  end

  // Drive the link toggles
  always_ff @(posedge ctrl_clk) begin
    if (link_reset) begin
      request_toggle <= 1'b0;
      command_toggle <= 1'b0;
      response_seen <= 1'b0;
      ack_seen <= 1'b0;
      sync_seen <= 1'b0;
    end else begin
      if (issue_remote) begin
        request_toggle <= !request_toggle;
      end
      if (issue_command) begin
        command_toggle <= !command_toggle;
      end
      response_seen <= response_toggle;
      ack_seen <= ack_toggle;
      sync_seen <= sync_toggle;
    end
  end

  // Present requests and commands to the core clock
  // These fields come from control flops held for the whole handshake.
  assign reg_req_write = remote_write;
  assign reg_req_addr = remote_write ? aw_addr : ar_addr;
  assign reg_req_wdata = w_data;
  assign cmd_opcode = command_word[3:0];
  assign cmd_device = command_word[9:4];
  assign cmd_index = command_word[11:10];
  assign cmd_enable = command_word[12];
  assign cmd_args = args;

  csr_crossing u_crossing (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .command_toggle  (command_toggle),
    .sync_seen       (sync_seen),
    .reset_hold      (reset_hold),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .ack_toggle      (ack_toggle),
    .sync_toggle     (sync_toggle),
    .reg_req_valid   (reg_req_valid),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_rdata  (reg_resp_rdata),
    .reg_resp_error  (reg_resp_error),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .sync_done       (sync_done),
    .ctrl_reset_done (ctrl_reset_done),
    .ctrl_in_reset   (ctrl_in_reset)
  );

endmodule
