// Buffer record store

module buffer_store (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Buffer records in
  input  logic           buf_valid,
  output logic           buf_ready,
  input  logic [127:0]   buf_data,

  // Room check of the record's queue
  output logic           check_load,
  output logic [7:0]     check_queue,
  input  logic [2:0]     check_write_ptr,
  input  logic           check_full_now,
  input  logic           check_full_next,

  // Posting into the queue's next free slot
  output logic           post_valid,
  output logic [7:0]     post_queue,
  output logic [2:0]     post_next,

  // Bind read of all four slots
  input  logic           first_accept,
  input  logic [7:0]     first_queue,
  input  logic [1:0]     bind_queue_low,
  input  logic [1:0]     bind_slot,
  output logic [127:0]   bind_record,

  // Completion writes
  input  logic           complete_valid,
  input  logic [7:0]     complete_queue,
  input  logic [1:0]     complete_slot,
  input  logic [63:0]    complete_data,
  output logic           complete_ack,

  // Retire reads
  input  logic           retire_valid,
  input  logic [7:0]     retire_queue,
  input  logic [1:0]     retire_slot,
  output logic           retire_ack,
  output logic [63:0]    retire_rdata
);

  // Take a record into the input register
  logic         record_valid;
  logic [127:0] record;
  logic         record_checked;
  logic [2:0]   record_ptr;
  logic [1:0]   record_macro;
  logic         take;
  logic         grant_new;
  logic         record_wait;
  logic         record_hold;
  logic         check_room;

  assign take        = buf_valid & buf_ready;
  assign record_wait = record_valid & ~record_checked;

  // Hold the record and its check address only while it waits for the check
  // buf_ready is low while a record waits, so every take finds the registers
  // open and the wide enables need registered state alone, not buf_valid.
  // record_hold is a copy of record_wait that keeps this fanout off the grant
  // logic. The registers take other bus data only while no record is valid.
  // The record stays on the free clock, since a gate would clock it apart
  // from the mean that the buf_data budget counts from (r32b: -14.9 ps).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_hold <= 1'b0;
    end else begin
      record_hold <= take | (record_wait & ~check_room);
    end
  end

  assign check_load  = ~record_hold;
  assign check_queue = buf_data[119:112];

  always_ff @(posedge clk) begin
    if (!record_hold) begin
      record <= buf_data;
    end
  end

  // Check the room of the record's queue
  // The record posted last may not have reached the queue pointers yet, so
  // a record of the same queue counts it here.
  logic       pending_valid;
  logic [7:0] pending_queue;
  logic [1:0] pending_macro;
  logic [2:0] pending_next;
  logic       pending_same;
  logic [1:0] record_base;
  logic [2:0] check_ptr;

  assign pending_same = pending_valid & (pending_queue == record[119:112]);
  assign record_base  = record[113:112] + 2'(pending_same);

  // Decide both cases of the pending record in parallel, without a subtractor
  // The queue state gives the queue's fullness with four and with three
  // records held, and the early pending_same only picks one. With the pending
  // record counted, three make the queue full.
  assign check_ptr  = pending_same ? check_write_ptr + 3'd1 : check_write_ptr;
  assign check_room = pending_same ? ~check_full_next : ~check_full_now;

  // Grant a checked record the cycle after its check
  // A record holds its macro before completions and retire reads, so buf_ready
  // can rise with the check and a record is taken every second cycle.
  assign grant_new = record_valid & record_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      record_checked <= 1'b0;
      buf_ready      <= 1'b0;
    end else begin
      record_valid   <= take | (record_valid & ~grant_new);
      record_checked <= ~take & record_valid & ~record_checked & check_room;
      buf_ready      <= ~take & (~record_valid | grant_new | (~record_checked & check_room));
    end
  end

  always_ff @(posedge clk) begin
    if (record_wait) begin
      record_ptr   <= check_ptr;
      record_macro <= check_write_ptr[1:0] + record_base;
    end
  end

  // Select the macro of each other request
  logic [1:0] complete_macro;
  logic [1:0] retire_macro;
  logic [1:0] bind_macro;

  assign complete_macro = complete_slot + complete_queue[1:0];
  assign retire_macro   = retire_slot + retire_queue[1:0];
  assign bind_macro     = bind_slot + bind_queue_low;

  // Grant one request per macro
  // A first beat takes all four address registers in its handshake cycle.
  // Other requests are granted speculatively and acknowledged in the next
  // cycle only if no first beat overrode them. First beats are at least two
  // cycles apart, so a record overridden is written again at once, from the
  // data register its macro still holds.
  logic       record_issued;
  logic       retry_issued;
  logic       complete_issued;
  logic       retire_issued;
  logic       bind_taken;
  logic       retry;
  logic       pending_clk;
  logic [3:0] grant_record;
  logic [3:0] grant_complete;
  logic [3:0] grant_retire;

  assign retry = record_issued & bind_taken;

  always_comb begin
    grant_record   = '0;
    grant_complete = '0;
    grant_retire   = '0;
    for (int m = 0; m < 4; m++) begin
      if ((retry && pending_macro == 2'(m)) || (grant_new && record_macro == 2'(m))) begin
        grant_record[m] = 1'b1;
      end else if (retire_valid && (!retire_issued || bind_taken) && retire_macro == 2'(m)) begin
        grant_retire[m] = 1'b1;
      end else if (complete_valid && (!complete_issued || bind_taken) && complete_macro == 2'(m)) begin
        grant_complete[m] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_issued   <= 1'b0;
      retry_issued    <= 1'b0;
      complete_issued <= 1'b0;
      retire_issued   <= 1'b0;
      bind_taken      <= 1'b0;
      pending_valid   <= 1'b0;
    end else begin
      record_issued   <= grant_new;
      retry_issued    <= retry;
      complete_issued <= |grant_complete;
      retire_issued   <= |grant_retire;
      bind_taken      <= first_accept;
      pending_valid   <= grant_new | (pending_valid & ~post_valid);
    end
  end

  // Keep the granted record for its post
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (grant_new),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_queue <= record[119:112];
    pending_macro <= record_macro;
    pending_next  <= record_ptr + 3'd1;
  end

  assign post_valid   = (record_issued & ~bind_taken) | retry_issued;
  assign post_queue   = pending_queue;
  assign post_next    = pending_next;
  assign complete_ack = complete_issued & ~bind_taken;
  assign retire_ack   = retire_issued & ~bind_taken;

  // Drive the four macros
  logic [127:0] macro_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic         mem_enable;
    logic         mem_write;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wdata;
    logic         wdata_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_enable <= 1'b0;
        mem_write  <= 1'b0;
      end else begin
        mem_enable <= first_accept | grant_record[m] | grant_complete[m] | grant_retire[m];
        mem_write  <= ~first_accept & (grant_record[m] | grant_complete[m]);
      end
    end

    always_ff @(posedge clk) begin
      if (first_accept) begin
        mem_addr <= first_queue;
      end else if (grant_record[m]) begin
        mem_addr <= retry ? pending_queue : record[119:112];
      end else if (grant_retire[m]) begin
        mem_addr <= retire_queue;
      end else begin
        mem_addr <= complete_queue;
      end
    end

    // Keep the data of a record that may be written again
    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      ((grant_record[m] & ~retry) | grant_complete[m]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      mem_wdata <= (grant_new && record_macro == 2'(m)) ? record : {64'd0, complete_data};
    end

    sram_256x128 u_sram (
      .clk   (clk),
      .enable(mem_enable),
      .write (mem_write),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // Select the head slot
  assign bind_record = macro_rdata[bind_macro];

  // Register the retired slot
  // The retire unit takes retire_rdata only two cycles after retire_ack, so
  // the data register loads only after an acknowledged read.
  logic [1:0] retire_macro_q;
  logic [1:0] retire_macro_qq;
  logic       retire_read;
  logic       retire_clk;

  always_ff @(posedge clk) begin
    retire_macro_q  <= retire_macro;
    retire_macro_qq <= retire_macro_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_read <= 1'b0;
    end else begin
      retire_read <= retire_ack;
    end
  end

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_read),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_rdata <= macro_rdata[retire_macro_qq][63:0];
  end

endmodule
