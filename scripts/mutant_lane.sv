// Even lane of a slice for the mutant proofs, with the allocator outside
module even_lane #(
  parameter NEWEST_HIT_ASSUMED = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enq_valid,
  input  wire [4:0]  enq_index,
  input  wire        deq_valid,
  input  wire [4:0]  deq_index,
  input  wire [14:0] free_total,
  input  wire [63:0] class_codes,
  input  wire        first_found,
  input  wire        second_found,
  input  wire [11:0] grant_page,
  input  wire [3:0]  reserved_min,
  output wire        request,
  output wire        free_valid,
  output wire [11:0] free_page_used,
  output wire        enq_rsp_valid,
  output wire        enq_rsp_drop,
  output wire [15:0] enq_rsp_addr,
  output wire        note_valid,
  output wire [4:0]  note_queue,
  output wire        deq_rsp_valid,
  output wire        deq_rsp_empty,
  output wire [15:0] deq_rsp_addr
);
  wire [4:0]  view_index;
  wire [11:0] view_pages;
  wire [1:0]  view_never_enqueued;
  wire [1:0]  view_needs_page;
  wire        e1_valid;
  wire [4:0]  e1_index;
  wire [5:0]  e1_pages;
  wire        needs_page;
  wire        fills_page;
  wire        admit;
  wire [4:0]  open_slot;
  wire [4:0]  d1_index;
  wire [1:0]  nonempty;
  wire [1:0]  never_dequeued;
  wire        take_cell;
  wire        last_cell_taken;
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

  qm_enq_pipe u_enq (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (enq_valid), .in_index (enq_index), .view_index (view_index),
    .view_pages (view_pages[5:0]), .view_never_enqueued (view_never_enqueued[0]),
    .view_needs_page (view_needs_page[0]), .e1_valid (e1_valid), .e1_index (e1_index),
    .e1_pages (e1_pages), .needs_page (needs_page), .fills_page (fills_page),
    .admit (admit), .grant_page (grant_page), .open_slot (open_slot),
    .rsp_valid (enq_rsp_valid), .rsp_drop (enq_rsp_drop), .rsp_addr (enq_rsp_addr),
    .note_valid (note_valid), .note_queue (note_queue)
  );

  qm_deq_pipe u_deq (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (deq_valid), .in_index (deq_index), .d1_index (d1_index),
    .nonempty (nonempty[0]), .never_dequeued (never_dequeued[0]),
    .take_cell (take_cell), .last_cell_taken (last_cell_taken), .head_row (head_row),
    .d2_index (d2_index), .d2_slot (d2_slot), .table_page (table_page),
    .free_valid (free_valid), .free_page (free_page),
    .rsp_valid (deq_rsp_valid), .rsp_empty (deq_rsp_empty), .rsp_addr (deq_rsp_addr)
  );

  qm_page_table u_page_table (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .open_page (request), .open_index (e1_index), .open_slot (open_slot),
    .open_number (grant_page), .read_enable (take_cell), .read_index (d1_index),
    .read_row (head_row), .lookup_index (d2_index), .lookup_slot (d2_slot),
    .page (table_page)
  );

  qm_occupancy u_occupancy (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .enq_cell ({1'b0, admit}), .enq_page ({1'b0, request}), .enq_fill ({1'b0, fills_page}),
    .enq_index ({5'd0, e1_index}),
    .deq_cell ({1'b0, take_cell}), .deq_page ({1'b0, last_cell_taken}), .deq_index ({5'd0, d1_index}),
    .view_index ({5'd0, view_index}), .view_pages (view_pages),
    .view_never_enqueued (view_never_enqueued), .view_needs_page (view_needs_page),
    .read_index ({5'd0, d1_index}), .read_nonempty (nonempty), .read_never_dequeued (never_dequeued)
  );

  // Ports of a revision, such as the ECO's reserved_min, connect by name to
  // the lane's free inputs; the base admission leaves them unused.
  qm_admission u_admission (
    .clk (clk), .rst_n (rst_n), .free_total (free_total), .class_codes (class_codes),
    .even_next_class (view_index[2:0]), .odd_next_class (3'd0),
    .even_valid (e1_valid), .even_pages (e1_pages), .even_needs_page (needs_page),
    .odd_valid (1'b0), .odd_pages (6'd0), .odd_needs_page (1'b0),
    .first_found (first_found), .second_found (second_found),
    .even_admit (admit), .even_request (request), .odd_admit (), .odd_request (),
    .*
  );

  // The allocator sets no bitmap bit from a freed page number while its
  // valid is low (qm_alloc set lines), so the number is compared only then.
  assign free_page_used = free_valid ? free_page : 12'd0;

  // Dequeue meeting the ring slot opened one cycle earlier
  // These flops copy entry 0 of the ring-slot cache and the D2 take flag, so
  // newest_hit is a D2 dequeue whose lookup matches entry 0. The lane lemma
  // proves that it never happens, and the miter assumes that.
  reg       opened;
  reg [9:0] opened_key;
  reg       taken;
  wire      newest_hit;

  always @(posedge clk) begin
    opened <= rst_n & request;
    opened_key <= {e1_index, open_slot};
    taken <= rst_n & take_cell;
  end

  assign newest_hit = opened & taken & (opened_key == {d2_index, d2_slot});

  always @* begin
    if (NEWEST_HIT_ASSUMED)
      assume (!newest_hit);
  end
endmodule
