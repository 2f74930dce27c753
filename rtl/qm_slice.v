// Queue-manager slice: 64 queues of four egress ports, two enqueue and two
// dequeue lanes (even and odd parity), the page allocator, admission and the
// slice's node of the configuration ring.

// Pages per slice, 1,536 unless the build defines QM_PAGES
`ifndef QM_PAGES
`define QM_PAGES 1536
`endif

module qm_slice #(
  parameter PAGES = `QM_PAGES
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire [2:0]  slice_id,
  input  wire [1:0]  enq_valid,
  input  wire [9:0]  enq_queue,
  output wire [1:0]  enq_rsp_valid,
  output wire [1:0]  enq_rsp_drop,
  output wire [31:0] enq_rsp_addr,
  output wire [1:0]  enq_note_valid,
  output wire [9:0]  enq_note_queue,
  input  wire [1:0]  deq_valid,
  input  wire [9:0]  deq_queue,
  output wire [1:0]  deq_rsp_valid,
  output wire [1:0]  deq_rsp_empty,
  output wire [31:0] deq_rsp_addr,
  output wire [11:0] free_count,
  input  wire [14:0] free_total,
  input  wire        ring_in_valid,
  input  wire [29:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [29:0] ring_out_data,
  input  wire        scan_en,
  input  wire [6:0]  scan_in,
  output wire [6:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 7'd0;

  wire [9:0]  view_index;
  wire [11:0] view_pages;
  wire [1:0]  view_never_enqueued;
  wire [1:0]  view_needs_page;
  wire [1:0]  e1_valid;
  wire [9:0]  e1_index;
  wire [11:0] e1_pages;
  wire [1:0]  needs_page;
  wire [1:0]  fills_page;
  wire [1:0]  admit;
  wire [1:0]  request;
  wire [23:0] grant_page;
  wire [9:0]  open_slot;
  wire [9:0]  d1_index;
  wire [1:0]  nonempty;
  wire [1:0]  never_dequeued;
  wire [1:0]  take_cell;
  wire [1:0]  last_cell_taken;
  wire [5:0]  head_row;
  wire [9:0]  d2_index;
  wire [9:0]  d2_slot;
  wire [23:0] table_page;
  wire [1:0]  free_valid;
  wire [23:0] free_page;

  // Lanes
  genvar lane;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
      qm_enq_pipe u_enq (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .in_valid            (enq_valid[lane]),
        .in_index            (enq_queue[5*lane +: 5]),
        .view_index          (view_index[5*lane +: 5]),
        .view_pages          (view_pages[6*lane +: 6]),
        .view_never_enqueued (view_never_enqueued[lane]),
        .view_needs_page     (view_needs_page[lane]),
        .e1_valid            (e1_valid[lane]),
        .e1_index            (e1_index[5*lane +: 5]),
        .e1_pages            (e1_pages[6*lane +: 6]),
        .needs_page          (needs_page[lane]),
        .fills_page          (fills_page[lane]),
        .admit               (admit[lane]),
        .grant_page          (grant_page[12*lane +: 12]),
        .open_slot           (open_slot[5*lane +: 5]),
        .rsp_valid           (enq_rsp_valid[lane]),
        .rsp_drop            (enq_rsp_drop[lane]),
        .rsp_addr            (enq_rsp_addr[16*lane +: 16]),
        .note_valid          (enq_note_valid[lane]),
        .note_queue          (enq_note_queue[5*lane +: 5])
      );

      qm_deq_pipe u_deq (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .in_valid        (deq_valid[lane]),
        .in_index        (deq_queue[5*lane +: 5]),
        .d1_index        (d1_index[5*lane +: 5]),
        .nonempty        (nonempty[lane]),
        .never_dequeued  (never_dequeued[lane]),
        .take_cell       (take_cell[lane]),
        .last_cell_taken (last_cell_taken[lane]),
        .head_row        (head_row[3*lane +: 3]),
        .d2_index        (d2_index[5*lane +: 5]),
        .d2_slot         (d2_slot[5*lane +: 5]),
        .table_page      (table_page[12*lane +: 12]),
        .free_valid      (free_valid[lane]),
        .free_page       (free_page[12*lane +: 12]),
        .rsp_valid       (deq_rsp_valid[lane]),
        .rsp_empty       (deq_rsp_empty[lane]),
        .rsp_addr        (deq_rsp_addr[16*lane +: 16])
      );

      qm_page_table u_page_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .open_page    (request[lane]),
        .open_index   (e1_index[5*lane +: 5]),
        .open_slot    (open_slot[5*lane +: 5]),
        .open_number  (grant_page[12*lane +: 12]),
        .read_enable  (take_cell[lane]),
        .read_index   (d1_index[5*lane +: 5]),
        .read_row     (head_row[3*lane +: 3]),
        .lookup_index (d2_index[5*lane +: 5]),
        .lookup_slot  (d2_slot[5*lane +: 5]),
        .page         (table_page[12*lane +: 12])
      );
    end
  endgenerate

  // Occupancy
  qm_occupancy u_occupancy (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enq_cell            (admit),
    .enq_page            (request),
    .enq_fill            (fills_page),
    .enq_index           (e1_index),
    .deq_cell            (take_cell),
    .deq_page            (last_cell_taken),
    .deq_index           (d1_index),
    .view_index          (view_index),
    .view_pages          (view_pages),
    .view_never_enqueued (view_never_enqueued),
    .view_needs_page     (view_needs_page),
    .read_index          (d1_index),
    .read_nonempty       (nonempty),
    .read_never_dequeued (never_dequeued)
  );

  // Allocator
  wire first_found;
  wire second_found;

  qm_alloc #(
    .PAGES (PAGES)
  ) u_alloc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_even    (request[0]),
    .request_odd     (request[1]),
    .free_even_valid (free_valid[0]),
    .free_even_page  (free_page[11:0]),
    .free_odd_valid  (free_valid[1]),
    .free_odd_page   (free_page[23:12]),
    .first_found     (first_found),
    .second_found    (second_found),
    .grant_even_page (grant_page[11:0]),
    .grant_odd_page  (grant_page[23:12]),
    .free_count      (free_count)
  );

  // Admission and configuration
  wire [63:0] class_codes;

  qm_admission #(
    .PAGES (PAGES)
  ) u_admission (
    .clk             (clk),
    .rst_n           (rst_n),
    .free_total      (free_total),
    .class_codes     (class_codes),
    .even_next_class (view_index[2:0]),
    .odd_next_class  (view_index[7:5]),
    .even_valid      (e1_valid[0]),
    .even_pages      (e1_pages[5:0]),
    .even_needs_page (needs_page[0]),
    .odd_valid       (e1_valid[1]),
    .odd_pages       (e1_pages[11:6]),
    .odd_needs_page  (needs_page[1]),
    .first_found     (first_found),
    .second_found    (second_found),
    .even_admit      (admit[0]),
    .even_request    (request[0]),
    .odd_admit       (admit[1]),
    .odd_request     (request[1])
  );

  wire        reg_valid;
  wire        reg_write;
  wire [6:0]  reg_addr;
  wire [15:0] reg_wdata;
  wire [15:0] reg_rdata;

  qm_slice_config u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .free_count  (free_count),
    .class_codes (class_codes)
  );

  qm_ring_node u_ring_node (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .node_id        ({1'b0, slice_id} + 4'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

endmodule
