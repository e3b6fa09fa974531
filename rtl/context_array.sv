// Context array

module context_array #(
  parameter int NUM_CONTEXTS = 28
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        alloc_enable,
  output logic                        ctx_avail,
  output logic [5:0]                  ctx_next,
  input  logic                        ctx_take,
  input  logic                        release_valid,
  input  logic [5:0]                  release_ctx,
  input  logic                        free_valid,
  input  logic [5:0]                  free_ctx,
  output logic [7:0]                  busy_count,

  input  logic                        bind_valid,
  input  logic [5:0]                  bind_ctx,
  input  logic [7:0]                  bind_queue,
  input  logic [1:0]                  bind_slot,
  input  logic [15:0]                 bind_buf_id,
  input  logic [12:0]                 bind_pkt_len,
  input  logic [4:0]                  bind_blocks,
  input  logic [6:0]                  bind_first_block,
  input  logic [5:0]                  bind_device,
  input  logic [51:0]                 bind_page,
  input  logic [6:0]                  bind_offset,

  input  logic                        host_valid,
  input  logic [5:0]                  host_ctx,
  input  logic [39:0]                 host_page,

  input  logic [5:0]                  rd_ctx,
  output logic [7:0]                  rd_queue,
  output logic [1:0]                  rd_slot,
  output logic [15:0]                 rd_buf_id,
  output logic [12:0]                 rd_pkt_len,
  output logic [4:0]                  rd_blocks,
  output logic [6:0]                  rd_first_block,
  output logic [63:0]                 rd_host_addr,

  input  logic                        enter_valid,
  input  logic [7:0]                  enter_queue,
  input  logic                        lookup_valid,
  input  logic [5:0]                  lookup_device,
  input  logic [51:0]                 lookup_page,
  output logic [(NUM_CONTEXTS+7)/8-1:0]   merge_group,
  output logic [4*((NUM_CONTEXTS+7)/8)-1:0] queue_group_count,

  input  logic                        cmd_prepare,
  input  logic                        cmd_check,
  input  logic [5:0]                  cmd_device,
  input  logic [51:0]                 cmd_page,
  input  logic                        resolve_now,
  input  logic                        fault_now,
  input  logic                        reset_now,

  input  logic                        select_valid,
  input  logic [5:0]                  select_ctx,
  input  logic                        park_valid,
  input  logic                        park_request,
  input  logic                        requeue_valid,

  output logic                        cand_valid,
  output logic [5:0]                  cand_ctx,
  output logic [5:0]                  cand_device,
  output logic [51:0]                 cand_page,
  output logic [6:0]                  cand_offset,
  output logic [7:0]                  cand_queue,
  output logic [4:0]                  cand_blocks,
  input  logic                        cand_take,

  output logic                        emit_valid,
  output logic [5:0]                  emit_ctx,
  output logic [4:0]                  emit_blocks,
  input  logic                        emit_take
);

  localparam int N = NUM_CONTEXTS;
  localparam int GROUPS = (N + 7) / 8;

  // Context fields
  logic [7:0]  queue       [N];
  logic [1:0]  slot        [N];
  logic [15:0] buf_id      [N];
  logic [12:0] pkt_len     [N];
  logic [4:0]  blocks      [N];
  logic [6:0]  first_block [N];
  logic [5:0]  device      [N];
  logic [51:0] page        [N];
  logic [6:0]  offset      [N];
  logic [39:0] host        [N];

  // Context state
  logic [N-1:0] busy;
  logic [N-1:0] parked;
  logic [N-1:0] request_flag;
  logic [N-1:0] replay;
  logic [N-1:0] held;
  logic [N-1:0] end_pending;
  logic [N-1:0] cmd_match;

  function automatic logic [5:0] lowest(input logic [N-1:0] vector);
    lowest = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        lowest = 6'(i);
      end
    end
  endfunction

  // Write the fields at bind and at the end of a hit
  for (genvar i = 0; i < N; i++) begin : g_field
    logic        bind_clk;
    logic        host_clk;
    logic [7:0]  queue_q;
    logic [1:0]  slot_q;
    logic [15:0] buf_id_q;
    logic [12:0] pkt_len_q;
    logic [4:0]  blocks_q;
    logic [6:0]  first_block_q;
    logic [5:0]  device_q;
    logic [51:0] page_q;
    logic [6:0]  offset_q;
    logic [39:0] host_q;

    clock_gate u_bind_gate (
      .clk         (clk),
      .enable      (bind_valid && (bind_ctx == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (bind_clk)
    );

    clock_gate u_host_gate (
      .clk         (clk),
      .enable      (host_valid && (host_ctx == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (host_clk)
    );

    always_ff @(posedge bind_clk) begin
      queue_q       <= bind_queue;
      slot_q        <= bind_slot;
      buf_id_q      <= bind_buf_id;
      pkt_len_q     <= bind_pkt_len;
      blocks_q      <= bind_blocks;
      first_block_q <= bind_first_block;
      device_q      <= bind_device;
      page_q        <= bind_page;
      offset_q      <= bind_offset;
    end

    always_ff @(posedge host_clk) begin
      host_q <= host_page;
    end

    assign queue[i]       = queue_q;
    assign slot[i]        = slot_q;
    assign buf_id[i]      = buf_id_q;
    assign pkt_len[i]     = pkt_len_q;
    assign blocks[i]      = blocks_q;
    assign first_block[i] = first_block_q;
    assign device[i]      = device_q;
    assign page[i]        = page_q;
    assign offset[i]      = offset_q;
    assign host[i]        = host_q;
  end

  // Read port
  always_comb begin
    rd_queue       = '0;
    rd_slot        = '0;
    rd_buf_id      = '0;
    rd_pkt_len     = '0;
    rd_blocks      = '0;
    rd_first_block = '0;
    rd_host_addr   = '0;
    for (int i = 0; i < N; i++) begin
      if (rd_ctx == 6'(i)) begin
        rd_queue       = queue[i];
        rd_slot        = slot[i];
        rd_buf_id      = buf_id[i];
        rd_pkt_len     = pkt_len[i];
        rd_blocks      = blocks[i];
        rd_first_block = first_block[i];
        rd_host_addr   = {12'b0, host[i], offset[i], 5'b0};
      end
    end
  end

  // Allocate the lowest free context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_avail <= 1'b0;
      ctx_next  <= '0;
    end else begin
      ctx_avail <= alloc_enable && !ctx_take && !(&busy);
      ctx_next  <= lowest(~busy);
    end
  end

  // Count contexts in use
  logic count_change;
  logic busy_clk;

  assign count_change = ctx_take || release_valid || free_valid;

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (count_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_count + 8'(ctx_take) - 8'(release_valid) - 8'(free_valid);
    end
  end

  // Broadcast the queue at E3 and the key at E4, one copy for every eight contexts
  // The key copies come from the E3 registers, which keeps the buffer-store
  // output off them. In the cycle after a command's load they take the
  // command's key instead, so one comparator per context serves both.
  logic [7:0]  key_queue  [GROUPS];
  logic [5:0]  key_device [GROUPS];
  logic [51:0] key_page   [GROUPS];

  logic queue_clk;
  logic key_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (enter_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_valid || cmd_prepare),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    always_ff @(posedge queue_clk) begin
      key_queue[g] <= enter_queue;
    end

    always_ff @(posedge key_clk) begin
      if (cmd_prepare) begin
        key_device[g] <= cmd_device;
        key_page[g]   <= cmd_page;
      end else begin
        key_device[g] <= lookup_device;
        key_page[g]   <= lookup_page;
      end
    end
  end

  // Compare the key and the queue against every context
  logic [N-1:0] key_equal;
  logic [N-1:0] queue_held;

  for (genvar i = 0; i < N; i++) begin : g_compare
    assign key_equal[i]  = (key_device[i/8] == device[i]) && (key_page[i/8] == page[i]);
    assign queue_held[i] = held[i] && (key_queue[i/8] == queue[i]);
  end

  // Reduce each group of eight
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_reduce
    logic       group_merge;
    logic [3:0] group_count;

    always_comb begin
      group_merge = 1'b0;
      group_count = '0;
      for (int k = 0; k < 8; k++) begin
        if (g * 8 + k < N) begin
          group_merge = group_merge | (request_flag[g*8+k] & key_equal[g*8+k]);
          group_count = group_count + 4'(queue_held[g*8+k]);
        end
      end
    end

    always_ff @(posedge clk) begin
      merge_group[g] <= group_merge;
    end

    always_ff @(posedge count_clk) begin
      queue_group_count[4*g +: 4] <= group_count;
    end
  end

  // Keep the command's compare
  // Contexts bound after this compare cannot park before the command takes effect.
  logic match_clk;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (cmd_check),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    cmd_match <= key_equal;
  end

  // Pick the next replay, then fetch its fields
  logic       pick_valid;
  logic [5:0] pick_ctx;
  logic       pick_advance;
  logic       pick_load;

  assign pick_advance = pick_valid && (!cand_valid || cand_take);
  assign pick_load    = !pick_valid || pick_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= |replay;
      end
      if (pick_advance) begin
        cand_valid <= 1'b1;
      end else if (cand_take) begin
        cand_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_ctx <= lowest(replay);
    end
  end

  // Open the fetch on a waiting pick
  // The advance depends on cand_take, which is late, so it stays as the load enable behind the gate.
  logic cand_clk;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (pick_advance) begin
      cand_ctx <= pick_ctx;
      for (int i = 0; i < N; i++) begin
        if (pick_ctx == 6'(i)) begin
          cand_device <= device[i];
          cand_page   <= page[i];
          cand_offset <= offset[i];
          cand_queue  <= queue[i];
          cand_blocks <= blocks[i];
        end
      end
    end
  end

  // Pick the next fault end, then fetch its block count
  logic       end_pick_valid;
  logic [5:0] end_pick_ctx;
  logic       end_advance;
  logic       end_load;

  assign end_advance = end_pick_valid && (!emit_valid || emit_take);
  assign end_load    = !end_pick_valid || end_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pick_valid <= 1'b0;
      emit_valid     <= 1'b0;
    end else begin
      if (end_load) begin
        end_pick_valid <= |end_pending;
      end
      if (end_advance) begin
        emit_valid <= 1'b1;
      end else if (emit_take) begin
        emit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_load) begin
      end_pick_ctx <= lowest(end_pending);
    end
  end

  logic emit_clk;

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (end_pick_valid),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (end_advance) begin
      emit_ctx <= end_pick_ctx;
      for (int i = 0; i < N; i++) begin
        if (end_pick_ctx == 6'(i)) begin
          emit_blocks <= blocks[i];
        end
      end
    end
  end

  // Decode the context of the E6 lookup into registers, for the park write at E7
  logic [N-1:0] select;
  logic         select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar i = 0; i < N; i++) begin : g_select
    always_ff @(posedge select_clk) begin
      select[i] <= select_ctx == 6'(i);
    end
  end

  // Isolate the lowest waiting context
  logic [N-1:0] replay_first;
  logic [N-1:0] end_first;

  assign replay_first = replay & (~replay + 1'b1);
  assign end_first    = end_pending & (~end_pending + 1'b1);

  // Update the state of each context
  for (genvar i = 0; i < N; i++) begin : g_state
    logic taken;
    logic freed;
    logic parks;
    logic requeues;
    logic faulted;
    logic resumed;
    logic picked;
    logic end_picked;
    logic entered;
    logic emitted;

    assign taken      = ctx_take && (ctx_next == 6'(i));
    assign freed      = (release_valid && (release_ctx == 6'(i))) || (free_valid && (free_ctx == 6'(i)));
    assign parks      = park_valid && select[i];
    assign requeues   = requeue_valid && select[i];
    assign faulted    = parked[i] && fault_now && cmd_match[i];
    assign resumed    = parked[i] && !faulted && (reset_now || (resolve_now && cmd_match[i]));
    assign picked     = pick_load && replay_first[i];
    assign end_picked = end_load && end_first[i];
    assign entered    = cand_take && (cand_ctx == 6'(i));
    assign emitted    = emit_take && (emit_ctx == 6'(i));

    always_ff @(posedge clk) begin
      if (!rst_n || freed) begin
        busy[i]         <= 1'b0;
        parked[i]       <= 1'b0;
        request_flag[i] <= 1'b0;
        replay[i]       <= 1'b0;
        held[i]         <= 1'b0;
        end_pending[i]  <= 1'b0;
      end else begin
        if (taken) begin
          busy[i] <= 1'b1;
        end

        if (parks) begin
          parked[i] <= 1'b1;
        end else if (faulted || resumed) begin
          parked[i] <= 1'b0;
        end

        if (parks && park_request) begin
          request_flag[i] <= 1'b1;
        end else if (reset_now || ((resolve_now || fault_now) && cmd_match[i])) begin
          request_flag[i] <= 1'b0;
        end

        if (requeues || resumed) begin
          replay[i] <= 1'b1;
        end else if (picked) begin
          replay[i] <= 1'b0;
        end

        if (faulted) begin
          end_pending[i] <= 1'b1;
        end else if (end_picked) begin
          end_pending[i] <= 1'b0;
        end

        if (parks || requeues) begin
          held[i] <= 1'b1;
        end else if (entered || emitted) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

endmodule
