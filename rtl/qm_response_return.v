// Lane response registers. Each lane takes the response of the slot whose
// return register carries its lane number. A lane is granted at most once
// per cycle and every slot has the same latency, so at most one slot matches
// a lane in any cycle and the responses arrive in request order.
module qm_response_return (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [15:0]  return_valid,
  input  wire [15:0]  return_drop,
  input  wire [303:0] return_addr,
  input  wire [63:0]  return_lane,
  output reg  [15:0]  rsp_valid,
  output reg  [15:0]  rsp_drop,
  output reg  [303:0] rsp_addr
);

  // slot select per lane
  reg [15:0] match [0:15];
  integer lane;
  integer slot;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        match[lane][slot] = return_valid[slot] & (return_lane[4*slot +: 4] == lane[3:0]);
      end
    end
  end

  reg [15:0]  valid_next;
  reg [15:0]  drop_next;
  reg [303:0] addr_next;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      valid_next[lane] = |match[lane];
      drop_next[lane] = |(match[lane] & return_drop);
      addr_next[19*lane +: 19] = 19'd0;
      for (slot = 0; slot < 16; slot = slot + 1) begin
        addr_next[19*lane +: 19] = addr_next[19*lane +: 19] | ({19{match[lane][slot]}} & return_addr[19*slot +: 19]);
      end
    end
  end

  // response registers
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 16'd0;
      rsp_drop <= 16'd0;
      rsp_addr <= 304'd0;
    end else begin
      rsp_valid <= valid_next;
      rsp_drop <= drop_next;
      rsp_addr <= addr_next;
    end
  end

endmodule
