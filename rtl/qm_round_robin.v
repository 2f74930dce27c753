// Round-robin arbiter of one crossbar slot over the 16 ingress lanes
module qm_round_robin (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] request,
  output reg  [15:0] grant,
  output reg  [3:0]  grant_lane
);

  reg [3:0] pointer;

  // lanes at or above the pointer
  reg [15:0] upper;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      upper[lane] = (lane >= pointer);
    end
  end

  // first requester in pointer order
  // The masked copy sits in the low half, so a requester at or above the
  // pointer wins over one below it and a single priority scan covers the wrap.
  // The scan is a log-depth prefix OR, which keeps the crossbar stage short.
  wire [31:0] candidates = {request, request & upper};
  wire [31:0] lower_1 = {candidates[30:0], 1'b0};
  wire [31:0] lower_2 = lower_1 | {lower_1[30:0], 1'b0};
  wire [31:0] lower_4 = lower_2 | {lower_2[29:0], 2'b0};
  wire [31:0] lower_8 = lower_4 | {lower_4[27:0], 4'b0};
  wire [31:0] lower_16 = lower_8 | {lower_8[23:0], 8'b0};
  wire [31:0] lower_32 = lower_16 | {lower_16[15:0], 16'b0};
  wire [31:0] first = candidates & ~lower_32;

  always @(*) begin
    grant = first[15:0] | first[31:16];
    grant_lane = 4'd0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      grant_lane = grant_lane | ({4{grant[lane]}} & lane[3:0]);
    end
  end

  // pointer moves past the granted lane
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 4'd0;
    end else if (|request) begin
      pointer <= grant_lane + 4'd1;
    end
  end

endmodule
