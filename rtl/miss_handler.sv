// Miss handler

module miss_handler #(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [3:0]                  cmd_opcode,
  input  logic [5:0]                  cmd_device,
  input  logic [1:0]                  cmd_index,
  input  logic [51:0]                 cmd_page,
  input  logic                        ctrl_reset_done,

  output logic                        init_active,
  output logic                        cmd_load,
  output logic                        cmd_prepare,
  output logic                        cmd_check,
  output logic [5:0]                  cmd_key_device,
  output logic [51:0]                 cmd_key_page,
  output logic                        resolve_now,
  output logic                        fault_now,
  output logic                        reset_now,
  output logic                        resolve_next,
  output logic                        fault_next,
  output logic                        sync_req,
  input  logic                        bind_valid,
  output logic                        write_slot,

  output logic [3:0]                  iotlb_load_mask,
  output logic                        iotlb_write_now,
  output logic [3:0]                  iotlb_way_mask,
  output logic [7:0]                  iotlb_set,
  input  logic [3:0]                  iotlb_write_done,

  output logic [3:0]                  region_load_mask,
  output logic                        region_write_now,
  output logic [3:0]                  region_pair_mask,
  output logic [5:0]                  region_device,
  input  logic [3:0]                  region_write_done,

  input  logic [(NUM_CONTEXTS+7)/8-1:0]      merge_group,
  input  logic [4*((NUM_CONTEXTS+7)/8)-1:0]  queue_group_count,
  input  logic                        s4_key_equal2,
  input  logic                        s4_key_equal1,
  input  logic                        s4_cap_ahead3,
  input  logic                        s4_queue_equal2,
  input  logic                        s4_queue_equal1,
  input  logic [4:0]                  s4_blocks,
  input  logic [5:0]                  s4_blocks_pair,
  input  logic                        s6_park,
  input  logic [4:0]                  s6_blocks,
  input  logic                        s6_request_final,

  input  logic                        s5_hit,
  input  logic [3:0]                  s5_check_reason,
  input  logic                        s5_replay,
  output logic                        decide_park,
  output logic                        decide_request,
  output logic [3:0]                  decide_reason,

  input  logic                        held_enable,
  input  logic                        hold_valid,
  input  logic [4:0]                  hold_blocks,
  input  logic                        park_valid,
  input  logic                        park_request,
  input  logic [5:0]                  push_device,
  input  logic [51:0]                 push_page,
  input  logic                        s3_replay,
  input  logic [4:0]                  s3_blocks,
  input  logic                        emit_take,
  input  logic [4:0]                  emit_blocks,
  input  logic                        end_valid,
  input  logic [3:0]                  end_reason,
  input  logic [7:0]                  busy_count,
  input  logic                        ctx_spare,

  output logic                        req_pending,
  input  logic                        treg_req_valid,
  input  logic                        treg_req_write,
  input  logic [15:0]                 treg_req_addr,
  input  logic [31:0]                 treg_req_wdata,
  output logic                        treg_resp_valid,
  output logic [31:0]                 treg_resp_rdata
);

  localparam int GROUPS = (NUM_CONTEXTS + 7) / 8;
  localparam logic [7:0] BLOCK_BUDGET = 8'd96;

  localparam logic [3:0] OP_IOTLB_WRITE  = 4'd1;
  localparam logic [3:0] OP_RESOLVE      = 4'd2;
  localparam logic [3:0] OP_FAULT        = 4'd3;
  localparam logic [3:0] OP_REGION_WRITE = 4'd4;
  localparam logic [3:0] OP_SYNC         = 4'd5;

  // Command queue
  // An entry keeps the key page alone. IOTLB and region write data go straight
  // into the target macro's data register at accept, so a write to a macro
  // whose data register still waits holds cmd_ready low.
  logic [3:0]   queue_opcode [4];
  logic [5:0]   queue_device [4];
  logic [1:0]   queue_index  [4];
  logic [51:0]  queue_page   [4];
  logic [1:0]   cmd_head;
  logic [1:0]   cmd_tail;
  logic [2:0]   cmd_count;
  logic [2:0]   cmd_count_next;
  logic         cmd_push;
  logic         cmd_pop;
  logic [3:0]   iotlb_busy;
  logic [3:0]   region_busy;
  logic [3:0]   iotlb_busy_next;
  logic [3:0]   region_busy_next;
  logic [3:0]   index_mask;
  logic         cmd_blocked;

  assign cmd_push         = cmd_valid && cmd_ready;
  assign index_mask       = 4'(1 << cmd_index);
  assign iotlb_load_mask  = (cmd_push && (cmd_opcode == OP_IOTLB_WRITE)) ? index_mask : 4'h0;
  assign region_load_mask = (cmd_push && (cmd_opcode == OP_REGION_WRITE)) ? index_mask : 4'h0;
  assign iotlb_busy_next  = (iotlb_busy & ~iotlb_write_done) | iotlb_load_mask;
  assign region_busy_next = (region_busy & ~region_write_done) | region_load_mask;
  assign cmd_count_next   = cmd_count + 3'(cmd_push) - 3'(cmd_pop);

  // Hold off a write whose data register is still taken; with no command shown, any taken one holds off
  always_comb begin
    if (cmd_valid) begin
      cmd_blocked = ((cmd_opcode == OP_IOTLB_WRITE) && iotlb_busy_next[cmd_index])
                 || ((cmd_opcode == OP_REGION_WRITE) && region_busy_next[cmd_index]);
    end else begin
      cmd_blocked = (|iotlb_busy_next) || (|region_busy_next);
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  opcode_stored;
    logic [5:0]  device_stored;
    logic [1:0]  index_stored;
    logic [51:0] page_stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_push && (cmd_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      opcode_stored <= cmd_opcode;
      device_stored <= cmd_device;
      index_stored  <= cmd_index;
      page_stored   <= cmd_page;
    end

    assign queue_opcode[i] = opcode_stored;
    assign queue_device[i] = device_stored;
    assign queue_index[i]  = index_stored;
    assign queue_page[i]   = page_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_head    <= '0;
      cmd_tail    <= '0;
      cmd_count   <= '0;
      cmd_ready   <= 1'b0;
      iotlb_busy  <= '0;
      region_busy <= '0;
    end else begin
      cmd_head    <= cmd_head + 2'(cmd_pop);
      cmd_tail    <= cmd_tail + 2'(cmd_push);
      cmd_count   <= cmd_count_next;
      cmd_ready   <= !init_active && (cmd_count_next < 3'd4) && !cmd_blocked;
      iotlb_busy  <= iotlb_busy_next;
      region_busy <= region_busy_next;
    end
  end

  // Sweep the IOTLB and region table after reset
  logic [7:0] init_addr;
  logic       init_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
    end else if (init_active) begin
      init_active <= init_addr != 8'd255;
    end
  end

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_addr <= '0;
    end else begin
      init_addr <= init_addr + 8'd1;
    end
  end

  // Step each command through load, key broadcast, compare, wait and effect
  // A command loads only in a cycle with no new lookup and takes that entry
  // slot, so the context compare is free for its key two cycles later. The
  // effect waits two more cycles, until that empty slot has passed E7; a
  // context bound after the compare is then still in E4..E7 at the effect.
  logic [1:0] cmd_wait;
  logic       cmd_effect;
  logic       kind_iotlb;
  logic       kind_resolve;
  logic       kind_fault;
  logic       kind_region;
  logic       kind_sync;
  logic [3:0] head_opcode;
  logic       effect_done;

  assign head_opcode = queue_opcode[cmd_head];
  assign cmd_load    = !init_active && !cmd_prepare && !cmd_check && (cmd_wait == 2'b00) && !cmd_effect
                    && (cmd_count != 3'd0) && !bind_valid;
  assign write_slot  = init_active || (cmd_effect && (kind_iotlb || kind_region) && !bind_valid);
  assign effect_done = cmd_effect && (!(kind_iotlb || kind_region) || !bind_valid);
  assign cmd_pop     = effect_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_prepare  <= 1'b0;
      cmd_check    <= 1'b0;
      cmd_wait     <= '0;
      cmd_effect   <= 1'b0;
      kind_iotlb   <= 1'b0;
      kind_resolve <= 1'b0;
      kind_fault   <= 1'b0;
      kind_region  <= 1'b0;
      kind_sync    <= 1'b0;
    end else begin
      cmd_prepare <= cmd_load;
      cmd_check   <= cmd_prepare;
      cmd_wait    <= {cmd_wait[0], cmd_check};
      cmd_effect  <= cmd_wait[1] || (cmd_effect && !effect_done);
      if (cmd_load) begin
        kind_iotlb   <= head_opcode == OP_IOTLB_WRITE;
        kind_resolve <= head_opcode == OP_RESOLVE;
        kind_fault   <= head_opcode == OP_FAULT;
        kind_region  <= head_opcode == OP_REGION_WRITE;
        kind_sync    <= head_opcode == OP_SYNC;
      end
    end
  end

  logic [5:0]  head_key_device;
  logic [51:0] head_key_page;

  assign head_key_device = queue_device[cmd_head];
  assign head_key_page   = queue_page[cmd_head];

  // Open the key load while a command waits
  // cmd_load is late, so it stays as the load enable behind the gate.
  logic key_clk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (cmd_count != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (cmd_load) begin
      cmd_key_device <= head_key_device;
      cmd_key_page   <= head_key_page;
    end
  end

  assign resolve_now  = cmd_effect && kind_resolve;
  assign fault_now    = cmd_effect && kind_fault;
  assign resolve_next = cmd_wait[1] && kind_resolve;
  assign fault_next   = cmd_wait[1] && kind_fault;

  // Take the end of a control reset one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_now <= 1'b0;
    end else begin
      reset_now <= ctrl_reset_done;
    end
  end

  // Signal SYNC once every lookup ahead of it has given its end
  logic [5:0] sync_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_delay <= '0;
    end else begin
      sync_delay <= {sync_delay[4:0], cmd_effect && kind_sync};
    end
  end

  assign sync_req = sync_delay[5];

  // Drive the IOTLB and region writes
  logic [1:0] head_index;

  assign head_index = queue_index[cmd_head];

  assign iotlb_write_now  = init_active || (cmd_effect && kind_iotlb && !bind_valid);
  assign iotlb_way_mask   = init_active ? 4'hF : 4'(1 << head_index);
  assign iotlb_set        = init_active ? init_addr : (head_key_page[7:0] ^ {2'b00, head_key_device});

  assign region_write_now = init_active || (cmd_effect && kind_region && !bind_valid);
  assign region_pair_mask = init_active ? 4'hF : 4'(1 << head_index);
  assign region_device    = init_active ? init_addr[5:0] : head_key_device;

  // Registers of the request queue and park state
  logic [6:0] req_count;
  logic [7:0] held_count;
  logic [7:0] held_blocks;
  logic [5:0] park_cap;
  logic [5:0] park_cap_less;

  // Sum the parked contexts of the lookup's queue
  logic [6:0] group_sum;
  logic       cap_full;
  logic       cap_full_less;
  logic       merge_ahead2;
  logic       key_equal1;
  logic       queue_equal1;
  logic       over_budget0;
  logic       over_budget1;
  logic [7:0] blocks_ahead;

  always_comb begin
    group_sum = 7'(s4_cap_ahead3) + 7'(s4_queue_equal2 && s6_park);
    for (int g = 0; g < GROUPS; g++) begin
      group_sum = group_sum + 7'(queue_group_count[4*g +: 4]);
    end
  end

  assign blocks_ahead = held_blocks + (s6_park ? 8'(s6_blocks) : 8'd0);

  always_ff @(posedge clk) begin
    merge_ahead2 <= s4_key_equal2 && s6_request_final;
    key_equal1   <= s4_key_equal1;
    cap_full      <= group_sum >= 7'(park_cap);
    cap_full_less <= group_sum >= 7'(park_cap_less);
    queue_equal1 <= s4_queue_equal1;
    over_budget0 <= (9'(blocks_ahead) + 9'(s4_blocks)) > 9'(BLOCK_BUDGET);
    over_budget1 <= (9'(blocks_ahead) + 9'(s4_blocks_pair)) > 9'(BLOCK_BUDGET);
  end

  // Decide park, request or drop
  logic merged;
  logic cap_drop;
  logic budget_drop;
  logic queue_full;

  assign merged      = (|merge_group) || merge_ahead2 || (key_equal1 && s6_request_final);
  assign cap_drop    = !s5_replay && (cap_full || (queue_equal1 && s6_park && cap_full_less));
  assign budget_drop = !s5_replay && (s6_park ? over_budget1 : over_budget0);
  assign queue_full  = (req_count == 7'd64) || ((req_count == 7'd63) && s6_request_final);

  always_comb begin
    decide_park    = 1'b0;
    decide_request = 1'b0;
    decide_reason  = 4'd0;
    if (s5_check_reason != 4'd0) begin
      decide_reason = s5_check_reason;
    end else if (s5_hit) begin
      decide_reason = 4'd0;
    end else if (cap_drop) begin
      decide_reason = 4'd5;
    end else if (budget_drop) begin
      decide_reason = 4'd6;
    end else if (merged) begin
      decide_park = 1'b1;
    end else if (queue_full) begin
      decide_reason = 4'd8;
    end else begin
      decide_park    = 1'b1;
      decide_request = 1'b1;
    end
  end

  // Track the contexts parked and their blocks
  // A replay leaves the count at the end of its E3 cycle instead of at its pick. The
  // miss one stage ahead reads held_blocks at E4 in that cycle and decides first, so it
  // must still count the replay's blocks.
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_count  <= '0;
      held_blocks <= '0;
    end else begin
      held_count  <= held_count + 8'(hold_valid) - 8'(s3_replay) - 8'(emit_take);
      held_blocks <= held_blocks
                   + (hold_valid ? 8'(hold_blocks) : 8'd0)
                   - (s3_replay ? 8'(s3_blocks) : 8'd0)
                   - (emit_take ? 8'(emit_blocks) : 8'd0);
    end
  end

  // Request queue
  logic        push;
  logic        pop;
  logic [5:0]  req_head;
  logic [5:0]  req_tail;
  logic [6:0]  req_count_next;
  logic        rq_write;
  logic [5:0]  rq_write_addr;
  logic [63:0] rq_write_data;
  logic [5:0]  rq_read_addr;
  logic [63:0] rq_read_data;
  logic [57:0] head_entry;
  logic [3:0]  head_seen;
  logic [5:0]  req_head_next;

  assign push           = park_valid && park_request;
  assign req_count_next = reset_now ? 7'd0 : (req_count + 7'(push) - 7'(pop));
  assign req_head_next  = reset_now ? req_tail : (req_head + 6'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_head  <= '0;
      req_tail  <= '0;
      req_count <= '0;
      rq_write  <= 1'b0;
      head_seen <= '0;
    end else begin
      req_head  <= req_head_next;
      req_tail  <= req_tail + 6'(push);
      req_count <= req_count_next;
      rq_write  <= push;
      head_seen <= {head_seen[2:0], req_count_next != 7'd0};
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rq_write_addr <= req_tail;
    rq_write_data <= {6'b0, push_device, push_page};
  end

  always_ff @(posedge clk) begin
    rq_read_addr <= req_head_next;
  end

  regfile_64x64 u_request_queue (
    .clk          (clk),
    .write_enable (rq_write),
    .write_addr   (rq_write_addr),
    .write_data   (rq_write_data),
    .read_enable  (1'b1),
    .read_addr    (rq_read_addr),
    .read_data    (rq_read_data)
  );

  assign req_pending = head_seen[0];

  // Count lookup outcomes
  logic [31:0] cnt_miss_requests;
  logic [31:0] cnt_merged;
  logic [31:0] cnt_drop_cap;
  logic [31:0] cnt_drop_budget;
  logic [31:0] cnt_drop_fault;
  logic [31:0] cnt_errors;
  logic [31:0] cnt_drop_req_full;

  logic park_count_clk;
  logic end_count_clk;

  clock_gate u_park_count_gate (
    .clk         (clk),
    .enable      (park_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (park_count_clk)
  );

  clock_gate u_end_count_gate (
    .clk         (clk),
    .enable      (end_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (end_count_clk)
  );

  always_ff @(posedge park_count_clk) begin
    if (!rst_n) begin
      cnt_miss_requests <= '0;
      cnt_merged        <= '0;
    end else begin
      cnt_miss_requests <= cnt_miss_requests + 32'(park_valid && park_request);
      cnt_merged        <= cnt_merged + 32'(park_valid && !park_request);
    end
  end

  always_ff @(posedge end_count_clk) begin
    if (!rst_n) begin
      cnt_drop_cap      <= '0;
      cnt_drop_budget   <= '0;
      cnt_drop_fault    <= '0;
      cnt_errors        <= '0;
      cnt_drop_req_full <= '0;
    end else begin
      cnt_drop_cap      <= cnt_drop_cap + 32'(end_valid && (end_reason == 4'd5));
      cnt_drop_budget   <= cnt_drop_budget + 32'(end_valid && (end_reason == 4'd6));
      cnt_drop_fault    <= cnt_drop_fault + 32'(end_valid && (end_reason == 4'd7));
      cnt_errors        <= cnt_errors + 32'(end_valid && (end_reason >= 4'd1) && (end_reason <= 4'd4));
      cnt_drop_req_full <= cnt_drop_req_full + 32'(end_valid && (end_reason == 4'd8));
    end
  end

  // Leave out the context the ingress holds ready
  logic [7:0] ctx_in_use;

  assign ctx_in_use = busy_count - 8'(ctx_spare);

  // Serve register accesses after a fixed wait
  logic        access_busy;
  logic        access_write;
  logic [15:0] access_addr;
  logic [5:0]  access_wdata;
  logic [1:0]  access_wait;
  logic        access_first;
  logic [31:0] read_data;

  assign access_first = access_busy && (access_wait == 2'd0);
  assign pop          = access_first && access_write && (access_addr == 16'h0118) && (req_count != 7'd0) && !reset_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy     <= 1'b0;
      access_wait     <= '0;
      treg_resp_valid <= 1'b0;
    end else begin
      treg_resp_valid <= 1'b0;
      if (treg_req_valid) begin
        access_busy <= 1'b1;
        access_wait <= '0;
      end else if (access_busy) begin
        access_wait <= access_wait + 2'd1;
        if (access_wait == 2'd3) begin
          access_busy     <= 1'b0;
          treg_resp_valid <= 1'b1;
        end
      end
    end
  end

  // Take the request behind its own gate
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (treg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= treg_req_write;
    access_addr  <= treg_req_addr;
    access_wdata <= treg_req_wdata[5:0];
  end

  // Clock the access registers only during an access
  // The request queue head is read by the response alone, so it follows the
  // read data only while an access waits.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      park_cap      <= 6'd8;
      park_cap_less <= 6'd7;
    end else if (access_first && access_write && (access_addr == 16'h0100)) begin
      park_cap      <= access_wdata[5:0];
      park_cap_less <= access_wdata[5:0] - 6'd1;
    end
  end

  always_ff @(posedge access_clk) begin
    head_entry <= rq_read_data[57:0];
    if (access_busy && (access_wait == 2'd3)) begin
      treg_resp_rdata <= access_write ? 32'd0 : read_data;
    end
  end

  always_comb begin
    case (access_addr)
      16'h0100: read_data = {26'd0, park_cap};
      16'h0104: read_data = {8'd0, held_blocks, held_count, ctx_in_use};
      16'h0110: read_data = head_seen[3] ? {head_entry[19:0], head_entry[57:52], 6'd1} : 32'd0;
      16'h0114: read_data = head_seen[3] ? head_entry[51:20] : 32'd0;
      16'h011C: read_data = {25'd0, req_count};
      16'h020C: read_data = cnt_miss_requests;
      16'h0210: read_data = cnt_merged;
      16'h0214: read_data = cnt_drop_cap;
      16'h0218: read_data = cnt_drop_budget;
      16'h021C: read_data = cnt_drop_fault;
      16'h0220: read_data = cnt_errors;
      16'h0224: read_data = cnt_drop_req_full;
      default:  read_data = 32'd0;
    endcase
  end

endmodule
