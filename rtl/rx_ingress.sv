// Packet stream ingress

module rx_ingress #(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Packet stream
  input  logic           rx_axis_tvalid,
  output logic           rx_axis_tready,
  input  logic [255:0]   rx_axis_tdata,
  input  logic [7:0]     rx_axis_tdest,
  input  logic [15:0]    rx_axis_tuser,

  // Context allocation
  input  logic           ctx_avail,
  input  logic [5:0]     ctx_next,
  output logic           ctx_take,
  output logic           ctx_spare,
  output logic           first_accept,

  // Staging writes
  input  logic           write_half,
  output logic           wr_valid,
  output logic [8:0]     wr_line,
  output logic [511:0]   wr_data,
  output logic           wr_single,

  // Hot queue state, read at E1
  input  logic           hot_enable,
  input  logic           hot_buffer_posted,
  input  logic [1:0]     hot_bind_slot,

  // Bind, registered at E2
  output logic           bind_valid,
  output logic [5:0]     bind_ctx,
  output logic [7:0]     bind_queue,
  output logic [1:0]     bind_slot,
  output logic [12:0]    bind_pkt_len,
  output logic [4:0]     bind_blocks,
  output logic [6:0]     bind_first_block,

  // Packets without a buffer, registered at E2
  output logic           nobuf_valid,
  output logic [7:0]     nobuf_queue,
  output logic           release_valid,
  output logic [5:0]     release_ctx,
  output logic [7:0]     nobuf_tag,
  output logic [6:0]     nobuf_first_block,
  output logic [4:0]     nobuf_blocks,
  output logic           rx_packet,

  // Block frees
  input  logic           discard_room,
  input  logic           block_free_valid,
  input  logic [6:0]     block_free,
  output logic [7:0]     blocks_free,

  // Staging progress and block links
  output logic [7:0]     staged_packets,
  output logic [5:0]     staged_lines,
  output logic [5:0]     staging_ctx,
  output logic [NUM_CONTEXTS-1:0] staged_ctx,
  input  logic [6:0]     link_rd_block_a,
  output logic [6:0]     link_rd_a,
  input  logic [6:0]     link_rd_block_b,
  output logic [6:0]     link_rd_b
);

  // Stream control state
  logic         expect_first;
  logic         held_valid;
  logic [5:0]   held_ctx;
  logic [7:0]   avail;
  logic [6:0]   beat_index;
  logic [12:0]  pkt_len;
  logic         line_slot;
  logic [7:0]   packet_seq;

  logic         accept;
  logic         accept_first;
  logic [6:0]   last_index;
  logic         beat_last;

  assign accept       = rx_axis_tvalid & rx_axis_tready;
  assign accept_first = accept & expect_first;
  assign first_accept = accept_first;

  // Find the last beat of the packet
  assign last_index = 7'((pkt_len - 13'd1) >> 5);
  assign beat_last  = ~expect_first & (beat_index == last_index);

  // Prefetch a context
  // ctx_avail may be stale in the cycle after a take, so one context is
  // taken ahead and held. That keeps a first beat acceptable every second cycle.
  logic take_last;

  assign ctx_take = ctx_avail & ~held_valid & ~take_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      take_last  <= 1'b0;
    end else begin
      take_last <= ctx_take;
      if (ctx_take) begin
        held_valid <= 1'b1;
      end else if (accept_first) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_take) begin
      held_ctx <= ctx_next;
    end
  end

  assign ctx_spare = held_valid;

  // Count free unreserved blocks
  // A first beat reserves 16 blocks at once and returns the unneeded ones at
  // E3, so the acceptance test never waits for the length decode.
  logic [4:0]   return_blocks;
  logic         return_valid;
  logic [7:0]   avail_sum;
  logic         blocks_ok;

  // Count a freed block when the list takes it, a cycle after the free
  logic free_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_taken <= 1'b0;
    end else begin
      free_taken <= block_free_valid;
    end
  end

  assign avail_sum = avail + 8'(free_taken) + (return_valid ? 8'(5'd16 - return_blocks) : 8'd0);
  assign blocks_ok = (avail_sum >= 8'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= 8'd128;
    end else if (accept_first) begin
      avail <= avail_sum - 8'd16;
    end else begin
      avail <= avail_sum;
    end
  end

  // Decide the next ready
  logic ready_for_first;
  logic ready_idle;
  logic ready_after;

  assign ready_for_first = (held_valid | ctx_take) & blocks_ok & discard_room;
  assign ready_idle      = expect_first ? ready_for_first : 1'b1;
  assign ready_after     = (expect_first | ~beat_last) ? 1'b1 : ready_for_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_axis_tready <= 1'b0;
    end else begin
      rx_axis_tready <= accept ? ready_after : ready_idle;
    end
  end

  // Track beats within the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      beat_index   <= '0;
      line_slot    <= 1'b0;
      packet_seq   <= '0;
    end else if (accept) begin
      expect_first <= beat_last;
      beat_index   <= expect_first ? 7'd1 : beat_index + 7'd1;
      if (expect_first) begin
        packet_seq <= packet_seq + 8'd1;
      end
      if (beat_last || (~expect_first & beat_index[0])) begin
        line_slot <= ~line_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      pkt_len <= rx_axis_tuser[12:0];
    end
  end

  // Store beats in the line ring
  // One line assembles while the other waits at most a cycle for its half.
  logic [255:0] ring [4];
  logic [1:0]   ring_slot;

  assign ring_slot = {line_slot, expect_first ? 1'b0 : beat_index[0]};

  // Select the ring line of the next beat from registers alone
  // Each ring line loads through eight gates of 32 registers, so that a gate stands among its
  // registers with a short branch below it, and its enable takes rx_axis_tvalid through one AND.
  // One gate of 256 registers ran about 240 ps ahead of them and missed setup by 43 to 79 ps
  // (r32b to r32d). ring_select[i] equals rx_axis_tready & (ring_slot == i) in every cycle.
  logic [3:0] ring_select;
  logic       ready_next;
  logic       expect_first_next;
  logic       beat_odd_next;
  logic       line_slot_next;
  logic [1:0] ring_slot_next;

  assign ready_next        = accept ? ready_after : ready_idle;
  assign expect_first_next = accept ? beat_last : expect_first;
  assign beat_odd_next     = accept ? (expect_first | ~beat_index[0]) : beat_index[0];
  assign line_slot_next    = (accept & (beat_last | (~expect_first & beat_index[0]))) ? ~line_slot : line_slot;
  assign ring_slot_next    = {line_slot_next, expect_first_next ? 1'b0 : beat_odd_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_select <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ring_select[i] <= ready_next & (ring_slot_next == 2'(i));
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ring
    logic ring_en;
    logic [255:0] beat;

    assign ring_en = rx_axis_tvalid & ring_select[i];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic lane_clk;

      clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_en),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      // Each lane keeps its word in registers of its own, which the beat
      // then reads, so that no vector is written under several gated clocks.
      logic [31:0] lane_data;

      always_ff @(posedge lane_clk) begin
        lane_data <= rx_axis_tdata[lane*32 +: 32];
      end

      assign beat[lane*32 +: 32] = lane_data;
    end

    assign ring[i] = beat;
  end

  // Register the accepted beat
  logic         beat_valid;
  logic         beat_first;
  logic         beat_end;
  logic         beat_line_done;
  logic [6:0]   beat_number;
  logic         beat_slot;
  logic [7:0]   beat_tag;
  logic [5:0]   beat_ctx;
  logic [7:0]   first_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_first     <= expect_first;
      beat_end       <= beat_last;
      beat_line_done <= beat_last | (~expect_first & beat_index[0]);
      beat_number    <= expect_first ? 7'd0 : beat_index;
      beat_slot      <= line_slot;
    end
    if (accept_first) begin
      beat_tag    <= packet_seq;
      beat_ctx    <= held_ctx;
      first_queue <= rx_axis_tdest;
    end
  end


  // Allocate a block every eighth beat
  logic         alloc;
  logic [6:0]   alloc_block;
  logic [6:0]   cur_block;
  logic [6:0]   line_block;
  logic [7:0]   fifo_count;
  logic [6:0]   link_copy [4];

  assign alloc      = beat_valid & (beat_number[2:0] == 3'd0);
  assign line_block = alloc ? alloc_block : cur_block;
  assign blocks_free = fifo_count;

  index_fifo #(
    .DEPTH (128)
  ) u_block_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (block_free_valid),
    .push_index (block_free),
    .pop        (alloc),
    .head_index (alloc_block),
    .head_copy  (link_copy),
    .second_index (),
    .empty      (),
    .count      (fifo_count)
  );

  logic alloc_clk;

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    cur_block <= alloc_block;
  end

  // Link the blocks of a packet
  logic [6:0] link [128];

  for (genvar b = 0; b < 128; b++) begin : g_link
    logic link_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc && !beat_first && cur_block == 7'(b)),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    logic [6:0] stored;

    always_ff @(posedge link_clk) begin
      stored <= link_copy[b / 32];
    end

    assign link[b] = stored;
  end

  assign link_rd_a = link[link_rd_block_a];
  assign link_rd_b = link[link_rd_block_b];

  // Queue completed lines for the staging write
  // A completed line is written in its own cycle when the half matches and
  // the queue is empty. With a ring of two lines a line must be written
  // within two cycles of its last beat, before the line after next lands.
  localparam int LINE_ENTRY = 1 + 9 + 1 + 1 + 1;

  logic                  line_push;
  logic [LINE_ENTRY-1:0] line_entry;
  logic [LINE_ENTRY-1:0] queue_head;
  logic [LINE_ENTRY-1:0] line_head;
  logic                  line_empty;
  logic                  line_pop;
  logic                  queue_push;
  logic                  queue_pop;

  logic        head_slot;
  logic [8:0]  head_line;
  logic        head_single;
  logic        head_first;
  logic        head_end;

  assign line_push  = beat_valid & beat_line_done;
  assign line_entry = {beat_slot, line_block, beat_number[2:1], ~beat_number[0], beat_number[6:1] == 6'd0, beat_end};
  assign line_head  = line_empty ? line_entry : queue_head;
  assign {head_slot, head_line, head_single, head_first, head_end} = line_head;
  assign line_pop   = (~line_empty | line_push) & (head_line[0] == write_half);
  assign queue_push = line_push & ~(line_empty & line_pop);
  assign queue_pop  = ~line_empty & line_pop;

  flop_fifo #(
    .DEPTH (2),
    .WIDTH (LINE_ENTRY)
  ) u_line_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (line_entry),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (line_empty),
    .full      (),
    .count     ()
  );

  assign wr_valid  = line_pop;
  assign wr_line   = head_line;
  assign wr_single = head_single;
  assign wr_data   = {ring[{head_slot, 1'b1}], ring[{head_slot, 1'b0}]};

  // Count staged lines and packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_packets <= '0;
      staged_lines   <= '0;
    end else if (line_pop) begin
      if (head_end) begin
        staged_packets <= staged_packets + 8'd1;
        staged_lines   <= '0;
      end else begin
        staged_lines <= head_first ? 6'd1 : staged_lines + 6'd1;
      end
    end
  end

  // Mark each context whose packet is wholly staged
  // A flag does not wrap like the packet count, so a context parked while
  // any number of packets pass still finds its data staged. Both events are
  // registered first, which keeps the fanout off the staging write. A first
  // beat taking the context clears the flag ahead of a set in the same cycle.
  localparam int CTX_BITS = $clog2(NUM_CONTEXTS);

  logic       pop_q;
  logic       pop_end_q;
  logic [5:0] pop_ctx;
  logic       first_q;
  logic [5:0] first_ctx_q;

  // Keep the contexts of the packets in staging order
  // Lines of at most two packets wait between the beat register and the
  // staging write, so four entries are ample.
  flop_fifo #(
    .DEPTH (4),
    .WIDTH (6)
  ) u_ctx_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid & beat_first),
    .push_data (beat_ctx),
    .pop       (pop_end_q),
    .head_data (pop_ctx),
    .empty     (),
    .full      (),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q     <= 1'b0;
      pop_end_q <= 1'b0;
      first_q   <= 1'b0;
    end else begin
      pop_q     <= line_pop;
      pop_end_q <= line_pop & head_end;
      first_q   <= beat_valid & beat_first;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_q) begin
      staging_ctx <= pop_ctx;
    end
  end

  // Gate the staged flags on their two events
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (first_q | pop_end_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_staged
    always_ff @(posedge staged_clk) begin
      if (!rst_n) begin
        staged_ctx[c] <= 1'b0;
      end else if (first_q && first_ctx_q[CTX_BITS-1:0] == CTX_BITS'(c)) begin
        staged_ctx[c] <= 1'b0;
      end else if (pop_end_q && pop_ctx[CTX_BITS-1:0] == CTX_BITS'(c)) begin
        staged_ctx[c] <= 1'b1;
      end
    end
  end

  // Register the E1 packet fields
  logic [12:0] len_e1;
  logic [4:0]  blocks_e1;

  assign len_e1    = pkt_len;
  assign blocks_e1 = 5'((len_e1 + 13'd255) >> 8);

  // Decide the bind at E2
  // A register of its own carries the first-beat valid, which keeps
  // beat_valid and beat_first off the late queue state.
  logic bind_ok;
  logic first_valid;

  assign bind_ok = hot_enable & hot_buffer_posted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= accept_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_valid    <= 1'b0;
      nobuf_valid   <= 1'b0;
      release_valid <= 1'b0;
      rx_packet     <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      bind_valid    <= first_valid & bind_ok;
      nobuf_valid   <= first_valid & ~bind_ok;
      release_valid <= first_valid & ~bind_ok;
      rx_packet     <= first_valid;
      return_valid  <= first_valid;
    end
  end

  // Load the E2 fields on a first beat
  // first_ctx_q is read only while first_q is set, a cycle after this load.
  logic bind_clk;

  clock_gate u_bind_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_first),
    .test_enable (scan_en),
    .gated_clk   (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    first_ctx_q       <= beat_ctx;
    bind_ctx          <= beat_ctx;
    bind_queue        <= first_queue;
    bind_slot         <= hot_bind_slot;
    bind_pkt_len      <= len_e1;
    bind_blocks       <= blocks_e1;
    bind_first_block  <= alloc_block;
    return_blocks     <= blocks_e1;
    nobuf_queue       <= first_queue;
    release_ctx       <= beat_ctx;
    nobuf_tag         <= beat_tag;
    nobuf_first_block <= alloc_block;
    nobuf_blocks      <= blocks_e1;
  end

endmodule
