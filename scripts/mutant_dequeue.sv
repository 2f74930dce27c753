// Dequeue lane of the even parity for the mutant proofs
module dequeue_lane #(
  parameter REFERENCE = 0,
  parameter REFERENCE_ASSUMED = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [4:0]  in_index,
  input  wire        nonempty,
  input  wire        open_page,
  input  wire [4:0]  open_index,
  input  wire [4:0]  open_slot,
  input  wire [11:0] open_number,
  input  wire        enq_cell,
  input  wire        enq_page,
  input  wire        enq_fill,
  input  wire [4:0]  enq_index,
  output wire [4:0]  d1_index,
  output wire        take_cell,
  output wire        last_cell_taken,
  output wire        free_valid,
  output wire [11:0] free_page_used,
  output wire        rsp_valid,
  output wire        rsp_empty,
  output wire [15:0] rsp_addr
);
  wire [1:0]  never_dequeued;
  wire [2:0]  head_row;
  wire [4:0]  d2_index;
  wire [4:0]  d2_slot;
  wire [11:0] table_page;
  wire [11:0] free_page;

  // The run starts in reset
  reg started;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  qm_deq_pipe u_deq (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_index (in_index), .d1_index (d1_index),
    .nonempty (nonempty), .never_dequeued (never_dequeued[0]),
    .take_cell (take_cell), .last_cell_taken (last_cell_taken), .head_row (head_row),
    .d2_index (d2_index), .d2_slot (d2_slot), .table_page (table_page),
    .free_valid (free_valid), .free_page (free_page),
    .rsp_valid (rsp_valid), .rsp_empty (rsp_empty), .rsp_addr (rsp_addr)
  );

  qm_page_table u_page_table (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .open_page (open_page), .open_index (open_index), .open_slot (open_slot),
    .open_number (open_number), .read_enable (take_cell), .read_index (d1_index),
    .read_row (head_row), .lookup_index (d2_index), .lookup_slot (d2_slot),
    .page (table_page)
  );

  qm_occupancy u_occupancy (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .enq_cell ({1'b0, enq_cell}), .enq_page ({1'b0, enq_page}), .enq_fill ({1'b0, enq_fill}),
    .enq_index ({5'd0, enq_index}),
    .deq_cell ({1'b0, take_cell}), .deq_page ({1'b0, last_cell_taken}), .deq_index ({5'd0, d1_index}),
    .view_index (10'd0), .view_pages (), .view_never_enqueued (), .view_needs_page (),
    .read_index ({5'd0, d1_index}), .read_nonempty (), .read_never_dequeued (never_dequeued)
  );

  // The allocator sets no bitmap bit from a freed page number while its
  // valid is low (qm_alloc set lines), so the number is compared only then.
  assign free_page_used = free_valid ? free_page : 12'd0;

  // Reference head bank
  // It is written by the head cache's write pulse, so it holds what the
  // original bank holds whatever the bank's own write enable does. The
  // dequeue lemma proves that a head word D1 takes from the bank reads the
  // same from both, and the miter assumes that.
  generate
    if (REFERENCE) begin : reference
      wire [45:0] word;
      wire        used;

      fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (u_deq.d0_valid),
        .raddr_in  (u_deq.d0_index),
        .rdata_out (word),
        .wclk      (clk),
        .wen_in    (u_deq.write_pending),
        .waddr_in  (u_deq.write_index),
        .wdata_in  ({37'd0, u_deq.write_word}),
        .wmask_in  ({46{1'b1}})
      );

      assign used = take_cell & ~never_dequeued[0] & ~u_deq.cache_hit;

      always @* begin
        if (REFERENCE_ASSUMED)
          assume (!used || u_deq.bank_word[8:0] == word[8:0]);
      end
    end
  endgenerate
endmodule
