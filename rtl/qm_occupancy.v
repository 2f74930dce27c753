// Cells and pages held by each of the slice's 64 queues
module qm_occupancy (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  enq_cell,
  input  wire [1:0]  enq_page,
  input  wire [9:0]  enq_index,
  input  wire [1:0]  deq_cell,
  input  wire [1:0]  deq_page,
  input  wire [9:0]  deq_index,
  input  wire [9:0]  view_index,
  output wire [11:0] view_pages,
  output wire [1:0]  view_never_enqueued,
  input  wire [9:0]  read_index,
  output wire [1:0]  read_nonempty,
  output wire [1:0]  read_never_dequeued
);

  genvar lane;
  genvar queue;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : parity
      wire [32*6-1:0] next_pages;
      wire [31:0]     next_never_enqueued;
      wire [31:0]     nonempty;
      wire [31:0]     never_dequeued;

      for (queue = 0; queue < 32; queue = queue + 1) begin : entry
        reg  [9:0] cells;
        reg  [5:0] pages;
        reg        never_enq;
        reg        never_deq;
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

        assign next_pages[queue*6 +: 6] = pages_next;
        assign next_never_enqueued[queue] = never_enq & ~enq_hit;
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

        always @(posedge queue_clk) begin
          if (!rst_n) begin
            cells <= 10'd0;
            pages <= 6'd0;
            never_enq <= 1'b1;
            never_deq <= 1'b1;
          end else begin
            cells <= cells_next;
            pages <= pages_next;
            never_enq <= never_enq & ~enq_hit;
            never_deq <= never_deq & ~deq_hit;
          end
        end
      end

      // Enqueue view, taken from the next values so that the
      // update at the end of this cycle is already included
      wire [4:0] view_queue;
      wire [4:0] read_queue;

      assign view_queue = view_index[5*lane +: 5];
      assign read_queue = read_index[5*lane +: 5];

      assign view_pages[6*lane +: 6] = next_pages[view_queue*6 +: 6];
      assign view_never_enqueued[lane] = next_never_enqueued[view_queue];

      // Dequeue read of the current values
      assign read_nonempty[lane] = nonempty[read_queue];
      assign read_never_dequeued[lane] = never_dequeued[read_queue];
    end
  endgenerate

endmodule
