// Boundary registers of one egress link, placed under its slice
module qm_egress_port #(
  parameter [18:0] BASE = 19'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  deq_valid,
  output reg  [1:0]  deq_ready,
  input  wire [9:0]  deq_queue,
  output reg  [1:0]  rsp_valid,
  output reg  [1:0]  rsp_empty,
  output reg  [37:0] rsp_addr,
  output reg  [1:0]  enq_valid,
  output reg  [9:0]  enq_queue,
  output reg  [1:0]  slice_deq_valid,
  output reg  [9:0]  slice_deq_queue,
  input  wire [1:0]  slice_deq_rsp_valid,
  input  wire [1:0]  slice_deq_rsp_empty,
  input  wire [31:0] slice_deq_rsp_addr,
  input  wire [1:0]  slice_enq_note_valid,
  input  wire [9:0]  slice_enq_note_queue
);

  // dequeue requests
  wire [1:0] accept = deq_valid & deq_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      deq_ready <= 2'b00;
      slice_deq_valid <= 2'b00;
    end else begin
      deq_ready <= 2'b11;
      slice_deq_valid <= accept;
    end
    slice_deq_queue <= deq_queue & {{5{accept[1]}}, {5{accept[0]}}};
  end

  // dequeue responses with slice base
  wire [1:0] found = slice_deq_rsp_valid & ~slice_deq_rsp_empty;
  wire [18:0] even_addr = BASE + {3'd0, slice_deq_rsp_addr[15:0]};
  wire [18:0] odd_addr = BASE + {3'd0, slice_deq_rsp_addr[31:16]};

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 2'b00;
      rsp_empty <= 2'b00;
      rsp_addr <= 38'd0;
    end else begin
      rsp_valid <= slice_deq_rsp_valid;
      rsp_empty <= slice_deq_rsp_empty;
      rsp_addr[18:0] <= found[0] ? even_addr : 19'd0;
      rsp_addr[37:19] <= found[1] ? odd_addr : 19'd0;
    end
  end

  // enqueue notices
  always @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 2'b00;
      enq_queue <= 10'd0;
    end else begin
      enq_valid <= slice_enq_note_valid;
      enq_queue <= slice_enq_note_queue;
    end
  end

endmodule
