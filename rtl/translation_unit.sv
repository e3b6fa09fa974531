// Translation unit

module translation_unit #(
  parameter int NUM_CONTEXTS = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         ctx_avail,
  output logic [5:0]   ctx_next,
  input  logic         ctx_take,
  input  logic         ctx_spare,

  input  logic         bind_valid,
  input  logic [5:0]   bind_ctx,
  input  logic [7:0]   bind_queue,
  input  logic [5:0]   bind_device,
  input  logic [1:0]   bind_slot,
  input  logic [12:0]  bind_pkt_len,
  input  logic [4:0]   bind_blocks,
  input  logic [6:0]   bind_first_block,
  input  logic [127:0] bind_record,

  input  logic         release_valid,
  input  logic [5:0]   release_ctx,
  input  logic         free_valid,
  input  logic [5:0]   free_ctx,

  output logic         end_valid,
  output logic [5:0]   end_ctx,
  output logic         end_write,
  output logic [3:0]   end_reason,
  output logic [63:0]  end_addr,
  output logic         end_write_soon,

  input  logic [5:0]   rd_ctx,
  output logic [7:0]   rd_queue,
  output logic [1:0]   rd_slot,
  output logic [15:0]  rd_buf_id,
  output logic [12:0]  rd_pkt_len,
  output logic [4:0]   rd_blocks,
  output logic [6:0]   rd_first_block,
  output logic [63:0]  rd_host_addr,

  output logic         sync_req,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [3:0]   cmd_opcode,
  input  logic [5:0]   cmd_device,
  input  logic [1:0]   cmd_index,
  input  logic         cmd_enable,
  input  logic [255:0] cmd_args,

  input  logic         ctrl_reset_done,
  output logic         req_pending,

  input  logic         treg_req_valid,
  input  logic         treg_req_write,
  input  logic [15:0]  treg_req_addr,
  input  logic [31:0]  treg_req_wdata,
  output logic         treg_resp_valid,
  output logic [31:0]  treg_resp_rdata
);

  localparam int GROUPS = (NUM_CONTEXTS + 7) / 8;

  // Unit links
  logic                  init_active;
  logic                  write_slot;
  logic                  cmd_load;
  logic                  cmd_prepare;
  logic                  cmd_check;
  logic [5:0]            cmd_key_device;
  logic [51:0]           cmd_key_page;
  logic                  resolve_now;
  logic                  fault_now;
  logic                  reset_now;
  logic                  resolve_next;
  logic                  fault_next;
  logic [3:0]            iotlb_load_mask;
  logic                  iotlb_write_now;
  logic [3:0]            iotlb_way_mask;
  logic [7:0]            iotlb_set;
  logic [3:0]            iotlb_write_done;
  logic [3:0]            region_load_mask;
  logic                  region_write_now;
  logic [3:0]            region_pair_mask;
  logic [5:0]            region_device;
  logic [3:0]            region_write_done;
  logic [GROUPS-1:0]     merge_group;
  logic [4*GROUPS-1:0]   queue_group_count;
  logic                  cand_valid;
  logic [5:0]            cand_ctx;
  logic [5:0]            cand_device;
  logic [51:0]           cand_page;
  logic [6:0]            cand_offset;
  logic [7:0]            cand_queue;
  logic [4:0]            cand_blocks;
  logic                  cand_take;
  logic                  emit_valid;
  logic [5:0]            emit_ctx;
  logic [4:0]            emit_blocks;
  logic                  emit_take;
  logic [7:0]            busy_count;
  logic                  hit;
  logic [39:0]           gpa_page;
  logic                  region_hit;
  logic [39:0]           host_page;
  logic                  decide_park;
  logic                  decide_request;
  logic [3:0]            decide_reason;

  // Choose the lookup entering the pipeline, new ones first
  // The buffer record and the device come from the macros late in the cycle:
  // they meet one mux before the E3 registers and the IOTLB address registers.
  logic       enter;
  logic [7:0] enter_queue;
  logic [7:0] new_set;
  logic [7:0] cand_set;

  assign cand_take   = cand_valid && !bind_valid && !write_slot && !cmd_load;
  assign enter       = bind_valid || cand_take;
  assign enter_queue = bind_valid ? bind_queue : cand_queue;
  assign new_set     = bind_record[19:12] ^ {2'b00, bind_device};
  assign cand_set    = cand_page[7:0] ^ {2'b00, cand_device};

  // E3 stage
  logic        s3_valid;
  logic        s3_new;
  logic [5:0]  s3_ctx;
  logic [5:0]  s3_device;
  logic [51:0] s3_page;
  logic [11:0] s3_offset;
  logic [7:0]  s3_queue;
  logic [4:0]  s3_blocks;
  logic [31:0] s3_buf_len;
  logic [12:0] s3_pkt_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= enter;
    end
  end

  // Load the key and the address every cycle
  // They reach end_addr through the IOTLB and the region table, and the DMA
  // engine registers end_addr while no end is shown, so gating them would
  // change dma_awaddr in idle cycles.
  always_ff @(posedge clk) begin
    s3_new         <= bind_valid;
    s3_device      <= bind_valid ? bind_device : cand_device;
    s3_page        <= bind_valid ? bind_record[63:12] : cand_page;
    s3_offset      <= bind_valid ? bind_record[11:0] : {cand_offset, 5'b0};
  end

  // Gate the rest on a new lookup or a waiting replay
  logic enter_any;
  logic s3_clk;

  assign enter_any = bind_valid || cand_valid;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (enter_any),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_ctx         <= bind_valid ? bind_ctx : cand_ctx;
    s3_queue       <= enter_queue;
    s3_blocks      <= bind_valid ? bind_blocks : cand_blocks;
    s3_buf_len     <= bind_record[95:64];
    s3_pkt_len     <= bind_pkt_len;
  end

  // Keep the context fields of a new lookup in registers of their own
  // They drive every context, so the lookup registers above stay lightly loaded.
  logic [7:0]  field_queue;
  logic [1:0]  field_slot;
  logic [15:0] field_buf_id;
  logic [12:0] field_pkt_len;
  logic [4:0]  field_blocks;
  logic [6:0]  field_first_block;
  logic [5:0]  field_device;
  logic [51:0] field_page;
  logic [6:0]  field_offset;
  logic        field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (bind_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_queue       <= bind_queue;
    field_slot        <= bind_slot;
    field_buf_id      <= bind_record[111:96];
    field_pkt_len     <= bind_pkt_len;
    field_blocks      <= bind_blocks;
    field_first_block <= bind_first_block;
    field_device      <= bind_device;
    field_page        <= bind_record[63:12];
    field_offset      <= bind_record[11:5];
  end

  // E4 stage
  logic        s4_valid;
  logic [5:0]  s4_ctx;
  logic [5:0]  s4_device;
  logic [51:0] s4_page;
  logic [6:0]  s4_offset;
  logic [7:0]  s4_queue;
  logic [4:0]  s4_blocks;
  logic [3:0]  s4_check_reason;
  logic        s4_cmd_equal;
  logic        s4_mark_replay;
  logic        s4_mark_fault;
  logic        s4_replay;
  logic        s4_key_equal1;
  logic        s4_key_equal2;
  logic        s4_queue_equal1;
  logic        s4_queue_equal2;
  logic        s4_cap_ahead3;
  logic [5:0]  s4_blocks_pair;

  // E5 stage
  logic        s5_valid;
  logic [5:0]  s5_ctx;
  logic [5:0]  s5_device;
  logic [51:0] s5_page;
  logic [6:0]  s5_offset;
  logic [7:0]  s5_queue;
  logic [4:0]  s5_blocks;
  logic [3:0]  s5_check_reason;
  logic        s5_cmd_equal;
  logic        s5_mark_replay;
  logic        s5_mark_fault;
  logic        s5_replay;

  // E6 stage
  logic        s6_valid;
  logic [5:0]  s6_ctx;
  logic [5:0]  s6_device;
  logic [51:0] s6_page;
  logic [6:0]  s6_offset;
  logic [7:0]  s6_queue;
  logic [4:0]  s6_blocks;
  logic        s6_hit;
  logic        s6_check;
  logic [3:0]  s6_reason;
  logic        s6_park;
  logic [39:0] s6_gpa_page [4];
  logic        s6_mark_replay;
  logic        s6_mark_fault;
  logic        s6_park_final;
  logic        s6_request_final;

  // Check the buffer record
  logic [32:0] record_end;
  logic        misaligned;
  logic        page_crossing;
  logic        too_long;

  assign record_end    = 33'(s3_buf_len) + 33'(s3_offset);
  assign misaligned    = s3_offset[4:0] != 5'd0;
  assign page_crossing = record_end > 33'd4096;
  assign too_long      = 32'(s3_pkt_len) > s3_buf_len;

  // Compare the lookup with the command and with the lookups ahead
  logic s3_cmd_equal;
  logic s6_miss;
  logic fault_drop;
  logic replay_drop;
  logic final_park;
  logic final_request;
  logic s6_park_ahead;

  assign s3_cmd_equal  = (s3_device == cmd_key_device) && (s3_page == cmd_key_page);
  assign s6_park_ahead = s6_valid && s6_park;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_device       <= s3_device;
    s4_page         <= s3_page;
    s4_offset       <= s3_offset[11:5];
  end

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_ctx          <= s3_ctx;
    s4_queue        <= s3_queue;
    s4_blocks       <= s3_blocks;
    s4_check_reason <= !s3_new ? 4'd0 : misaligned ? 4'd1 : page_crossing ? 4'd2 : too_long ? 4'd3 : 4'd0;
    s4_cmd_equal    <= s3_cmd_equal;
    s4_mark_replay  <= reset_now || (resolve_now && s3_cmd_equal);
    s4_mark_fault   <= fault_now && s3_cmd_equal;
    s4_replay       <= !s3_new;
    s4_key_equal1   <= s4_valid && (s3_device == s4_device) && (s3_page == s4_page);
    s4_key_equal2   <= s5_valid && (s3_device == s5_device) && (s3_page == s5_page);
    s4_queue_equal1 <= s4_valid && (s3_queue == s4_queue);
    s4_queue_equal2 <= s5_valid && (s3_queue == s5_queue);
    s4_cap_ahead3   <= s6_park_ahead && (s3_queue == s6_queue);
    s4_blocks_pair  <= 6'(s3_blocks) + 6'(s4_blocks);
  end

  // Carry the lookup to E5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_device       <= s4_device;
    s5_page         <= s4_page;
    s5_offset       <= s4_offset;
  end

  logic s5_clk;

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_ctx          <= s4_ctx;
    s5_queue        <= s4_queue;
    s5_blocks       <= s4_blocks;
    s5_check_reason <= s4_check_reason;
    s5_cmd_equal    <= (s4_device == cmd_key_device) && (s4_page == cmd_key_page);
    s5_mark_replay  <= s4_mark_replay || reset_now || (resolve_now && s4_cmd_equal);
    s5_mark_fault   <= s4_mark_fault || (fault_now && s4_cmd_equal);
    s5_replay       <= s4_replay;
  end

  // Mark the lookup for a command that lands up to and including E7
  // A RESOLVE, FAULT or control reset end at E7 is known one cycle ahead, so
  // the park written to the contexts at E7 comes straight from registers.
  logic fault_mark;
  logic replay_mark;

  assign fault_mark  = s5_mark_fault || ((fault_now || fault_next) && s5_cmd_equal);
  assign replay_mark = s5_mark_replay || reset_now || ctrl_reset_done || ((resolve_now || resolve_next) && s5_cmd_equal);

  // Register the decision at E6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid         <= 1'b0;
      s6_park          <= 1'b0;
      s6_park_final    <= 1'b0;
      s6_request_final <= 1'b0;
    end else begin
      s6_valid         <= s5_valid;
      s6_park          <= s5_valid && decide_park;
      s6_park_final    <= s5_valid && decide_park && !fault_mark && !replay_mark;
      s6_request_final <= s5_valid && decide_request && !fault_mark && !replay_mark;
    end
  end

  always_ff @(posedge clk) begin
    s6_offset      <= s5_offset;
    s6_gpa_page    <= '{gpa_page, gpa_page, gpa_page, gpa_page};
  end

  logic s6_clk;

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_ctx         <= s5_ctx;
    s6_device      <= s5_device;
    s6_page        <= s5_page;
    s6_queue       <= s5_queue;
    s6_blocks      <= s5_blocks;
    s6_hit         <= hit && (s5_check_reason == 4'd0);
    s6_check       <= s5_check_reason != 4'd0;
    s6_reason      <= decide_reason;
    s6_mark_replay <= replay_mark;
    s6_mark_fault  <= fault_mark;
  end

  // Apply a command that lands while the miss is in flight
  assign s6_miss       = s6_valid && !s6_hit && !s6_check;
  assign fault_drop    = s6_miss && s6_mark_fault;
  assign replay_drop   = s6_miss && !s6_mark_fault && s6_mark_replay;
  assign final_park    = s6_park_final;
  assign final_request = s6_request_final;

  // E7 stage
  logic        s7_valid;
  logic [5:0]  s7_ctx;
  logic [6:0]  s7_offset;
  logic        s7_hit;
  logic [3:0]  s7_reason;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid && !final_park && !replay_drop;
    end
  end

  always_ff @(posedge clk) begin
    s7_offset <= s6_offset;
  end

  logic s7_clk;

  clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_ctx    <= s6_ctx;
    s7_hit    <= s6_hit;
    s7_reason <= fault_drop ? 4'd7 : s6_reason;
  end

  // Give the end, hits first
  assign emit_take  = emit_valid && !s7_valid;
  assign end_valid  = s7_valid || emit_valid;
  assign end_ctx    = s7_valid ? s7_ctx : emit_ctx;
  assign end_write  = s7_valid && s7_hit && region_hit;
  assign end_reason = !s7_valid ? 4'd7 : !s7_hit ? s7_reason : region_hit ? 4'd0 : 4'd4;
  assign end_addr   = {12'b0, host_page, s7_offset, 5'b0};

  // Flag an end that can write from registers alone
  // It is known before the region compare decides the write itself.
  assign end_write_soon = s7_valid && s7_hit;

  // Register the host page of a hit for its context
  // The write reaches every context, so it runs a cycle after E8 from
  // registers; the read port is used no earlier than two cycles after the end.
  logic        host_valid;
  logic [5:0]  host_ctx;
  logic [39:0] host_page_copy;
  logic        host_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= end_write;
    end
  end

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (s7_valid),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_ctx       <= s7_ctx;
    host_page_copy <= host_page;
  end

  // Write the context fields at E4, one cycle after bind
  // This keeps the buffer-store output off the context array. The key
  // compare reads the fields only after E4.
  logic bind_write;

  assign bind_write = s3_valid && s3_new;

  context_array #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc_enable      (!init_active),
    .ctx_avail         (ctx_avail),
    .ctx_next          (ctx_next),
    .ctx_take          (ctx_take),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .busy_count        (busy_count),
    .bind_valid        (bind_write),
    .bind_ctx          (s3_ctx),
    .bind_queue        (field_queue),
    .bind_slot         (field_slot),
    .bind_buf_id       (field_buf_id),
    .bind_pkt_len      (field_pkt_len),
    .bind_blocks       (field_blocks),
    .bind_first_block  (field_first_block),
    .bind_device       (field_device),
    .bind_page         (field_page),
    .bind_offset       (field_offset),
    .host_valid        (host_valid),
    .host_ctx          (host_ctx),
    .host_page         (host_page_copy),
    .rd_ctx            (rd_ctx),
    .rd_queue          (rd_queue),
    .rd_slot           (rd_slot),
    .rd_buf_id         (rd_buf_id),
    .rd_pkt_len        (rd_pkt_len),
    .rd_blocks         (rd_blocks),
    .rd_first_block    (rd_first_block),
    .rd_host_addr      (rd_host_addr),
    .enter_valid       (enter_any),
    .enter_queue       (enter_queue),
    .lookup_valid      (s3_valid),
    .lookup_device     (s3_device),
    .lookup_page       (s3_page),
    .merge_group       (merge_group),
    .queue_group_count (queue_group_count),
    .cmd_prepare       (cmd_prepare),
    .cmd_check         (cmd_check),
    .cmd_device        (cmd_key_device),
    .cmd_page          (cmd_key_page),
    .resolve_now       (resolve_now),
    .fault_now         (fault_now),
    .reset_now         (reset_now),
    .select_valid      (s5_valid),
    .select_ctx        (s5_ctx),
    .park_valid        (final_park),
    .park_request      (final_request),
    .requeue_valid     (replay_drop),
    .cand_valid        (cand_valid),
    .cand_ctx          (cand_ctx),
    .cand_device       (cand_device),
    .cand_page         (cand_page),
    .cand_offset       (cand_offset),
    .cand_queue        (cand_queue),
    .cand_blocks       (cand_blocks),
    .cand_take         (cand_take),
    .emit_valid        (emit_valid),
    .emit_ctx          (emit_ctx),
    .emit_blocks       (emit_blocks),
    .emit_take         (emit_take)
  );

  iotlb u_iotlb (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .new_enable     (bind_valid),
    .new_set        (new_set),
    .replay_valid   (cand_valid),
    .replay_enable  (cand_take),
    .replay_set     (cand_set),
    .key_device     (s5_device),
    .key_tag        (s5_page[51:8]),
    .hit            (hit),
    .gpa_page       (gpa_page),
    .load_mask      (iotlb_load_mask),
    .load_valid     (cmd_enable),
    .load_device    (cmd_device),
    .load_tag       (cmd_args[63:20]),
    .load_gpa_page  ({cmd_args[115:96], cmd_args[95:76]}),
    .write_now      (iotlb_write_now),
    .write_way_mask (iotlb_way_mask),
    .write_set      (iotlb_set),
    .write_done     (iotlb_write_done)
  );

  // Read the region rows one stage after the IOTLB, so they arrive with the GPA page
  region_table u_region_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_enable   (s3_valid),
    .lookup_device   (s3_device),
    .gpa_page        (s6_gpa_page),
    .region_hit      (region_hit),
    .host_page       (host_page),
    .load_mask       (region_load_mask),
    .load_data       (cmd_args),
    .write_now       (region_write_now),
    .write_pair_mask (region_pair_mask),
    .write_device    (region_device),
    .write_done      (region_write_done)
  );

  miss_handler #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_miss_handler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_opcode        (cmd_opcode),
    .cmd_device        (cmd_device),
    .cmd_index         (cmd_index),
    .cmd_page          (cmd_args[63:12]),
    .ctrl_reset_done   (ctrl_reset_done),
    .init_active       (init_active),
    .cmd_load          (cmd_load),
    .cmd_prepare       (cmd_prepare),
    .cmd_check         (cmd_check),
    .cmd_key_device    (cmd_key_device),
    .cmd_key_page      (cmd_key_page),
    .resolve_now       (resolve_now),
    .fault_now         (fault_now),
    .reset_now         (reset_now),
    .resolve_next      (resolve_next),
    .fault_next        (fault_next),
    .sync_req          (sync_req),
    .bind_valid        (bind_valid),
    .write_slot        (write_slot),
    .iotlb_load_mask   (iotlb_load_mask),
    .iotlb_write_now   (iotlb_write_now),
    .iotlb_way_mask    (iotlb_way_mask),
    .iotlb_set         (iotlb_set),
    .iotlb_write_done  (iotlb_write_done),
    .region_load_mask  (region_load_mask),
    .region_write_now  (region_write_now),
    .region_pair_mask  (region_pair_mask),
    .region_device     (region_device),
    .region_write_done (region_write_done),
    .merge_group       (merge_group),
    .queue_group_count (queue_group_count),
    .s4_key_equal2     (s4_key_equal2),
    .s4_key_equal1     (s4_key_equal1),
    .s4_cap_ahead3     (s4_cap_ahead3),
    .s4_queue_equal2   (s4_queue_equal2),
    .s4_queue_equal1   (s4_queue_equal1),
    .s4_blocks         (s4_blocks),
    .s4_blocks_pair    (s4_blocks_pair),
    .s6_park           (s6_park_ahead),
    .s6_blocks         (s6_blocks),
    .s6_request_final  (final_request),
    .s5_hit            (hit),
    .s5_check_reason   (s5_check_reason),
    .s5_replay         (s5_replay),
    .decide_park       (decide_park),
    .decide_request    (decide_request),
    .decide_reason     (decide_reason),
    .held_enable       (s3_valid || s6_valid || emit_valid),
    .hold_valid        (final_park || replay_drop),
    .hold_blocks       (s6_blocks),
    .park_valid        (final_park),
    .park_request      (final_request),
    .push_device       (s6_device),
    .push_page         (s6_page),
    .s3_replay         (s3_valid && !s3_new),
    .s3_blocks         (s3_blocks),
    .emit_take         (emit_take),
    .emit_blocks       (emit_blocks),
    .end_valid         (end_valid),
    .end_reason        (end_reason),
    .busy_count        (busy_count),
    .ctx_spare         (ctx_spare),
    .req_pending       (req_pending),
    .treg_req_valid    (treg_req_valid),
    .treg_req_write    (treg_req_write),
    .treg_req_addr     (treg_req_addr),
    .treg_req_wdata    (treg_req_wdata),
    .treg_resp_valid   (treg_resp_valid),
    .treg_resp_rdata   (treg_resp_rdata)
  );

endmodule
