// Transport registers between one crossbar slot and its slice enqueue lane.
// The response register adds the slice base to the 16-bit slice address, and
// a delay line matching the slice latency carries the lane number alongside.
module qm_slot_transport #(
  parameter [18:0] BASE = 19'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        slot_valid,
  input  wire [4:0]  slot_queue,
  input  wire [3:0]  slot_lane,
  output reg         enq_valid,
  output reg  [4:0]  enq_queue,
  input  wire        enq_rsp_valid,
  input  wire        enq_rsp_drop,
  input  wire [15:0] enq_rsp_addr,
  output reg         return_valid,
  output reg         return_drop,
  output reg  [18:0] return_addr,
  output reg  [3:0]  return_lane
);

  // request
  always @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= slot_valid;
    end
    enq_queue <= slot_queue;
  end

  // lane numbers in flight
  reg [3:0] lane_delay [0:3];

  always @(posedge clk) begin
    lane_delay[0] <= slot_lane;
    lane_delay[1] <= lane_delay[0];
    lane_delay[2] <= lane_delay[1];
    lane_delay[3] <= lane_delay[2];
  end

  // response with slice base
  wire        admitted = enq_rsp_valid & ~enq_rsp_drop;
  wire [18:0] global_addr = BASE + {3'd0, enq_rsp_addr};

  always @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= enq_rsp_valid;
    end
    return_drop <= enq_rsp_drop;
    return_addr <= admitted ? global_addr : 19'd0;
    return_lane <= lane_delay[3];
  end

endmodule
