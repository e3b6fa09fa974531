// Receive translation engine

module virtio_rx #(
  parameter int NUM_CONTEXTS = 28
) (
  input  logic           clk,
  input  logic           ctrl_clk,
  input  logic           rst_n,
  input  logic           ctrl_rst_n,

  // Packet stream
  input  logic           rx_axis_tvalid,
  output logic           rx_axis_tready,
  input  logic [255:0]   rx_axis_tdata,
  input  logic [31:0]    rx_axis_tkeep,
  input  logic           rx_axis_tlast,
  input  logic [7:0]     rx_axis_tdest,
  input  logic [15:0]    rx_axis_tuser,

  // Buffer records in
  input  logic           buf_valid,
  output logic           buf_ready,
  input  logic [127:0]   buf_data,

  // Used records out
  output logic           used_valid,
  input  logic           used_ready,
  output logic [63:0]    used_data,

  // Host write
  output logic           dma_awvalid,
  input  logic           dma_awready,
  output logic [5:0]     dma_awid,
  output logic [63:0]    dma_awaddr,
  output logic [7:0]     dma_awlen,
  output logic [2:0]     dma_awsize,
  output logic [1:0]     dma_awburst,
  output logic [3:0]     dma_awcache,
  output logic [2:0]     dma_awprot,
  output logic           dma_wvalid,
  input  logic           dma_wready,
  output logic [255:0]   dma_wdata,
  output logic [31:0]    dma_wstrb,
  output logic           dma_wlast,
  input  logic           dma_bvalid,
  output logic           dma_bready,
  input  logic [5:0]     dma_bid,
  input  logic [1:0]     dma_bresp,

  // Control
  input  logic           csr_awvalid,
  output logic           csr_awready,
  input  logic [15:0]    csr_awaddr,
  input  logic           csr_wvalid,
  output logic           csr_wready,
  input  logic [31:0]    csr_wdata,
  input  logic [3:0]     csr_wstrb,
  output logic           csr_bvalid,
  input  logic           csr_bready,
  output logic [1:0]     csr_bresp,
  input  logic           csr_arvalid,
  output logic           csr_arready,
  input  logic [15:0]    csr_araddr,
  output logic           csr_rvalid,
  input  logic           csr_rready,
  output logic [31:0]    csr_rdata,
  output logic [1:0]     csr_rresp,
  output logic           irq,

  // Test
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [31:0]    scan_in,
  output logic [31:0]    scan_out
);

  // Fixed burst attributes
  assign dma_awsize  = 3'd5;
  assign dma_awburst = 2'b01;
  assign dma_awcache = 4'b0011;
  assign dma_awprot  = 3'b010;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronise the resets
  logic clk_rst_n;
  logic ctrl_rst_sync_n;

  reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  reset_sync u_rst_sync_ctrl (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_rst_sync_n)
  );

  // Control slave
  logic         reg_req_valid;
  logic         reg_req_write;
  logic [15:0]  reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         reg_resp_valid;
  logic [31:0]  reg_resp_rdata;
  logic         reg_resp_error;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [3:0]   cmd_opcode;
  logic [5:0]   cmd_device;
  logic [1:0]   cmd_index;
  logic         cmd_enable;
  logic [255:0] cmd_args;
  logic         req_pending;
  logic         sync_done;
  logic         ctrl_reset_done;

  csr u_csr (
    .clk             (clk),
    .ctrl_clk        (ctrl_clk),
    .rst_n           (clk_rst_n),
    .ctrl_rst_n      (ctrl_rst_sync_n),
    .scan_en         (scan_en),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .irq             (irq),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_rdata  (reg_resp_rdata),
    .reg_resp_error  (reg_resp_error),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_device      (cmd_device),
    .cmd_index       (cmd_index),
    .cmd_enable      (cmd_enable),
    .cmd_args        (cmd_args),
    .req_pending     (req_pending),
    .sync_done       (sync_done),
    .ctrl_reset_done (ctrl_reset_done),
    .ctrl_in_reset   ()
  );

  // Staging
  logic         write_half;
  logic         wr_valid;
  logic [8:0]   wr_line;
  logic [511:0] wr_data;
  logic         wr_single;
  logic         rd_valid;
  logic [8:0]   rd_line;
  logic         rd_data_valid;
  logic [511:0] rd_data;

  staging_buffer u_staging_buffer (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .write_half    (write_half),
    .wr_valid      (wr_valid),
    .wr_line       (wr_line),
    .wr_data       (wr_data),
    .wr_single     (wr_single),
    .rd_valid      (rd_valid),
    .rd_line       (rd_line),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // Ingress
  logic         ctx_avail;
  logic [5:0]   ctx_next;
  logic         ctx_take;
  logic         ctx_spare;
  logic         first_accept;
  logic         hot_enable;
  logic         hot_buffer_posted;
  logic [1:0]   hot_bind_slot;
  logic         bind_valid;
  logic [5:0]   bind_ctx;
  logic [7:0]   bind_queue;
  logic [5:0]   bind_device;
  logic [1:0]   bind_slot;
  logic [12:0]  bind_pkt_len;
  logic [4:0]   bind_blocks;
  logic [6:0]   bind_first_block;
  logic [127:0] bind_record;
  logic         nobuf_valid;
  logic [7:0]   nobuf_queue;
  logic         release_valid;
  logic [5:0]   release_ctx;
  logic [7:0]   nobuf_tag;
  logic [6:0]   nobuf_first_block;
  logic [4:0]   nobuf_blocks;
  logic         rx_packet;
  logic         discard_room;
  logic         drop_room;
  logic         ingress_room;
  logic         block_free_valid;
  logic [6:0]   block_free;
  logic [7:0]   blocks_free;
  logic [7:0]   staged_packets;
  logic [5:0]   staged_lines;
  logic [5:0]   staging_ctx;
  logic [NUM_CONTEXTS-1:0] staged_ctx;
  logic [6:0]   link_rd_block_a;
  logic [6:0]   link_rd_a;
  logic [6:0]   link_rd_block_b;
  logic [6:0]   link_rd_b;

  // Admit a first beat only with room for its discard and drop count
  assign ingress_room = discard_room & drop_room;

  rx_ingress #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_rx_ingress (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .rx_axis_tvalid    (rx_axis_tvalid),
    .rx_axis_tready    (rx_axis_tready),
    .rx_axis_tdata     (rx_axis_tdata),
    .rx_axis_tdest     (rx_axis_tdest),
    .rx_axis_tuser     (rx_axis_tuser),
    .ctx_avail         (ctx_avail),
    .ctx_next          (ctx_next),
    .ctx_take          (ctx_take),
    .ctx_spare         (ctx_spare),
    .first_accept      (first_accept),
    .write_half        (write_half),
    .wr_valid          (wr_valid),
    .wr_line           (wr_line),
    .wr_data           (wr_data),
    .wr_single         (wr_single),
    .hot_enable        (hot_enable),
    .hot_buffer_posted (hot_buffer_posted),
    .hot_bind_slot     (hot_bind_slot),
    .bind_valid        (bind_valid),
    .bind_ctx          (bind_ctx),
    .bind_queue        (bind_queue),
    .bind_slot         (bind_slot),
    .bind_pkt_len      (bind_pkt_len),
    .bind_blocks       (bind_blocks),
    .bind_first_block  (bind_first_block),
    .nobuf_valid       (nobuf_valid),
    .nobuf_queue       (nobuf_queue),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .nobuf_tag         (nobuf_tag),
    .nobuf_first_block (nobuf_first_block),
    .nobuf_blocks      (nobuf_blocks),
    .rx_packet         (rx_packet),
    .discard_room      (ingress_room),
    .block_free_valid  (block_free_valid),
    .block_free        (block_free),
    .blocks_free       (blocks_free),
    .staged_packets    (staged_packets),
    .staged_lines      (staged_lines),
    .staging_ctx       (staging_ctx),
    .staged_ctx        (staged_ctx),
    .link_rd_block_a   (link_rd_block_a),
    .link_rd_a         (link_rd_a),
    .link_rd_block_b   (link_rd_block_b),
    .link_rd_b         (link_rd_b)
  );

  // Queue state
  logic         check_load;
  logic [7:0]   check_queue;
  logic [2:0]   check_write_ptr;
  logic         check_full_now;
  logic         check_full_next;
  logic         post_valid;
  logic [7:0]   post_queue;
  logic [2:0]   post_next;
  logic [7:0]   retire_check_queue;
  logic [1:0]   retire_slot;
  logic [15:0]  ready_group;
  logic [63:0]  ready_index;
  logic [31:0]  ready_slot;
  logic         commit_valid;
  logic [7:0]   commit_queue;
  logic         done_valid;
  logic [7:0]   done_queue;
  logic [1:0]   done_slot;
  logic         drop_count_valid;
  logic [7:0]   drop_count_queue;
  logic         qreg_req_valid;
  logic         qreg_req_write;
  logic [11:2]  qreg_req_addr;
  logic [31:0]  qreg_req_wdata;
  logic         qreg_resp_valid;
  logic [31:0]  qreg_resp_rdata;

  queue_state u_queue_state (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .first_accept       (first_accept),
    .first_queue        (rx_axis_tdest),
    .bind_device        (bind_device),
    .hot_enable         (hot_enable),
    .hot_buffer_posted  (hot_buffer_posted),
    .hot_bind_slot      (hot_bind_slot),
    .bind_valid         (bind_valid),
    .bind_queue         (bind_queue),
    .check_load         (check_load),
    .check_queue        (check_queue),
    .check_write_ptr    (check_write_ptr),
    .check_full_now     (check_full_now),
    .check_full_next    (check_full_next),
    .post_valid         (post_valid),
    .post_queue         (post_queue),
    .post_next          (post_next),
    .retire_check_queue (retire_check_queue),
    .retire_slot        (retire_slot),
    .commit_valid       (commit_valid),
    .commit_queue       (commit_queue),
    .done_valid         (done_valid),
    .done_queue         (done_queue),
    .done_slot          (done_slot),
    .ready_group        (ready_group),
    .ready_index        (ready_index),
    .ready_slot         (ready_slot),
    .drop_a_valid       (nobuf_valid),
    .drop_a_queue       (nobuf_queue),
    .drop_b_valid       (drop_count_valid),
    .drop_b_queue       (drop_count_queue),
    .drop_room          (drop_room),
    .reg_req_valid      (qreg_req_valid),
    .reg_req_write      (qreg_req_write),
    .reg_req_addr       (qreg_req_addr),
    .reg_req_wdata      (qreg_req_wdata),
    .reg_resp_valid     (qreg_resp_valid),
    .reg_resp_rdata     (qreg_resp_rdata)
  );

  // Buffer store
  logic         complete_valid;
  logic [7:0]   complete_queue;
  logic [1:0]   complete_slot;
  logic [63:0]  complete_data;
  logic         complete_ack;
  logic         retire_valid;
  logic [7:0]   retire_queue;
  logic [1:0]   retire_read_slot;
  logic         retire_ack;
  logic [63:0]  retire_rdata;

  buffer_store u_buffer_store (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .buf_valid        (buf_valid),
    .buf_ready        (buf_ready),
    .buf_data         (buf_data),
    .check_load       (check_load),
    .check_queue      (check_queue),
    .check_write_ptr  (check_write_ptr),
    .check_full_now   (check_full_now),
    .check_full_next  (check_full_next),
    .post_valid       (post_valid),
    .post_queue       (post_queue),
    .post_next        (post_next),
    .first_accept     (first_accept),
    .first_queue      (rx_axis_tdest),
    .bind_queue_low   (bind_queue[1:0]),
    .bind_slot        (bind_slot),
    .bind_record      (bind_record),
    .complete_valid   (complete_valid),
    .complete_queue   (complete_queue),
    .complete_slot    (complete_slot),
    .complete_data    (complete_data),
    .complete_ack     (complete_ack),
    .retire_valid     (retire_valid),
    .retire_queue     (retire_queue),
    .retire_slot      (retire_read_slot),
    .retire_ack       (retire_ack),
    .retire_rdata     (retire_rdata)
  );

  // Translation
  logic         free_valid;
  logic [5:0]   free_ctx;
  logic         end_valid;
  logic [5:0]   end_ctx;
  logic         end_write;
  logic         end_write_soon;
  logic [3:0]   end_reason;
  logic [63:0]  end_addr;
  logic [5:0]   rd_ctx;
  logic [7:0]   rd_queue;
  logic [1:0]   rd_slot;
  logic [15:0]  rd_buf_id;
  logic [12:0]  rd_pkt_len;
  logic [4:0]   rd_blocks;
  logic [6:0]   rd_first_block;
  logic [63:0]  rd_host_addr;
  logic         sync_req;
  logic         treg_req_valid;
  logic         treg_req_write;
  logic [15:0]  treg_req_addr;
  logic [31:0]  treg_req_wdata;
  logic         treg_resp_valid;
  logic [31:0]  treg_resp_rdata;

  translation_unit #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_translation_unit (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .ctx_avail        (ctx_avail),
    .ctx_next         (ctx_next),
    .ctx_take         (ctx_take),
    .ctx_spare        (ctx_spare),
    .bind_valid       (bind_valid),
    .bind_ctx         (bind_ctx),
    .bind_queue       (bind_queue),
    .bind_device      (bind_device),
    .bind_slot        (bind_slot),
    .bind_pkt_len     (bind_pkt_len),
    .bind_blocks      (bind_blocks),
    .bind_first_block (bind_first_block),
    .bind_record      (bind_record),
    .release_valid    (release_valid),
    .release_ctx      (release_ctx),
    .free_valid       (free_valid),
    .free_ctx         (free_ctx),
    .end_valid        (end_valid),
    .end_ctx          (end_ctx),
    .end_write        (end_write),
    .end_reason       (end_reason),
    .end_addr         (end_addr),
    .end_write_soon   (end_write_soon),
    .rd_ctx           (rd_ctx),
    .rd_queue         (rd_queue),
    .rd_slot          (rd_slot),
    .rd_buf_id        (rd_buf_id),
    .rd_pkt_len       (rd_pkt_len),
    .rd_blocks        (rd_blocks),
    .rd_first_block   (rd_first_block),
    .rd_host_addr     (rd_host_addr),
    .sync_req         (sync_req),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_opcode       (cmd_opcode),
    .cmd_device       (cmd_device),
    .cmd_index        (cmd_index),
    .cmd_enable       (cmd_enable),
    .cmd_args         (cmd_args),
    .ctrl_reset_done  (ctrl_reset_done),
    .req_pending      (req_pending),
    .treg_req_valid   (treg_req_valid),
    .treg_req_write   (treg_req_write),
    .treg_req_addr    (treg_req_addr),
    .treg_req_wdata   (treg_req_wdata),
    .treg_resp_valid  (treg_resp_valid),
    .treg_resp_rdata  (treg_resp_rdata)
  );

  // Host write engine
  logic         entry_write;
  logic [5:0]   entry_id;
  logic [7:0]   entry_queue;
  logic [1:0]   entry_slot;
  logic [15:0]  entry_buf_id;
  logic [12:0]  entry_len;
  logic         response_valid;
  logic         response_ready;
  logic [5:0]   response_id;
  logic         response_error;
  logic         id_free_valid;
  logic [5:0]   id_free;
  logic         drop_valid;
  logic         drop_ready;
  logic [7:0]   drop_queue;
  logic [1:0]   drop_slot;
  logic [15:0]  drop_buf_id;
  logic [3:0]   drop_reason;

  dma_engine #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_dma_engine (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .end_valid         (end_valid),
    .end_ctx           (end_ctx),
    .end_write         (end_write),
    .end_reason        (end_reason),
    .end_addr          (end_addr),
    .end_write_soon    (end_write_soon),
    .bind_valid        (bind_valid),
    .bind_ctx          (bind_ctx),
    .bind_pkt_len      (bind_pkt_len),
    .bind_first_block  (bind_first_block),
    .rd_ctx            (rd_ctx),
    .rd_queue          (rd_queue),
    .rd_slot           (rd_slot),
    .rd_buf_id         (rd_buf_id),
    .rd_pkt_len        (rd_pkt_len),
    .rd_blocks         (rd_blocks),
    .rd_first_block    (rd_first_block),
    .rd_host_addr      (rd_host_addr),
    .dma_awvalid       (dma_awvalid),
    .dma_awready       (dma_awready),
    .dma_awid          (dma_awid),
    .dma_awaddr        (dma_awaddr),
    .dma_awlen         (dma_awlen),
    .dma_wvalid        (dma_wvalid),
    .dma_wready        (dma_wready),
    .dma_wdata         (dma_wdata),
    .dma_wstrb         (dma_wstrb),
    .dma_wlast         (dma_wlast),
    .dma_bvalid        (dma_bvalid),
    .dma_bready        (dma_bready),
    .dma_bid           (dma_bid),
    .dma_bresp         (dma_bresp),
    .entry_write       (entry_write),
    .entry_id          (entry_id),
    .entry_queue       (entry_queue),
    .entry_slot        (entry_slot),
    .entry_buf_id      (entry_buf_id),
    .entry_len         (entry_len),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_id       (response_id),
    .response_error    (response_error),
    .id_free_valid     (id_free_valid),
    .id_free           (id_free),
    .drop_valid        (drop_valid),
    .drop_ready        (drop_ready),
    .drop_queue        (drop_queue),
    .drop_slot         (drop_slot),
    .drop_buf_id       (drop_buf_id),
    .drop_reason       (drop_reason),
    .drop_count_valid  (drop_count_valid),
    .drop_count_queue  (drop_count_queue),
    .drop_room         (drop_room),
    .nobuf_valid       (nobuf_valid),
    .nobuf_tag         (nobuf_tag),
    .nobuf_first_block (nobuf_first_block),
    .nobuf_blocks      (nobuf_blocks),
    .discard_room      (discard_room),
    .write_half        (write_half),
    .rd_valid          (rd_valid),
    .rd_line           (rd_line),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .staged_packets    (staged_packets),
    .staged_lines      (staged_lines),
    .staging_ctx       (staging_ctx),
    .staged_ctx        (staged_ctx),
    .link_rd_block_a   (link_rd_block_a),
    .link_rd_a         (link_rd_a),
    .link_rd_block_b   (link_rd_block_b),
    .link_rd_b         (link_rd_b),
    .block_free_valid  (block_free_valid),
    .block_free        (block_free),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .sync_req          (sync_req),
    .sync_done         (sync_done)
  );

  // Retirement
  logic written_event;
  logic write_error_event;

  retire u_retire (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .entry_write        (entry_write),
    .entry_id           (entry_id),
    .entry_queue        (entry_queue),
    .entry_slot         (entry_slot),
    .entry_buf_id       (entry_buf_id),
    .entry_len          (entry_len),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_id        (response_id),
    .response_error     (response_error),
    .id_free_valid      (id_free_valid),
    .id_free            (id_free),
    .drop_valid         (drop_valid),
    .drop_ready         (drop_ready),
    .drop_queue         (drop_queue),
    .drop_slot          (drop_slot),
    .drop_buf_id        (drop_buf_id),
    .drop_reason        (drop_reason),
    .retire_check_queue (retire_check_queue),
    .retire_slot        (retire_slot),
    .ready_group        (ready_group),
    .ready_index        (ready_index),
    .ready_slot         (ready_slot),
    .commit_valid       (commit_valid),
    .commit_queue       (commit_queue),
    .done_valid         (done_valid),
    .done_queue         (done_queue),
    .done_slot          (done_slot),
    .complete_valid     (complete_valid),
    .complete_queue     (complete_queue),
    .complete_slot      (complete_slot),
    .complete_data      (complete_data),
    .complete_ack       (complete_ack),
    .retire_valid       (retire_valid),
    .retire_queue       (retire_queue),
    .retire_read_slot   (retire_read_slot),
    .retire_ack         (retire_ack),
    .retire_rdata       (retire_rdata),
    .used_valid         (used_valid),
    .used_ready         (used_ready),
    .used_data          (used_data),
    .written_event      (written_event),
    .write_error_event  (write_error_event)
  );

  // Datapath registers
  register_router u_register_router (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_resp_valid    (reg_resp_valid),
    .reg_resp_rdata    (reg_resp_rdata),
    .reg_resp_error    (reg_resp_error),
    .treg_req_valid    (treg_req_valid),
    .treg_req_write    (treg_req_write),
    .treg_req_addr     (treg_req_addr),
    .treg_req_wdata    (treg_req_wdata),
    .treg_resp_valid   (treg_resp_valid),
    .treg_resp_rdata   (treg_resp_rdata),
    .qreg_req_valid    (qreg_req_valid),
    .qreg_req_write    (qreg_req_write),
    .qreg_req_addr     (qreg_req_addr),
    .qreg_req_wdata    (qreg_req_wdata),
    .qreg_resp_valid   (qreg_resp_valid),
    .qreg_resp_rdata   (qreg_resp_rdata),
    .rx_packet         (rx_packet),
    .nobuf_packet      (nobuf_valid),
    .written_event     (written_event),
    .write_error_event (write_error_event),
    .blocks_free       (blocks_free)
  );

endmodule
