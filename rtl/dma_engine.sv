// Host write engine

module dma_engine #(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // End channel
  input  logic           end_valid,
  input  logic [5:0]     end_ctx,
  input  logic           end_write,
  input  logic [3:0]     end_reason,
  input  logic [63:0]    end_addr,
  input  logic           end_write_soon,

  // Burst facts of each bound context
  input  logic           bind_valid,
  input  logic [5:0]     bind_ctx,
  input  logic [12:0]    bind_pkt_len,
  input  logic [6:0]     bind_first_block,

  // Context read
  output logic [5:0]     rd_ctx,
  input  logic [7:0]     rd_queue,
  input  logic [1:0]     rd_slot,
  input  logic [15:0]    rd_buf_id,
  input  logic [12:0]    rd_pkt_len,
  input  logic [4:0]     rd_blocks,
  input  logic [6:0]     rd_first_block,
  input  logic [63:0]    rd_host_addr,

  // Host write address
  output logic           dma_awvalid,
  input  logic           dma_awready,
  output logic [5:0]     dma_awid,
  output logic [63:0]    dma_awaddr,
  output logic [7:0]     dma_awlen,

  // Host write data
  output logic           dma_wvalid,
  input  logic           dma_wready,
  output logic [255:0]   dma_wdata,
  output logic [31:0]    dma_wstrb,
  output logic           dma_wlast,

  // Host write response
  input  logic           dma_bvalid,
  output logic           dma_bready,
  input  logic [5:0]     dma_bid,
  input  logic [1:0]     dma_bresp,

  // Retire entries and completions
  output logic           entry_write,
  output logic [5:0]     entry_id,
  output logic [7:0]     entry_queue,
  output logic [1:0]     entry_slot,
  output logic [15:0]    entry_buf_id,
  output logic [12:0]    entry_len,
  output logic           response_valid,
  input  logic           response_ready,
  output logic [5:0]     response_id,
  output logic           response_error,
  input  logic           id_free_valid,
  input  logic [5:0]     id_free,
  output logic           drop_valid,
  input  logic           drop_ready,
  output logic [7:0]     drop_queue,
  output logic [1:0]     drop_slot,
  output logic [15:0]    drop_buf_id,
  output logic [3:0]     drop_reason,
  output logic           drop_count_valid,
  output logic [7:0]     drop_count_queue,
  input  logic           drop_room,

  // Packets without a buffer
  input  logic           nobuf_valid,
  input  logic [7:0]     nobuf_tag,
  input  logic [6:0]     nobuf_first_block,
  input  logic [4:0]     nobuf_blocks,
  output logic           discard_room,

  // Staging reads
  input  logic           write_half,
  output logic           rd_valid,
  output logic [8:0]     rd_line,
  input  logic           rd_data_valid,
  input  logic [511:0]   rd_data,

  // Staging progress and block links
  input  logic [7:0]     staged_packets,
  input  logic [5:0]     staged_lines,
  input  logic [5:0]     staging_ctx,
  input  logic [NUM_CONTEXTS-1:0] staged_ctx,
  output logic [6:0]     link_rd_block_a,
  input  logic [6:0]     link_rd_a,
  output logic [6:0]     link_rd_block_b,
  input  logic [6:0]     link_rd_b,
  output logic           block_free_valid,
  output logic [6:0]     block_free,

  // Context free
  output logic           free_valid,
  output logic [5:0]     free_ctx,

  // Invalidate completion
  input  logic           sync_req,
  output logic           sync_done
);

  // Keep the burst facts of each context
  localparam int CTX_BITS = $clog2(NUM_CONTEXTS);

  logic [6:0]          beats_table [NUM_CONTEXTS];
  logic [6:0]          first_table [NUM_CONTEXTS];
  logic [4:0]          len_table   [NUM_CONTEXTS];
  logic                beats_write;
  logic [CTX_BITS-1:0] beats_ctx;
  logic [6:0]          bind_beats;
  logic [6:0]          bind_first;
  logic [4:0]          bind_len_low;

  // Write the table a cycle after the bind, long before the context ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_write <= 1'b0;
    end else begin
      beats_write <= bind_valid;
    end
  end

  // Register the burst facts of each bind
  logic bind_clk;

  clock_gate u_bind_gate (
    .clk         (clk),
    .enable      (bind_valid),
    .test_enable (scan_en),
    .gated_clk   (bind_clk)
  );

  always_ff @(posedge bind_clk) begin
    beats_ctx    <= bind_ctx[CTX_BITS-1:0];
    bind_beats   <= 7'((bind_pkt_len - 13'd1) >> 5);
    bind_first   <= bind_first_block;
    bind_len_low <= bind_pkt_len[4:0];
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_beats
    logic beats_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beats_write && beats_ctx == CTX_BITS'(c)),
      .test_enable (scan_en),
      .gated_clk   (beats_clk)
    );

    logic [6:0] stored_beats;
    logic [6:0] stored_first;
    logic [4:0] stored_len;

    always_ff @(posedge beats_clk) begin
      stored_beats <= bind_beats;
      stored_first <= bind_first;
      stored_len   <= bind_len_low;
    end

    assign beats_table[c] = stored_beats;
    assign first_table[c] = stored_first;
    assign len_table[c]   = stored_len;
  end

  // Queue the ends
  localparam int END_BITS = $clog2(NUM_CONTEXTS) + 1;

  // A write end goes straight into the AW registers whenever they have room,
  // ahead of writes that wait, since the order of bursts is free. Every other
  // step of an end runs a cycle later from a registered copy. Writes and ends
  // without a write queue apart, so a hit never waits behind a drop.
  logic                 copy_valid;
  logic [5:0]           copy_ctx;
  logic                 copy_write;
  logic [3:0]           copy_reason;

  logic                 write_push;
  logic [CTX_BITS-1:0]  write_head;
  logic                 write_empty;
  logic                 write_pop;

  assign write_push = copy_valid & copy_write;

  gated_fifo #(
    .DEPTH (NUM_CONTEXTS),
    .WIDTH (CTX_BITS)
  ) u_write_end_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_push),
    .push_data (copy_ctx[CTX_BITS-1:0]),
    .pop       (write_pop),
    .head_data (write_head),
    .empty     (write_empty),
    .full      (),
    .count     ()
  );

  logic                 drop_push;
  logic [CTX_BITS+3:0]  drop_head;
  logic                 drop_empty;
  logic                 drop_pop;
  logic [CTX_BITS-1:0]  drop_head_ctx;
  logic [3:0]           drop_head_reason;

  assign drop_push = copy_valid & ~copy_write;
  assign {drop_head_ctx, drop_head_reason} = drop_head;

  gated_fifo #(
    .DEPTH (NUM_CONTEXTS),
    .WIDTH (CTX_BITS + 4)
  ) u_drop_end_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (drop_push),
    .push_data ({copy_ctx[CTX_BITS-1:0], copy_reason}),
    .pop       (drop_pop),
    .head_data (drop_head),
    .empty     (drop_empty),
    .full      (),
    .count     ()
  );

  // Decide the dispatch
  logic        id_empty;
  logic [4:0]  id_head;
  logic [4:0]  id_second;
  logic [5:0]  id_count;
  logic        id_pop;
  logic [4:0]  id_next;
  logic        id_ok;
  logic        post_head;
  logic        end_skid_valid;
  logic        post_skid_valid;
  logic [3:0]  discard_count;
  logic        post_valid;
  logic        bypass;
  logic        dispatch_write;

  // A burst posted in this cycle takes the head ID, so a new one takes the next
  assign id_pop         = post_valid;
  assign id_next        = id_pop ? id_second : id_head;
  assign id_ok          = id_pop ? (id_count >= 6'd2) : ~id_empty;
  assign bypass         = end_valid & end_write & ~end_skid_valid & id_ok;
  assign write_pop      = dispatch_write;

  // Dispatch a waiting write only into a cycle that no end can take
  // end_write_soon covers every end that can write in this cycle. The post of
  // the next cycle then finds the post skid free, whatever end it meets.
  assign dispatch_write = ~write_empty & ~end_write_soon & ~post_skid_valid & ~post_head & id_ok;

  // Register the end copy and the write post stage
  logic       post_bypassed;
  logic       post_overtook;
  logic [5:0] post_ctx;
  logic [5:0] drop_next_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      copy_valid <= end_valid & ~bypass;
      post_valid <= bypass | dispatch_write;
    end
  end

  // Mark a bypass that went ahead of older writes
  always_ff @(posedge clk) begin
    post_bypassed <= bypass;
    post_overtook <= bypass & ~(write_empty & ~write_push) & ~sync_req;
  end

  // Copy each end given
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_ctx    <= end_ctx;
    copy_write  <= end_write;
    copy_reason <= end_reason;
  end

  // Register the context read by the next cycle
  // A write posted takes the context port, else the head drop does. The
  // port has a register of its own, apart from the local copy.
  logic [5:0] port_ctx;

  always_ff @(posedge clk) begin
    if (bypass) begin
      post_ctx <= end_ctx;
      port_ctx <= end_ctx;
    end else if (dispatch_write) begin
      post_ctx <= 6'(write_head);
      port_ctx <= 6'(write_head);
    end else begin
      post_ctx <= drop_next_ctx;
      port_ctx <= drop_next_ctx;
    end
  end

  // Hold the head drop until the context port and retirement are free
  // A drop also waits a cycle when a packet without a buffer takes the
  // discard FIFO.
  logic       drop_post_valid;
  logic [3:0] drop_post_reason;
  logic       post_drop;

  assign drop_pop  = ~drop_empty & (~drop_post_valid | post_drop);
  assign post_drop = drop_post_valid & ~post_valid & ~nobuf_valid & (~drop_valid | drop_ready) &
                     (discard_count < 4'd5) & drop_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_post_valid <= 1'b0;
    end else begin
      drop_post_valid <= drop_pop | (drop_post_valid & ~post_drop);
    end
  end

  // Look up the burst length of a write taken from the queue
  logic [6:0] post_beats;

  always_ff @(posedge clk) begin
    post_beats <= beats_table[write_head];
  end

  // Keep the context of a drop that waits behind writes
  logic [5:0] drop_wait_ctx;

  assign drop_next_ctx = drop_pop ? 6'(drop_head_ctx) : drop_wait_ctx;

  always_ff @(posedge clk) begin
    drop_wait_ctx <= drop_next_ctx;
    if (drop_pop) begin
      drop_post_reason <= drop_head_reason;
    end
  end

  assign rd_ctx = port_ctx;

  // Take an AXI ID
  index_fifo #(
    .DEPTH (32)
  ) u_id_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (id_free_valid),
    .push_index (id_free[4:0]),
    .pop        (id_pop),
    .head_index (id_head),
    .head_copy  (),
    .second_index (id_second),
    .empty      (id_empty),
    .count      (id_count)
  );

  // Load the write address into the output register or a skid register
  // An end that can write takes the output register whenever it is empty or
  // sends in this cycle, so a hit is never held behind a queued write, and
  // waits in the end skid otherwise. A post from the end queue takes the output
  // register only in a cycle without such an end, and waits in the post skid
  // otherwise. The order of bursts is free. A bypass needs an empty end skid
  // and a dispatch an empty post skid, so neither skid is ever loaded twice.
  // awready reaches the valid bits and the selects of the output register.
  logic        aw_out_free;
  logic        aw_take_end_skid;
  logic        aw_take_end;
  logic        aw_take_post_skid;
  logic        aw_take_post;
  logic        aw_clk;
  logic        end_skid_clk;
  logic        post_skid_clk;
  logic [4:0]  end_skid_id;
  logic [63:0] end_skid_addr;
  logic [6:0]  end_skid_beats;
  logic [5:0]  end_skid_ctx;
  logic [4:0]  post_skid_id;
  logic [63:0] post_skid_addr;
  logic [6:0]  post_skid_beats;
  logic [5:0]  post_skid_ctx;
  logic [6:0]  end_beats;

  assign post_head         = post_valid & ~post_bypassed;
  assign end_beats         = beats_table[end_ctx[CTX_BITS-1:0]];
  assign aw_out_free       = ~dma_awvalid | dma_awready;
  assign aw_take_end_skid  = aw_out_free & end_skid_valid;
  assign aw_take_end       = aw_out_free & ~end_skid_valid & end_write_soon;
  assign aw_take_post_skid = aw_out_free & ~end_skid_valid & ~end_write_soon & post_skid_valid;
  assign aw_take_post      = aw_out_free & ~end_skid_valid & ~end_write_soon & ~post_skid_valid & post_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_awvalid     <= 1'b0;
      end_skid_valid  <= 1'b0;
      post_skid_valid <= 1'b0;
    end else begin
      dma_awvalid     <= ~aw_out_free | end_skid_valid | bypass |
                         (~end_write_soon & (post_skid_valid | post_head));
      end_skid_valid  <= ~aw_out_free & (end_skid_valid | bypass);
      post_skid_valid <= (post_skid_valid & ~aw_take_post_skid) | (post_head & ~aw_take_post);
    end
  end

  // Open the output gate on registered state alone
  // The gate's clock runs ahead of the registers, so awready would miss its
  // enable. The gate opens whenever a burst can reach the output register.
  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (~dma_awvalid | end_skid_valid | end_write_soon | post_skid_valid | post_head),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  // Pick the address with one-hot selects
  // The end and host addresses come late, so each meets a single AND-OR whose
  // selects come from registers and awready.
  always_ff @(posedge aw_clk) begin
    dma_awaddr <= ({64{aw_take_end_skid}} & end_skid_addr) |
                  ({64{aw_take_end}} & end_addr) |
                  ({64{aw_take_post_skid}} & post_skid_addr) |
                  ({64{aw_take_post}} & rd_host_addr) |
                  ({64{~aw_out_free}} & dma_awaddr);
    if (aw_take_end_skid) begin
      dma_awid  <= {1'b0, end_skid_id};
      dma_awlen <= {1'b0, end_skid_beats};
    end else if (aw_take_end) begin
      dma_awid  <= {1'b0, id_next};
      dma_awlen <= {1'b0, end_beats};
    end else if (aw_take_post_skid) begin
      dma_awid  <= {1'b0, post_skid_id};
      dma_awlen <= {1'b0, post_skid_beats};
    end else if (aw_take_post) begin
      dma_awid  <= {1'b0, id_head};
      dma_awlen <= {1'b0, post_beats};
    end
  end

  // Load each skid while it is empty and a burst of its kind can come
  // A skid is read only while its valid bit is set.
  clock_gate u_end_skid_gate (
    .clk         (clk),
    .enable      (dma_awvalid & ~end_skid_valid & end_write_soon),
    .test_enable (scan_en),
    .gated_clk   (end_skid_clk)
  );

  always_ff @(posedge end_skid_clk) begin
    end_skid_id    <= id_next;
    end_skid_addr  <= end_addr;
    end_skid_beats <= end_beats;
    end_skid_ctx   <= end_ctx;
  end

  clock_gate u_post_skid_gate (
    .clk         (clk),
    .enable      (~post_skid_valid & post_head),
    .test_enable (scan_en),
    .gated_clk   (post_skid_clk)
  );

  always_ff @(posedge post_skid_clk) begin
    post_skid_id    <= id_head;
    post_skid_addr  <= rd_host_addr;
    post_skid_beats <= post_beats;
    post_skid_ctx   <= post_ctx;
  end

  // Write the retire entry
  assign entry_write  = post_valid;
  assign entry_id     = {1'b0, id_head};
  assign entry_queue  = rd_queue;
  assign entry_slot   = rd_slot;
  assign entry_buf_id = rd_buf_id;
  assign entry_len    = rd_pkt_len;

  // Register each burst that enters the AW output register
  // The skids let a later burst reach the output register first, so the data
  // channel takes its bursts in this order, which is the order of AW.
  logic       aw_entered;
  logic [5:0] aw_entered_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_entered <= 1'b0;
    end else begin
      aw_entered <= aw_take_end_skid | (aw_take_end & bypass) | aw_take_post_skid | aw_take_post;
    end
  end

  always_ff @(posedge clk) begin
    aw_entered_ctx <= ({6{aw_take_end_skid}} & end_skid_ctx) |
                      ({6{aw_take_end}} & end_ctx) |
                      ({6{aw_take_post_skid}} & post_skid_ctx) |
                      ({6{aw_take_post}} & post_ctx);
  end

  // Queue the burst for the data channel
  // The queue holds a burst of every context, so the data channel never
  // holds back an AW.
  logic [CTX_BITS-1:0] wdesc_ctx;
  logic                wdesc_empty;
  logic       wdesc_pop;

  gated_fifo #(
    .DEPTH (NUM_CONTEXTS),
    .WIDTH (CTX_BITS)
  ) u_wdesc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (aw_entered),
    .push_data (aw_entered_ctx[CTX_BITS-1:0]),
    .pop       (wdesc_pop),
    .head_data (wdesc_ctx),
    .empty     (wdesc_empty),
    .full      (),
    .count     ()
  );

  // Pass ends without a write to retirement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid       <= 1'b0;
      drop_count_valid <= 1'b0;
    end else begin
      if (post_drop) begin
        drop_valid <= 1'b1;
      end else if (drop_ready) begin
        drop_valid <= 1'b0;
      end
      drop_count_valid <= post_drop & (drop_post_reason >= 4'd5) & (drop_post_reason <= 4'd8);
    end
  end

  // Open the drop gate while a drop waits to post
  // The post itself waits on retirement and the discard FIFO, too late for
  // the gate, so it stays on the hold multiplexers.
  logic drop_clk;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_post_valid),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (post_drop) begin
      drop_queue       <= rd_queue;
      drop_slot        <= rd_slot;
      drop_buf_id      <= rd_buf_id;
      drop_reason      <= drop_post_reason;
      drop_count_queue <= rd_queue;
    end
  end

  // Queue packets to discard
  localparam int DISCARD_DEPTH = 8;
  localparam int DISCARD_PTR   = $clog2(DISCARD_DEPTH);
  localparam int DISCARD_WIDTH = 1 + 8 + 7 + 5;

  logic                     discard_push;
  logic [DISCARD_WIDTH-1:0] discard_entry;
  logic [DISCARD_WIDTH-1:0] discard_head;
  logic                     discard_empty;
  logic                     discard_pop;
  logic [DISCARD_PTR-1:0]   discard_rd_ptr;
  logic [DISCARD_PTR-1:0]   discard_rd_next;
  logic [DISCARD_PTR-1:0]   discard_wr_ptr;
  logic [DISCARD_WIDTH-1:0] discard_store [DISCARD_DEPTH];

  assign discard_push  = nobuf_valid | post_drop;
  assign discard_entry = nobuf_valid ? {1'b0, nobuf_tag, nobuf_first_block, nobuf_blocks}
                                     : {1'b1, 2'd0, post_ctx, rd_first_block, rd_blocks};

  // Step the pointers
  assign discard_rd_next = discard_pop ? discard_rd_ptr + 1'b1 : discard_rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_rd_ptr <= '0;
      discard_wr_ptr <= '0;
      discard_count  <= '0;
    end else begin
      discard_rd_ptr <= discard_rd_next;
      if (discard_push) begin
        discard_wr_ptr <= discard_wr_ptr + 1'b1;
      end
      discard_count <= discard_count + 4'(discard_push) - 4'(discard_pop);
    end
  end

  // Store each pushed entry behind its own clock gate
  for (genvar i = 0; i < DISCARD_DEPTH; i++) begin : g_discard
    logic                     entry_clk;
    logic [DISCARD_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (discard_push && discard_wr_ptr == DISCARD_PTR'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= discard_entry;
    end

    assign discard_store[i] = stored;
  end

  // Copy the entry that heads the queue in the next cycle
  // The copy always equals the stored head, so the staging check and the
  // walk start from a register instead of the read mux.
  always_ff @(posedge clk) begin
    if (discard_push && discard_wr_ptr == discard_rd_next) begin
      discard_head <= discard_entry;
    end else begin
      discard_head <= discard_store[discard_rd_next];
    end
  end

  assign discard_empty = (discard_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_room <= 1'b0;
    end else begin
      discard_room <= (discard_count < 4'd4);
    end
  end

  // Walk the blocks of a discarded packet
  // A packet is discarded only once its last line is staged, so no write
  // can land in a block after it returns to the free list.
  logic         walk_active;
  logic [6:0]   walk_block;
  logic [4:0]   walk_left;
  logic         walk_free;
  logic         w_free_block;
  logic         w_free_ctx;
  logic         left_frees_block;
  logic         left_frees_ctx;
  logic [7:0]   discard_age;
  logic         discard_staged;
  logic         discard_drop;
  logic [7:0]   discard_tag;
  logic [5:0]   discard_ctx;
  logic [6:0]   discard_first;
  logic [4:0]   discard_blocks;

  // A drop waits for its context's packet, a packet without a buffer for its tag
  assign {discard_drop, discard_tag, discard_first, discard_blocks} = discard_head;
  assign discard_ctx    = discard_tag[5:0];
  assign discard_age    = staged_packets - discard_tag;
  assign discard_staged = discard_drop ? staged_ctx[discard_ctx[CTX_BITS-1:0]] :
                                         ((discard_age != 8'd0) & ~discard_age[7]);
  // Register the check of the head, which stays until it is popped
  // A head is popped at most every second cycle, so the check is taken only
  // when the same head was there in the cycle before.
  logic discard_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_ready <= 1'b0;
    end else begin
      discard_ready <= ~discard_empty & ~discard_pop & discard_staged;
    end
  end

  assign discard_pop = discard_ready & ~walk_active & ~(discard_drop & left_frees_ctx);
  assign walk_free   = walk_active & ~left_frees_block;
  assign link_rd_block_b = walk_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (discard_pop) begin
      walk_active <= 1'b1;
    end else if (walk_free && walk_left == 5'd1) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_pop) begin
      walk_block <= discard_first;
      walk_left  <= discard_blocks;
    end else if (walk_free) begin
      walk_block <= link_rd_b;
      walk_left  <= walk_left - 5'd1;
    end
  end

  // Follow the burst through staging
  // A line keeps its place from its read until its second beat loads a slot,
  // about nine cycles with the read latency of 5, so eight lines keep W at one
  // beat a cycle also for lines of one beat.
  localparam int LINE_DEPTH = 8;

  logic         read_active;
  logic [5:0]   read_ctx;
  logic [6:0]   read_block;
  logic [5:0]   read_line;
  logic [5:0]   read_last_line;
  logic         read_odd;
  logic [4:0]   read_len_low;
  logic         read_go;
  logic         read_staged;
  logic [6:0]   line_block;
  logic         line_last;
  logic [$clog2(LINE_DEPTH):0] meta_count;

  // Take the next burst ahead of its start
  logic         next_valid;
  logic         next_start;
  logic [5:0]   next_ctx;
  logic [6:0]   next_first;
  logic [6:0]   next_beats;
  logic [4:0]   next_len_low;
  logic         read_flag;

  assign next_start = next_valid & (~read_active | (read_go & line_last));
  assign wdesc_pop  = ~wdesc_empty & (~next_valid | next_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= wdesc_pop | (next_valid & ~next_start);
    end
  end

  always_ff @(posedge clk) begin
    if (wdesc_pop) begin
      next_ctx <= 6'(wdesc_ctx);
    end
  end

  assign next_first   = first_table[next_ctx[CTX_BITS-1:0]];
  assign next_beats   = beats_table[next_ctx[CTX_BITS-1:0]];
  assign next_len_low = len_table[next_ctx[CTX_BITS-1:0]];

  // Register the staged flag of the burst
  // The flag only rises while the context is read, so a cycle late is safe.
  always_ff @(posedge clk) begin
    read_flag <= next_start ? staged_ctx[next_ctx[CTX_BITS-1:0]] : staged_ctx[read_ctx[CTX_BITS-1:0]];
  end

  assign read_staged = read_flag | ((read_ctx == staging_ctx) & (read_line < staged_lines));
  assign line_block  = (read_line[1:0] == 2'd0 && read_line != 6'd0) ? link_rd_a : read_block;
  assign line_last   = (read_line == read_last_line);
  assign link_rd_block_a = read_block;
  assign read_go     = read_active & read_staged & (read_line[0] != write_half) &
                       (meta_count < ($clog2(LINE_DEPTH)+1)'(LINE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (next_start) begin
      read_active <= 1'b1;
    end else if (read_go && line_last) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_start) begin
      read_ctx       <= next_ctx;
      read_block     <= next_first;
      read_line      <= '0;
      read_last_line <= next_beats[6:1];
      read_odd       <= ~next_beats[0];
      read_len_low   <= next_len_low;
    end else if (read_go) begin
      read_block <= line_block;
      read_line  <= read_line + 6'd1;
    end
  end

  assign rd_valid = read_go;
  assign rd_line  = {line_block, read_line[1:0]};

  // Keep the line facts until its data returns
  localparam int META_WIDTH = 6 + 1 + 1 + 1 + 7 + 5;
  localparam int META_PTR   = $clog2(LINE_DEPTH);

  logic [META_WIDTH-1:0] meta_entry;
  logic [META_WIDTH-1:0] meta_head;
  logic [META_WIDTH-1:0] meta_store [LINE_DEPTH];
  logic [META_PTR-1:0]   meta_wr_ptr;
  logic [META_PTR-1:0]   meta_rd_ptr;
  logic                  meta_full;
  logic                  line_pop;
  logic                  line_empty;

  assign meta_entry = {read_ctx, line_last & read_odd, line_last,
                       line_last | (read_line[1:0] == 2'd3), line_block, read_len_low};
  assign meta_full  = meta_count[META_PTR];

  // Step the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_wr_ptr <= '0;
      meta_rd_ptr <= '0;
      meta_count  <= '0;
    end else begin
      if (read_go) begin
        meta_wr_ptr <= meta_wr_ptr + 1'b1;
      end
      if (line_pop) begin
        meta_rd_ptr <= meta_rd_ptr + 1'b1;
      end
      meta_count <= meta_count + (META_PTR+1)'(read_go) - (META_PTR+1)'(line_pop);
    end
  end

  // Store each entry behind its own clock gate
  // The staging check in read_go comes too late for a gate, so the free entry
  // at the write pointer loads in every cycle of a burst read, pushed or not.
  // The head is read only while the queue holds a line.
  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_meta
    logic                  entry_clk;
    logic [META_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_active && !meta_full && meta_wr_ptr == META_PTR'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= meta_entry;
    end

    assign meta_store[i] = stored;
  end

  assign meta_head = meta_store[meta_rd_ptr];

  // Hold the returned lines
  // The read pointer is one-hot, so each half line reaches the beat through
  // a single AND-OR with selects from registers.
  localparam int LINE_PTR = $clog2(LINE_DEPTH);

  logic [LINE_PTR-1:0]   line_wr_ptr;
  logic [LINE_DEPTH-1:0] line_rd_sel;
  logic [LINE_PTR:0]     line_count;
  logic [LINE_PTR:0]     line_count_next;
  logic [511:0]          line_store [LINE_DEPTH];

  // Step the pointers
  assign line_count_next = line_count + (LINE_PTR+1)'(rd_data_valid) - (LINE_PTR+1)'(line_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_wr_ptr <= '0;
      line_rd_sel <= LINE_DEPTH'(1);
      line_count  <= '0;
    end else begin
      if (rd_data_valid) begin
        line_wr_ptr <= line_wr_ptr + 1'b1;
      end
      if (line_pop) begin
        line_rd_sel <= {line_rd_sel[LINE_DEPTH-2:0], line_rd_sel[LINE_DEPTH-1]};
      end
      line_count <= line_count_next;
    end
  end

  // Store each line behind its own clock gate
  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_line
    logic         entry_clk;
    logic [511:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_data_valid && line_wr_ptr == LINE_PTR'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rd_data;
    end

    assign line_store[i] = stored;
  end

  assign line_empty = (line_count == '0);

  // Send beats on the data channel
  logic        meta_single;
  logic        meta_last;
  logic        meta_free;
  logic [6:0]  meta_block;
  logic [4:0]  meta_len_low;
  logic [5:0]  meta_ctx;
  logic        beat_sel;
  logic        w_load;
  logic        line_done;
  logic        packet_done;
  logic [31:0] last_strb;
  logic [6:0]  w_block;
  logic [5:0]  w_ctx;

  assign {meta_ctx, meta_single, meta_last, meta_free, meta_block, meta_len_low} = meta_head;
  assign line_done   = meta_single | beat_sel;
  assign packet_done = meta_last & line_done;
  assign line_pop    = w_load & line_done;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_strb[i] = (meta_len_low == 5'd0) | (5'(i) < meta_len_low);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sel <= 1'b0;
    end else if (w_load) begin
      beat_sel <= ~line_done;
    end
  end

  // Hold beats in two output slots
  // Beats enter the slots in turn and leave them in turn. A slot loads only
  // when it is empty, which registers alone decide, so dma_wready reaches no
  // data register: it reaches the slots' valid bits and load registers, the
  // read pointer's copies and the block and context free registers. The data
  // pins take the slot that the read pointer names through one multiplexer.
  localparam int W_GROUPS = 18;

  logic [1:0]   slot_valid;
  logic         slot_wr;
  logic         slot_rd;
  logic [W_GROUPS-1:0] rd_copy;
  logic [1:0]   slot_load;
  logic [1:0]   slot_valid_next;
  logic         slot_wr_next;
  logic [255:0] line_beat;
  logic [31:0]  beat_strb;
  logic [255:0] slot_data [2];
  logic [31:0]  slot_strb [2];
  logic [1:0]   slot_last;
  logic [1:0]   slot_free_block;
  logic [1:0]   slot_free_ctx;
  logic [6:0]   slot_block [2];
  logic [5:0]   slot_ctx [2];
  logic         head_valid;
  logic         w_accept;

  assign w_load     = ~line_empty & ~slot_valid[slot_wr];
  assign slot_load  = {w_load & slot_wr, w_load & ~slot_wr};
  assign head_valid = slot_valid[slot_rd];
  assign w_accept   = head_valid & dma_wready;
  assign beat_strb  = packet_done ? last_strb : '1;

  // Find the slot state of the next cycle
  assign slot_wr_next = slot_wr ^ w_load;

  for (genvar k = 0; k < 2; k++) begin : g_slot_next
    assign slot_valid_next[k] = slot_load[k] | (slot_valid[k] & ~(w_accept & (slot_rd == 1'(k))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_wr    <= 1'b0;
      slot_rd    <= 1'b0;
      rd_copy    <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_wr    <= slot_wr_next;
      if (w_accept) begin
        slot_rd <= ~slot_rd;
        rd_copy <= ~rd_copy;
      end
    end
  end

  // Load each slot behind its own clock gate
  // The gate takes its enable from a register in the slot's region that holds
  // the slot's load of the next cycle, because a gate's clock runs ahead of the
  // slot registers and an enable from the engine's core reached it too late.
  // The register equals slot_load in every cycle.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic       loading;
    logic       slot_clk;
    logic       last;
    logic       frees_block;
    logic       frees_ctx;
    logic [6:0] block;
    logic [5:0] ctx;

    // Register the load of the next cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loading <= 1'b0;
      end else begin
        loading <= (line_count_next != '0) & ~slot_valid_next[k] & (slot_wr_next == 1'(k));
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (loading),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      last        <= packet_done;
      frees_block <= line_done & meta_free;
      frees_ctx   <= packet_done;
      block       <= meta_block;
      ctx         <= meta_ctx;
    end

    assign slot_last[k]       = last;
    assign slot_free_block[k] = frees_block;
    assign slot_free_ctx[k]   = frees_ctx;
    assign slot_block[k]      = block;
    assign slot_ctx[k]        = ctx;

    for (genvar g = 0; g < 16; g++) begin : g_data
      logic [15:0] data;

      always_ff @(posedge slot_clk) begin
        data <= line_beat[16*g +: 16];
      end

      assign slot_data[k][16*g +: 16] = data;
    end

    for (genvar g = 0; g < 2; g++) begin : g_strb
      logic [15:0] strb;

      always_ff @(posedge slot_clk) begin
        strb <= beat_strb[16*g +: 16];
      end

      assign slot_strb[k][16*g +: 16] = strb;
    end
  end

  // Drive the data channel from the slot at the read pointer
  // Each 16-bit group has its own copy of the read pointer.
  for (genvar g = 0; g < 16; g++) begin : g_w_data
    assign dma_wdata[16*g +: 16] = rd_copy[g] ? slot_data[1][16*g +: 16] : slot_data[0][16*g +: 16];
  end

  for (genvar g = 0; g < 2; g++) begin : g_w_strb
    assign dma_wstrb[16*g +: 16] = rd_copy[16+g] ? slot_strb[1][16*g +: 16] : slot_strb[0][16*g +: 16];
  end

  assign dma_wvalid   = head_valid;
  assign dma_wlast    = head_valid & slot_last[slot_rd];
  assign w_free_block = head_valid & slot_free_block[slot_rd];
  assign w_free_ctx   = head_valid & slot_free_ctx[slot_rd];
  assign w_block      = slot_block[slot_rd];
  assign w_ctx        = slot_ctx[slot_rd];

  // Pick the next beat with one-hot selects
  // The pick names a line and its half. Each 16-bit group of the beat has its
  // own copy of the pick register, so a select drives 16 data bits and the beat
  // is ready early in the cycle. The copies equal the read pointer and beat
  // select in every cycle.
  localparam int PICKS = 2 * LINE_DEPTH;

  logic [LINE_DEPTH-1:0] line_rd_sel_next;
  logic                  beat_sel_next;
  logic [PICKS-1:0]      pick_next;

  assign line_rd_sel_next = line_pop ? {line_rd_sel[LINE_DEPTH-2:0], line_rd_sel[LINE_DEPTH-1]} : line_rd_sel;
  assign beat_sel_next    = w_load ? ~line_done : beat_sel;

  for (genvar i = 0; i < LINE_DEPTH; i++) begin : g_pick_next
    assign pick_next[2*i]     = line_rd_sel_next[i] & ~beat_sel_next;
    assign pick_next[2*i + 1] = line_rd_sel_next[i] & beat_sel_next;
  end

  for (genvar g = 0; g < 16; g++) begin : g_pick
    logic [PICKS-1:0] pick;
    logic [15:0]      group_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick <= PICKS'(1);
      end else begin
        pick <= pick_next;
      end
    end

    always_comb begin
      group_beat = '0;
      for (int p = 0; p < PICKS; p++) begin
        group_beat |= {16{pick[p]}} & line_store[p / 2][256 * (p % 2) + 16 * g +: 16];
      end
    end

    assign line_beat[16*g +: 16] = group_beat;
  end

  // Free blocks and contexts a cycle after their beat leaves
  // The leaving beat's facts are registered first, so dma_wready reaches one
  // register beside the pins rather than the free registers, and the walk of
  // a discarded packet's blocks yields only to a block that was freed.
  logic       left_valid;
  logic       left_free_block;
  logic       left_free_ctx;
  logic [6:0] left_block;
  logic [5:0] left_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
    end else begin
      left_valid <= w_accept;
    end
  end

  always_ff @(posedge clk) begin
    left_free_block <= w_free_block;
    left_free_ctx   <= w_free_ctx;
    left_block      <= w_block;
    left_ctx        <= w_ctx;
  end

  assign left_frees_block = left_valid & left_free_block;
  assign left_frees_ctx   = left_valid & left_free_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_free_valid <= 1'b0;
      free_valid       <= 1'b0;
    end else begin
      block_free_valid <= left_frees_block | walk_free;
      free_valid       <= left_frees_ctx | (discard_pop & discard_drop);
    end
  end

  always_ff @(posedge clk) begin
    block_free <= left_frees_block ? left_block : walk_block;
    free_ctx   <= left_frees_ctx ? left_ctx : discard_ctx;
  end

  // Take the write response
  // The spill queue has a place for the response of every retire entry, and
  // an entry's ID returns only when retirement takes its response, so bready
  // stays high from the end of reset. Responses reach retirement through two
  // registers, which keep the entry read on a short path. The order of
  // responses is free, so one enters the head registers directly while none
  // spills.
  logic       b_accept;
  logic       b_take;
  logic       b_new;
  logic [4:0] b_new_id;
  logic       b_empty;
  logic [1:0] b_count;
  logic       b_room;
  logic       b_direct;
  logic       spill_push;
  logic       spill_pop;
  logic       spill_empty;
  logic [5:0] spill_head;

  assign b_accept   = dma_bvalid & dma_bready;
  assign b_take     = response_valid & response_ready;
  assign b_room     = (b_count != 2'd2);
  assign b_direct   = b_accept & spill_empty & b_room;
  assign spill_push = b_accept & ~b_direct;
  assign spill_pop  = ~spill_empty & b_room;

  gated_fifo #(
    .DEPTH (32),
    .WIDTH (6)
  ) u_response_spill (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (spill_push),
    .push_data ({dma_bid[4:0], dma_bresp != 2'b00}),
    .pop       (spill_pop),
    .head_data (spill_head),
    .empty     (spill_empty),
    .full      (),
    .count     ()
  );

  flop_fifo #(
    .DEPTH (2),
    .WIDTH (6)
  ) u_response_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (b_direct | spill_pop),
    .push_data (spill_pop ? spill_head : {dma_bid[4:0], dma_bresp != 2'b00}),
    .pop       (b_take),
    .head_data ({response_id[4:0], response_error}),
    .empty     (b_empty),
    .full      (),
    .count     (b_count)
  );

  assign response_id[5]  = 1'b0;
  assign response_valid = ~b_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_new      <= 1'b0;
      dma_bready <= 1'b0;
    end else begin
      b_new      <= b_accept;
      dma_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b_new_id <= dma_bid[4:0];
  end

  // Track bursts that owe a response
  logic [31:0] busy;
  logic [31:0] alloc_mask;
  logic [31:0] response_mask;

  always_comb begin
    alloc_mask    = '0;
    response_mask = '0;
    if (post_valid) begin
      alloc_mask[id_head] = 1'b1;
    end
    if (b_new) begin
      response_mask[b_new_id] = 1'b1;
    end
  end

  // Clock the busy bits on an allocation or a response
  logic busy_clk;

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (post_valid | b_new | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | alloc_mask) & ~response_mask;
    end
  end

  // Wait for the bursts ahead of a SYNC
  // The mask holds the responses still owed, and the count the ends given
  // ahead of the SYNC that have not yet taken an ID. Write ends take their
  // IDs in the order they were given, except a bypass that goes ahead of
  // waiting writes. Such an end is newer than all of them, so it counts for
  // the SYNC only when it came in the SYNC's own cycle.
  logic                sync_active;
  logic [31:0]         sync_mask;
  logic [END_BITS-1:0] sync_count;
  logic [END_BITS-1:0] owed;
  logic [END_BITS-1:0] owed_next;
  logic                end_settle;
  logic                sync_settle;

  assign end_settle  = post_valid;
  assign sync_settle = end_settle & ~post_overtook & (sync_count != '0);
  assign owed_next   = owed + END_BITS'(end_valid & end_write) - END_BITS'(end_settle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_active <= 1'b0;
      sync_done   <= 1'b0;
    end else begin
      sync_done <= 1'b0;
      if (sync_req) begin
        sync_active <= 1'b1;
      end else if (sync_active && sync_count == '0 && sync_mask == '0) begin
        sync_active <= 1'b0;
        sync_done   <= 1'b1;
      end
    end
  end

  // Clock the mask and count only around a SYNC
  // Both are zero whenever no SYNC is active, since the SYNC ends only once
  // they are, and they stay zero until the next request.
  logic sync_clk;

  clock_gate u_sync_gate (
    .clk         (clk),
    .enable      (sync_req | sync_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  always_ff @(posedge sync_clk) begin
    if (!rst_n) begin
      sync_mask  <= '0;
      sync_count <= '0;
    end else if (sync_req) begin
      sync_mask  <= (sync_mask | busy | alloc_mask) & ~response_mask;
      sync_count <= owed_next;
    end else begin
      sync_mask  <= (sync_mask | (sync_settle ? alloc_mask : '0)) & ~response_mask;
      sync_count <= sync_count - END_BITS'(sync_settle);
    end
  end

endmodule
