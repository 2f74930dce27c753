// Cells and pages held by each of the slice's 64 queues
module qm_occupancy (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  enq_cell,
  input  wire [1:0]  enq_page,
  input  wire [1:0]  enq_fill,
  input  wire [9:0]  enq_index,
  input  wire [1:0]  deq_cell,
  input  wire [1:0]  deq_page,
  input  wire [9:0]  deq_index,
  input  wire [9:0]  view_index,
  output wire [11:0] view_pages,
  output wire [1:0]  view_never_enqueued,
  output wire [1:0]  view_needs_page,
  input  wire [9:0]  read_index,
  output wire [1:0]  read_nonempty,
  output wire [1:0]  read_never_dequeued
);

  genvar lane;
  genvar queue;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : parity
      wire [32*6-1:0] held_pages;
      wire [31:0]     held_never_enqueued;
      wire [31:0]     held_tail_full;
      wire [31:0]     nonempty;
      wire [31:0]     never_dequeued;

      for (queue = 0; queue < 32; queue = queue + 1) begin : entry
        reg  [9:0] cells;
        reg  [5:0] pages;
        reg        never_enq;
        reg        never_deq;
        reg        tail_full;
        wire       enq_hit;
        wire       deq_hit;
        wire       page_in;
        wire       page_out;
        wire [9:0] cells_next;
        wire [5:0] pages_next;

        assign enq_hit = enq_cell[lane] & (enq_index[5*lane +: 5] == queue);
        assign deq_hit = deq_cell[lane] & (deq_index[5*lane +: 5] == queue);
        assign page_in = enq_hit & enq_page[lane];
        assign page_out = deq_hit & deq_page[lane];

        // An enqueue and a dequeue in one cycle cancel on the cell count.
        assign cells_next = (enq_hit == deq_hit) ? cells : (enq_hit ? cells + 10'd1 : cells - 10'd1);
        assign pages_next = (page_in == page_out) ? pages : (page_in ? pages + 6'd1 : pages - 6'd1);

        assign held_pages[queue*6 +: 6] = pages;
        assign held_never_enqueued[queue] = never_enq;
        assign held_tail_full[queue] = tail_full;
        assign nonempty[queue] = |cells;
        assign never_dequeued[queue] = never_deq;

        // Queue clock gate
        wire queue_enable;
        wire queue_clk;

        assign queue_enable = ~rst_n | enq_hit | deq_hit;

        qm_clock_gate u_gate (
          .clk         (clk),
          .enable      (queue_enable),
          .test_enable (scan_en),
          .gated_clk   (queue_clk)
        );

        // The tail-full flag mirrors offset 15 of the tail word, so that
        // admission knows a page is needed without waiting for the tail bank.
        always @(posedge queue_clk) begin
          if (!rst_n) begin
            cells <= 10'd0;
            pages <= 6'd0;
            never_enq <= 1'b1;
            never_deq <= 1'b1;
            tail_full <= 1'b0;
          end else begin
            cells <= cells_next;
            pages <= pages_next;
            never_enq <= never_enq & ~enq_hit;
            never_deq <= never_deq & ~deq_hit;
            tail_full <= enq_hit ? enq_fill[lane] : tail_full;
          end
        end
      end

      // Enqueue view
      // The held values are selected first and the same-cycle updates of
      // E1 and D1 are applied after the select, so the late admission and
      // head-state outcomes only drive the last mux in front of E1.
      wire [4:0] view_queue;
      wire [4:0] read_queue;
      wire [5:0] base_pages;
      wire       base_never_enqueued;
      wire       base_needs_page;
      wire       enq_same;
      wire       deq_same;
      wire       view_page_in;
      wire       view_page_out;
      wire       view_cell_in;

      assign view_queue = view_index[5*lane +: 5];
      assign read_queue = read_index[5*lane +: 5];

      assign base_pages = held_pages[view_queue*6 +: 6];
      assign base_never_enqueued = held_never_enqueued[view_queue];
      assign base_needs_page = base_never_enqueued | held_tail_full[view_queue];

      assign enq_same = enq_index[5*lane +: 5] == view_queue;
      assign deq_same = deq_index[5*lane +: 5] == view_queue;
      assign view_cell_in = enq_same & enq_cell[lane];
      assign view_page_in = view_cell_in & enq_page[lane];
      assign view_page_out = deq_same & deq_cell[lane] & deq_page[lane];

      assign view_pages[6*lane +: 6] = (view_page_in == view_page_out) ? base_pages : (view_page_in ? base_pages + 6'd1 : base_pages - 6'd1);
      assign view_never_enqueued[lane] = base_never_enqueued & ~view_cell_in;
      assign view_needs_page[lane] = view_cell_in ? enq_fill[lane] : base_needs_page;

      // Dequeue read of the current values
      assign read_nonempty[lane] = nonempty[read_queue];
      assign read_never_dequeued[lane] = never_dequeued[read_queue];
    end
  endgenerate

endmodule
