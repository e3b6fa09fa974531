// Queue state

module queue_state (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Per-packet macro read, address at E1
  input  logic           first_accept,
  input  logic [7:0]     first_queue,
  output logic [5:0]     bind_device,

  // Ingress read at E1
  output logic           hot_enable,
  output logic           hot_buffer_posted,
  output logic [1:0]     hot_bind_slot,

  // Bind at E2
  input  logic           bind_valid,
  input  logic [7:0]     bind_queue,

  // Record room check and posting
  input  logic           check_load,
  input  logic [7:0]     check_queue,
  output logic [2:0]     check_write_ptr,
  output logic           check_full_now,
  output logic           check_full_next,
  input  logic           post_valid,
  input  logic [7:0]     post_queue,
  input  logic [2:0]     post_next,

  // Retirement
  input  logic [7:0]     retire_check_queue,
  output logic [1:0]     retire_slot,
  input  logic           commit_valid,
  input  logic [7:0]     commit_queue,
  input  logic           done_valid,
  input  logic [7:0]     done_queue,
  input  logic [1:0]     done_slot,
  output logic [15:0]    ready_group,
  output logic [63:0]    ready_index,
  output logic [31:0]    ready_slot,

  // Drop counts
  input  logic           drop_a_valid,
  input  logic [7:0]     drop_a_queue,
  input  logic           drop_b_valid,
  input  logic [7:0]     drop_b_queue,
  output logic           drop_room,

  // Register slave for 0x1000..0x1FFF
  input  logic           reg_req_valid,
  input  logic           reg_req_write,
  input  logic [11:2]    reg_req_addr,
  input  logic [31:0]    reg_req_wdata,
  output logic           reg_resp_valid,
  output logic [31:0]    reg_resp_rdata
);

  // Hot fields
  logic         enable      [256];
  logic [2:0]   write_ptr   [256];
  logic [2:0]   bind_ptr    [256];
  logic [2:0]   retire_ptr  [256];
  logic [3:0]   done_by_age [256];
  logic [3:0]   drop_low    [256];
  logic [255:0] ready;
  logic [255:0] ready_next;

  // Share one read port
  // The port address is registered. A first beat loads it at E1, else a
  // register access asks for its snapshot, then a drop count.
  logic       port_hot;
  logic       port_status;
  logic       port_event;
  logic       status_wait;
  logic       event_valid;
  logic [7:0] event_queue;
  logic [7:0] op_queue;
  logic       port_enable;
  logic [2:0] port_write;
  logic [2:0] port_bind;
  logic [2:0] port_retire;
  logic [3:0] port_drop;
  logic       ask_status;
  logic       ask_event;

  assign ask_status = ~first_accept & status_wait & ~port_status;
  assign ask_event  = ~first_accept & ~ask_status & event_valid & ~port_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_hot    <= 1'b0;
      port_status <= 1'b0;
      port_event  <= 1'b0;
    end else begin
      port_hot    <= first_accept;
      port_status <= ask_status;
      port_event  <= ask_event;
    end
  end

  // Decode the two address sources apart
  // A first beat is known late in the cycle, so it only picks between the
  // decoded halves right ahead of the address flops.
  logic [7:0]  other_next;
  logic [15:0] first_high;
  logic [15:0] first_low;
  logic [15:0] other_high;
  logic [15:0] other_low;
  logic [15:0] next_high;
  logic [15:0] next_low;

  assign other_next = (status_wait & ~port_status) ? op_queue : event_queue;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      first_high[i] = (first_queue[7:4] == 4'(i));
      first_low[i]  = (first_queue[3:0] == 4'(i));
      other_high[i] = (other_next[7:4] == 4'(i));
      other_low[i]  = (other_next[3:0] == 4'(i));
    end
  end

  assign next_high = first_accept ? first_high : other_high;
  assign next_low  = first_accept ? first_low : other_low;

  // Register the port address as two one-hot halves
  // Three copies keep the flop fanout low: the bind decision, the bind
  // pointer, and the drop count with the register snapshot.
  logic [15:0] port_high;
  logic [15:0] port_low;
  logic [15:0] bind_high;
  logic [15:0] bind_low;
  logic [15:0] event_high;
  logic [15:0] event_low;

  always_ff @(posedge clk) begin
    port_high  <= next_high;
    port_low   <= next_low;
    bind_high  <= next_high;
    bind_low   <= next_low;
    event_high <= next_high;
    event_low  <= next_low;
  end

  // Compare the pointers of every queue ahead of the read
  logic [255:0] posted;

  for (genvar q = 0; q < 256; q++) begin : g_posted
    assign posted[q] = (write_ptr[q] != bind_ptr[q]);
  end

  // Read the selected queue through AND-OR trees
  logic port_posted;

  always_comb begin
    port_enable = 1'b0;
    port_posted = 1'b0;
    port_bind   = '0;
    port_drop   = '0;
    port_write  = '0;
    port_retire = '0;
    for (int q = 0; q < 256; q++) begin
      if (port_high[q / 16] && port_low[q % 16]) begin
        port_enable = port_enable | enable[q];
        port_posted = port_posted | posted[q];
      end
      if (bind_high[q / 16] && bind_low[q % 16]) begin
        port_bind = port_bind | bind_ptr[q];
      end
      if (event_high[q / 16] && event_low[q % 16]) begin
        port_drop   = port_drop | drop_low[q];
        port_write  = port_write | write_ptr[q];
        port_retire = port_retire | retire_ptr[q];
      end
    end
  end

  // Answer the ingress
  assign hot_enable        = port_enable;
  assign hot_buffer_posted = port_posted;
  assign hot_bind_slot     = port_bind[1:0];

  // Register the bind pointer every cycle and add one behind the register
  // bind_valid follows port_hot by exactly one cycle, so the pointer needs no
  // load enable.
  logic [2:0] bind_read;
  logic [2:0] bind_next;

  always_ff @(posedge clk) begin
    bind_read <= port_bind;
  end

  assign bind_next = bind_read + 3'd1;

  // Read the pointers of a record's queue on a port of its own
  // The address is registered as two one-hot halves when the record is taken.
  logic [15:0] check_high;
  logic [15:0] check_low;

  always_ff @(posedge clk) begin
    if (check_load) begin
      for (int i = 0; i < 16; i++) begin
        check_high[i] <= (check_queue[7:4] == 4'(i));
        check_low[i]  <= (check_queue[3:0] == 4'(i));
      end
    end
  end

  // Each queue's fullness is decided beside its pointers, before the read
  // mux, so the mux carries two flags in place of the retire pointer. Four
  // records are held when the low pointer bits match and the top bits differ;
  // three when the write pointer is three ahead.
  logic [255:0] full_now;
  logic [255:0] full_next;

  for (genvar q = 0; q < 256; q++) begin : g_full
    assign full_now[q]  = (write_ptr[q][1:0] == retire_ptr[q][1:0]) & (write_ptr[q][2] != retire_ptr[q][2]);
    assign full_next[q] = (write_ptr[q] == retire_ptr[q] + 3'd3);
  end

  always_comb begin
    check_write_ptr = '0;
    check_full_now  = 1'b0;
    check_full_next = 1'b0;
    for (int q = 0; q < 256; q++) begin
      if (check_high[q / 16] && check_low[q % 16]) begin
        check_write_ptr = check_write_ptr | write_ptr[q];
        check_full_now  = check_full_now | full_now[q];
        check_full_next = check_full_next | full_next[q];
      end
    end
  end

  // Register the oldest slot of the held completion's queue
  always_ff @(posedge clk) begin
    retire_slot <= retire_ptr[retire_check_queue][1:0];
  end

  // Decode the register access
  logic [7:0] reg_queue;
  logic [1:0] reg_field;
  logic       cfg_write;

  assign reg_queue = reg_req_addr[11:4];
  assign reg_field = reg_req_addr[3:2];
  assign cfg_write = reg_req_valid & reg_req_write & (reg_field == 2'd0);

  // Queue the drop events
  logic [7:0] drop_entry [8];
  logic [2:0] drop_wr_ptr;
  logic [2:0] drop_rd_ptr;
  logic [3:0] drop_count;
  logic       drop_pop;
  logic [3:0] drop_count_next;

  assign drop_count_next = drop_count + 4'(drop_a_valid) + 4'(drop_b_valid) - 4'(drop_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_wr_ptr <= '0;
      drop_rd_ptr <= '0;
      drop_count  <= '0;
      drop_room   <= 1'b0;
    end else begin
      drop_wr_ptr <= drop_wr_ptr + 3'(drop_a_valid) + 3'(drop_b_valid);
      drop_rd_ptr <= drop_rd_ptr + 3'(drop_pop);
      drop_count  <= drop_count_next;
      drop_room   <= (drop_count_next <= 4'd3);
    end
  end

  logic drop_entry_clk;

  clock_gate u_drop_entry_gate (
    .clk         (clk),
    .enable      (drop_a_valid | drop_b_valid),
    .test_enable (scan_en),
    .gated_clk   (drop_entry_clk)
  );

  always_ff @(posedge drop_entry_clk) begin
    if (drop_a_valid) begin
      drop_entry[drop_wr_ptr] <= drop_a_queue;
    end
    if (drop_b_valid) begin
      drop_entry[drop_wr_ptr + 3'(drop_a_valid)] <= drop_b_queue;
    end
  end

  // Count one drop a cycle
  logic       event_done;
  logic       carry_push;
  logic       carry_full;

  assign event_done = port_event & ~carry_full;

  // Write the count back a cycle later
  // Drop reads come at most every second cycle, so the next read of a
  // queue follows its write. The carry is queued at the same edge.
  logic       count_write;
  logic [7:0] count_queue;
  logic [3:0] count_read;
  logic [4:0] count_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_write <= 1'b0;
    end else begin
      count_write <= event_done;
    end
  end

  // Register the read count and add one behind the register
  // The fields are used only while count_write is set, which follows
  // event_done by one edge, so they load only with event_done.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (event_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_queue <= event_queue;
    count_read  <= port_drop;
  end

  assign count_sum  = {1'b0, count_read} + 5'd1;
  assign carry_push = count_write & count_sum[4];
  assign drop_pop   = (drop_count != 4'd0) & (~event_valid | event_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (drop_pop) begin
      event_valid <= 1'b1;
    end else if (event_done) begin
      event_valid <= 1'b0;
    end
  end

  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (drop_pop),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_queue <= drop_entry[drop_rd_ptr];
  end

  // Queue carries into the macro
  logic       carry_empty;
  logic       carry_pop;
  logic [7:0] carry_head;
  logic [2:0] carry_count;
  logic [7:0] carry_entry [4];
  logic [1:0] carry_rd_ptr;
  logic [1:0] carry_wr_ptr;

  assign carry_empty = (carry_count == 3'd0);
  assign carry_full  = (carry_count == 3'd4);
  assign carry_head  = carry_entry[carry_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_rd_ptr <= '0;
      carry_wr_ptr <= '0;
      carry_count  <= '0;
    end else begin
      carry_rd_ptr <= carry_rd_ptr + 2'(carry_pop);
      carry_wr_ptr <= carry_wr_ptr + 2'(carry_push);
      carry_count  <= carry_count + 3'(carry_push) - 3'(carry_pop);
    end
  end

  logic carry_clk;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_push),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_entry[carry_wr_ptr] <= count_queue;
  end

  // Update every queue
  logic [255:0] is_bind;
  logic [255:0] is_post;
  logic [255:0] is_commit;
  logic [255:0] is_done;
  logic [255:0] is_drop;
  logic [255:0] is_cfg;

  // Give the gated fields their next values, zero in reset
  logic [2:0] write_value;
  logic [2:0] bind_value;
  logic [3:0] drop_value;

  assign write_value = rst_n ? post_next : 3'd0;
  assign bind_value  = rst_n ? bind_next : 3'd0;
  assign drop_value  = rst_n ? count_sum[3:0] : 4'd0;

  // Gate the enable flags with the configuration write
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // Gate the done flags and the pick mask of each group of 16 queues
  // A group's clock runs only when a completion or a commit names one of its
  // queues, the only events that change its flags.
  logic [15:0] group_clk;

  for (genvar q = 0; q < 256; q++) begin : g_queue
    assign is_bind[q]   = bind_valid & (bind_queue == 8'(q));
    assign is_post[q]   = post_valid & (post_queue == 8'(q));
    assign is_commit[q] = commit_valid & (commit_queue == 8'(q));
    assign is_done[q]   = done_valid & (done_queue == 8'(q));
    assign is_drop[q]   = count_write & (count_queue == 8'(q));
    assign is_cfg[q]    = cfg_write & (reg_queue == 8'(q));

    // Load each pointer and the drop count behind its own clock gate
    logic       write_clk;
    logic       bind_clk;
    logic       retire_clk;
    logic       drop_clk;
    logic [2:0] write_stored;
    logic [2:0] bind_stored;
    logic [2:0] retire_stored;
    logic [3:0] drop_stored;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (is_post[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clock_gate u_bind_gate (
      .clk         (clk),
      .enable      (is_bind[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bind_clk)
    );

    clock_gate u_retire_gate (
      .clk         (clk),
      .enable      (is_commit[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (retire_clk)
    );

    clock_gate u_drop_gate (
      .clk         (clk),
      .enable      (is_drop[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (drop_clk)
    );

    always_ff @(posedge write_clk) begin
      write_stored <= write_value;
    end

    always_ff @(posedge bind_clk) begin
      bind_stored <= bind_value;
    end

    always_ff @(posedge retire_clk) begin
      retire_stored <= rst_n ? retire_stored + 3'd1 : 3'd0;
    end

    always_ff @(posedge drop_clk) begin
      drop_stored <= drop_value;
    end

    assign write_ptr[q]  = write_stored;
    assign bind_ptr[q]   = bind_stored;
    assign retire_ptr[q] = retire_stored;
    assign drop_low[q]   = drop_stored;

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        enable[q] <= 1'b0;
      end else if (is_cfg[q]) begin
        enable[q] <= reg_req_wdata[0];
      end
    end

    // Keep the done flags in order of age
    // Flag k belongs to slot retire_ptr + k, so flag 0 alone gives ready and
    // no mux by the retire pointer sits ahead of the pick. A commit moves the
    // flags down by one, and the committed slot comes back on top, set only
    // by a completion of that slot in the same cycle.
    logic [1:0] done_offset;
    logic [3:0] done_hit;
    logic [3:0] done_seen;
    logic [3:0] done_next;
    logic [1:0] retire_after;
    logic       ready_now;
    logic       ready_after;

    assign done_offset = done_slot - retire_ptr[q][1:0];
    assign done_hit    = is_done[q] ? (4'd1 << done_offset) : 4'd0;
    assign done_seen   = done_by_age[q] | done_hit;
    assign done_next   = is_commit[q] ? {done_hit[0], done_seen[3:1]} : done_seen;

    // Each queue keeps its flags in registers of its own, which the flag array
    // then reads, so that no array is written under several gated clocks.
    logic [3:0] done_stored;

    always_ff @(posedge group_clk[q / 16]) begin
      if (!rst_n) begin
        done_stored <= '0;
      end else begin
        done_stored <= done_next;
      end
    end

    assign done_by_age[q] = done_stored;

    assign ready[q] = done_by_age[q][0];

    // Give the next ready flag for the pick register
    // It equals done_next[0], with done_slot compared against both possible
    // oldest slots so that the offset subtraction stays off this path.
    assign retire_after  = retire_ptr[q][1:0] + 2'd1;
    assign ready_now     = done_by_age[q][0] | (is_done[q] & (done_slot == retire_ptr[q][1:0]));
    assign ready_after   = done_by_age[q][1] | (is_done[q] & (done_slot == retire_after));
    assign ready_next[q] = is_commit[q] ? ready_after : ready_now;
  end

  // Note a change of the ready flags or the retire pointers
  // The pick registers load a cycle after a completion or a commit, and once
  // after reset.
  logic ready_changed;
  logic ready_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_changed <= 1'b1;
    end else begin
      ready_changed <= done_valid | commit_valid;
    end
  end

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (ready_changed | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  // Pick the first ready queue of each group
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic        found;
    logic [3:0]  index;
    logic [15:0] group_next;
    logic [15:0] first_next;
    logic [15:0] first;
    logic [1:0]  slot;
    logic        group_event;

    // Gate the group on its completions and commits
    assign group_event = (done_valid & (done_queue[7:4] == 4'(g))) | (commit_valid & (commit_queue[7:4] == 4'(g)));

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_event | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    always_comb begin
      found = 1'b0;
      index = '0;
      for (int i = 15; i >= 0; i--) begin
        if (ready[16*g + i]) begin
          found = 1'b1;
          index = 4'(i);
        end
      end
    end

    always_ff @(posedge ready_clk) begin
      if (!rst_n) begin
        ready_group[g] <= 1'b0;
      end else begin
        ready_group[g] <= found;
      end
    end

    // Register the first ready queue one-hot, from the next ready flags
    // The mask is built a cycle ahead from the same inputs as the flags, so
    // only the AND-OR of the retire pointers is left before ready_slot.
    // Queue 0 of the group is marked when none is ready, like index.
    assign group_next    = ready_next[16*g +: 16];
    assign first_next[0] = group_next[0] | ~|group_next;

    for (genvar i = 1; i < 16; i++) begin : g_first
      assign first_next[i] = group_next[i] & ~|group_next[i-1:0];
    end

    always_ff @(posedge group_clk[g]) begin
      if (!rst_n) begin
        first <= 16'd1;
      end else begin
        first <= first_next;
      end
    end

    // Select the oldest slot through an AND-OR tree
    always_comb begin
      slot = '0;
      for (int i = 0; i < 16; i++) begin
        slot = slot | ({2{first[i]}} & retire_ptr[16*g + i][1:0]);
      end
    end

    always_ff @(posedge ready_clk) begin
      ready_index[4*g +: 4] <= index;
      ready_slot[2*g +: 2]  <= slot;
    end
  end

  // Sequence the macro
  // The per-packet read owns the macro in a first-beat handshake cycle. Other
  // accesses are loaded into the address register speculatively and issued
  // again when the next cycle shows that a first beat took the register.
  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    READ,
    WAIT,
    DATA,
    WRITE
  } step_t;

  step_t        step;
  logic         first_taken;
  logic         op_carry;
  logic         op_cfg;
  logic         op_write;
  logic [1:0]   op_field;
  logic         captured;
  logic [5:0]   op_device;
  logic         reg_pending;
  logic         reg_write_q;
  logic [7:0]   reg_queue_q;
  logic [1:0]   reg_field_q;
  logic [5:0]   reg_device_q;
  logic [7:0]   sweep_addr;
  logic         sweep_issued;
  logic         sweep_last;

  logic         seq_read;
  logic         seq_write;
  logic [7:0]   seq_addr;
  logic         mem_enable;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic [33:0]  row;

  assign carry_pop  = (step == IDLE) & ~reg_pending & ~carry_empty;

  // Take the register snapshot through the shared port
  // The flops and the carries waiting are sampled at one edge, and no carry
  // reaches the macro while the access holds the sequencer, before or after
  // its macro read.
  logic data_ready;

  assign data_ready = op_carry | captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_wait <= 1'b0;
      captured    <= 1'b0;
    end else if (step == IDLE) begin
      status_wait <= seq_read & reg_pending;
      captured    <= 1'b0;
    end else if (port_status) begin
      status_wait <= 1'b0;
      captured    <= 1'b1;
    end
  end
  assign sweep_last = sweep_issued & ~first_taken & (sweep_addr == 8'd255);

  always_comb begin
    seq_read  = 1'b0;
    seq_write = 1'b0;
    seq_addr  = op_queue;
    case (step)
      SWEEP: begin
        seq_write = ~sweep_last;
        seq_addr  = (sweep_issued && !first_taken) ? sweep_addr + 8'd1 : sweep_addr;
      end
      IDLE: begin
        seq_read = reg_pending | ~carry_empty;
        seq_addr = reg_pending ? reg_queue_q : carry_head;
      end
      READ: begin
        seq_read = first_taken;
      end
      DATA: begin
        seq_write = op_write & data_ready;
      end
      WRITE: begin
        seq_write = first_taken;
      end
      default: begin
      end
    endcase
  end

  // Hold the register access until the sequencer takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
    end else if (reg_req_valid) begin
      reg_pending <= 1'b1;
    end else if (step == IDLE) begin
      reg_pending <= 1'b0;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write_q  <= reg_req_write;
    reg_queue_q  <= reg_queue;
    reg_field_q  <= reg_field;
    reg_device_q <= reg_req_wdata[13:8];
  end

  // Step the sweep address after reset
  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      ((step == SWEEP) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_addr   <= '0;
      sweep_issued <= 1'b0;
    end else begin
      sweep_addr   <= seq_addr;
      sweep_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step        <= SWEEP;
      first_taken <= 1'b0;
    end else begin
      first_taken <= first_accept;
      case (step)
        SWEEP: begin
          if (sweep_last) begin
            step <= IDLE;
          end
        end
        IDLE: begin
          if (seq_read) begin
            step <= READ;
          end
        end
        READ: begin
          if (!first_taken) begin
            step <= WAIT;
          end
        end
        WAIT: begin
          step <= DATA;
        end
        DATA: begin
          if (data_ready) begin
            step <= op_write ? WRITE : IDLE;
          end
        end
        default: begin
          if (!first_taken) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  // Take the operation in IDLE
  logic op_clk;

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (step == IDLE),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_carry  <= ~reg_pending;
    op_cfg    <= reg_pending & reg_write_q & (reg_field_q == 2'd0);
    op_write  <= ~reg_pending | (reg_write_q & (reg_field_q == 2'd0));
    op_field  <= reg_field_q;
    op_queue  <= seq_addr;
    op_device <= reg_device_q;
  end

  // Drive the macro registers, the packet read first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= first_accept | seq_read | seq_write;
      mem_write  <= ~first_accept & seq_write;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= first_accept ? first_queue : seq_addr;
  end

  sram_256x128 u_sram (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Give the device of the binding queue
  assign bind_device = mem_rdata[13:8];

  // Register the row
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (step == WAIT),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= {mem_rdata[59:32], mem_rdata[13:8]};
  end

  // Build the changed row
  // The row is cleared in SWEEP and built in DATA, the two steps of the gate.
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      ((step == SWEEP) | (step == DATA)),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= '0;
    if (step == DATA) begin
      mem_wdata[59:32] <= op_carry ? row[33:6] + 28'd1 : row[33:6];
      mem_wdata[13:8]  <= op_cfg ? op_device : row[5:0];
    end
  end

  // Count the carries of the register queue still waiting
  logic       status_enable;
  logic [2:0] status_write;
  logic [2:0] status_bind;
  logic [2:0] status_retire;
  logic [3:0] status_drop;
  logic [2:0] status_carries;
  logic [2:0] carries;

  always_comb begin
    carries = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < carry_count && carry_entry[carry_rd_ptr + 2'(i)] == op_queue) begin
        carries = carries + 3'd1;
      end
    end
  end

  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (port_status),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_enable  <= port_enable;
    status_write   <= port_write;
    status_bind    <= port_bind;
    status_retire  <= port_retire;
    status_drop    <= port_drop;
    status_carries <= carries;
  end

  // Answer the register access
  logic [2:0]  unbound;
  logic [2:0]  held;
  logic [31:0] status_word;

  assign unbound     = status_write - status_bind;
  assign held        = status_write - status_retire;
  assign status_word = {18'd0, status_retire[1:0], 2'd0, status_bind[1:0], 1'b0, held, 1'b0, unbound};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_resp_valid <= 1'b0;
    end else begin
      reg_resp_valid <= (step == DATA) & ~op_carry & captured;
    end
  end

  logic resp_clk;

  clock_gate u_resp_gate (
    .clk         (clk),
    .enable      ((step == DATA) & captured),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    case (op_field)
      2'd0:    reg_resp_rdata <= {18'd0, row[5:0], 7'd0, status_enable};
      2'd1:    reg_resp_rdata <= {row[33:6] + 28'(status_carries), status_drop};
      default: reg_resp_rdata <= status_word;
    endcase
  end

endmodule
