// Buffer-order retirement

module retire (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Retire entries, indexed by AXI ID
  input  logic           entry_write,
  input  logic [5:0]     entry_id,
  input  logic [7:0]     entry_queue,
  input  logic [1:0]     entry_slot,
  input  logic [15:0]    entry_buf_id,
  input  logic [12:0]    entry_len,

  // Write responses
  input  logic           response_valid,
  output logic           response_ready,
  input  logic [5:0]     response_id,
  input  logic           response_error,
  output logic           id_free_valid,
  output logic [5:0]     id_free,

  // Ends without a write
  input  logic           drop_valid,
  output logic           drop_ready,
  input  logic [7:0]     drop_queue,
  input  logic [1:0]     drop_slot,
  input  logic [15:0]    drop_buf_id,
  input  logic [3:0]     drop_reason,

  // Queue state
  output logic [7:0]     retire_check_queue,
  input  logic [1:0]     retire_slot,
  input  logic [15:0]    ready_group,
  input  logic [63:0]    ready_index,
  input  logic [31:0]    ready_slot,
  output logic           commit_valid,
  output logic [7:0]     commit_queue,
  output logic           done_valid,
  output logic [7:0]     done_queue,
  output logic [1:0]     done_slot,

  // Buffer store
  output logic           complete_valid,
  output logic [7:0]     complete_queue,
  output logic [1:0]     complete_slot,
  output logic [63:0]    complete_data,
  input  logic           complete_ack,
  output logic           retire_valid,
  output logic [7:0]     retire_queue,
  output logic [1:0]     retire_read_slot,
  input  logic           retire_ack,
  input  logic [63:0]    retire_rdata,

  // Used records out
  output logic           used_valid,
  input  logic           used_ready,
  output logic [63:0]    used_data,

  // Counter events
  output logic           written_event,
  output logic           write_error_event
);

  // Store the retire entries
  localparam int ENTRIES = 32;

  logic [38:0] entry [ENTRIES];
  logic        entry_write_q;
  logic [4:0]  entry_id_q;
  logic [38:0] entry_data_q;

  // Register the entry write
  // The response of a burst follows its W beats, many cycles after this.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write_q <= 1'b0;
    end else begin
      entry_write_q <= entry_write;
    end
  end

  logic entry_q_clk;

  clock_gate u_entry_q_gate (
    .clk         (clk),
    .enable      (entry_write),
    .test_enable (scan_en),
    .gated_clk   (entry_q_clk)
  );

  always_ff @(posedge entry_q_clk) begin
    entry_id_q   <= entry_id[4:0];
    entry_data_q <= {entry_queue, entry_slot, entry_buf_id, entry_len};
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write_q && entry_id_q == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [38:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= entry_data_q;
    end

    assign entry[i] = stored;
  end

  // Take a completion into the next register, then hold it
  // The oldest slot of the next queue is read while it waits, so the held
  // completion decides in its first cycle and one completion a cycle can pass.
  logic         next_valid;
  logic [7:0]   next_queue;
  logic [1:0]   next_slot;
  logic [63:0]  next_record;
  logic         next_move;
  logic         held_valid;
  logic         held_first;
  logic [7:0]   held_queue;
  logic [1:0]   held_slot;
  logic [63:0]  held_record;
  logic         held_done;
  logic         take_response;
  logic         take_drop;
  logic [38:0]  response_entry;
  logic [7:0]   response_flags;

  assign next_move      = next_valid & (~held_valid | held_done);
  assign response_ready = ~next_valid | next_move;
  assign drop_ready     = ~next_valid & ~response_valid;
  assign take_response  = response_valid & response_ready;
  assign take_drop      = drop_valid & drop_ready;
  assign response_entry = entry[response_id[4:0]];
  assign response_flags = response_error ? 8'h94 : 8'h00;

  // Map the reason to the flag bits
  logic [3:0] drop_kind;

  always_comb begin
    if (drop_reason <= 4'd4) begin
      drop_kind = 4'b0001;
    end else if (drop_reason <= 4'd8) begin
      drop_kind = 4'b0010;
    end else begin
      drop_kind = 4'b0100;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
    end else begin
      next_valid <= take_response | take_drop | (next_valid & ~next_move);
      held_valid <= next_move | (held_valid & ~held_done);
      held_first <= next_move;
    end
  end

  // Open the next register's gate while a response or drop waits
  // The takes themselves come late, so they stay on the hold multiplexers.
  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (response_valid | drop_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (take_response) begin
      next_queue  <= response_entry[38:31];
      next_slot   <= response_entry[30:29];
      next_record <= {response_entry[38:31], response_flags, response_entry[28:13],
                      response_error ? 32'd0 : {19'd0, response_entry[12:0]}};
    end else if (take_drop) begin
      next_queue  <= drop_queue;
      next_slot   <= drop_slot;
      next_record <= {drop_queue, drop_reason, drop_kind, drop_buf_id, 32'd0};
    end
  end

  // Open the held register's gate while the next register is full
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (next_move) begin
      held_queue  <= next_queue;
      held_slot   <= next_slot;
      held_record <= next_record;
    end
  end

  // Return the AXI ID and count the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_free_valid     <= 1'b0;
      written_event     <= 1'b0;
      write_error_event <= 1'b0;
    end else begin
      id_free_valid     <= take_response;
      written_event     <= take_response & ~response_error;
      write_error_event <= take_response & response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (take_response) begin
      id_free <= response_id;
    end
  end

  // Count records owed to the used FIFO
  localparam int USED_DEPTH = 8;

  logic         stage1_valid;
  logic         stage1_direct;
  logic [63:0]  stage1_record;
  logic         stage2_valid;
  logic         stage2_direct;
  logic [63:0]  stage2_record;
  logic [3:0]   used_count;
  logic         used_pop;
  logic [3:0]   owed;
  logic         room;

  assign owed = used_count + 4'(stage1_valid) + 4'(stage2_valid) + 4'(retire_valid);
  assign room = (owed < 4'(USED_DEPTH - 1));

  // Issue the held completion directly when its slot is the oldest
  // The oldest slot is read for the next completion, before the commits of
  // its last two cycles there reach the queue state. Those of its queue are
  // counted beside it and added when it is held.
  logic       direct;
  logic       commit_now;
  logic [7:0] commit_now_queue;
  logic       commit_soon;
  logic       commit_late;
  logic [1:0] oldest;

  assign retire_check_queue = next_queue;
  assign oldest = retire_slot + 2'(commit_soon) + 2'(commit_late);
  assign direct = held_valid & held_first & (held_slot == oldest) & ~retire_ack & room;

  always_ff @(posedge clk) begin
    commit_soon <= commit_now & (commit_now_queue == next_queue);
    commit_late <= commit_valid & (commit_queue == next_queue);
  end

  // Otherwise write it into its slot
  logic writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (complete_ack) begin
      writing <= 1'b0;
    end else if (held_first && !direct) begin
      writing <= 1'b1;
    end
  end

  assign complete_valid = writing;
  assign complete_queue = held_queue;
  assign complete_slot  = held_slot;
  assign complete_data  = held_record;
  assign held_done      = direct | complete_ack;

  assign done_valid = complete_ack;
  assign done_queue = held_queue;
  assign done_slot  = held_slot;

  // Pick the first group with a ready queue
  // A commit reaches the queue state a cycle later and the group picks a
  // cycle after that, so a queue retired through its slot is masked for the
  // two cycles after its acknowledge.
  logic       pick_found;
  logic [7:0] pick;
  logic [1:0] pick_slot;
  logic       ack_1;
  logic       ack_2;
  logic [7:0] ack_queue_1;
  logic [7:0] ack_queue_2;
  logic [7:0] candidate;

  always_comb begin
    pick_found = 1'b0;
    pick       = '0;
    pick_slot  = '0;
    candidate  = '0;
    for (int g = 15; g >= 0; g--) begin
      candidate = {4'(g), ready_index[4*g +: 4]};
      if (ready_group[g] && !(ack_1 && ack_queue_1 == candidate) && !(ack_2 && ack_queue_2 == candidate)) begin
        pick_found = 1'b1;
        pick       = {4'(g), ready_index[4*g +: 4]};
        pick_slot  = ready_slot[2*g +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      ack_1        <= 1'b0;
      ack_2        <= 1'b0;
    end else begin
      ack_1 <= retire_ack;
      ack_2 <= ack_1;
      if (retire_ack) begin
        retire_valid <= 1'b0;
      end else if (!retire_valid && pick_found && room) begin
        retire_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!retire_valid) begin
      retire_queue     <= pick;
      retire_read_slot <= pick_slot;
    end
  end

  // Commit one record a cycle
  assign commit_now       = retire_ack | direct;
  assign commit_now_queue = retire_ack ? retire_queue : held_queue;

  // Register the commit for the queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    commit_queue <= commit_now_queue;
  end

  // Keep the acknowledged queues for the pick mask
  // A queue is read only with its own acknowledge bit.
  logic ack_clk_1;
  logic ack_clk_2;

  clock_gate u_ack_gate_1 (
    .clk         (clk),
    .enable      (retire_valid),
    .test_enable (scan_en),
    .gated_clk   (ack_clk_1)
  );

  clock_gate u_ack_gate_2 (
    .clk         (clk),
    .enable      (ack_1),
    .test_enable (scan_en),
    .gated_clk   (ack_clk_2)
  );

  always_ff @(posedge ack_clk_1) begin
    ack_queue_1 <= retire_queue;
  end

  always_ff @(posedge ack_clk_2) begin
    ack_queue_2 <= ack_queue_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= commit_now;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_direct <= ~retire_ack;
    stage2_direct <= stage1_direct;
  end

  // Stage the records of direct commits
  // A record is read only when it was committed directly, which needs
  // held_first in the cycle it is taken.
  logic stage1_clk;
  logic stage2_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (held_first),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_record <= held_record;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_record <= stage1_record;
  end

  // Queue the used records
  logic [63:0] used_head;
  logic        used_empty;

  gated_fifo #(
    .DEPTH (USED_DEPTH),
    .WIDTH (64)
  ) u_used_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stage2_valid),
    .push_data (stage2_direct ? stage2_record : retire_rdata),
    .pop       (used_pop),
    .head_data (used_head),
    .empty     (used_empty),
    .full      (),
    .count     (used_count)
  );

  // Drive the used port from an output and skid register pair
  // The FIFO pops only on the registered skid state, so used_ready reaches
  // no more than the two valid bits and the data load enables.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_free;

  assign used_pop = ~used_empty & ~skid_valid;
  assign out_free = ~used_valid | used_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        used_valid <= skid_valid | used_pop;
      end
      skid_valid <= ~out_free & (skid_valid | used_pop);
    end
  end

  // Clock the output register only while records move
  // With both valid bits low and the FIFO empty, the output register already
  // holds the FIFO head, so the idle port keeps its value with the gate shut.
  logic used_clk;
  logic skid_clk;

  clock_gate u_used_gate (
    .clk         (clk),
    .enable      (used_valid | skid_valid | ~used_empty | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk) begin
    if (out_free) begin
      used_data <= skid_valid ? skid_data : used_head;
    end
  end

  // Load the skid register on every pop
  // It is read only while its valid bit is set.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (used_pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= used_head;
  end

endmodule
