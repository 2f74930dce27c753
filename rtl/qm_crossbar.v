// Ingress crossbar. The oldest request of each of the 16 lanes asks for its
// slot {q[8:6], q[0]}, that is one parity of one slice. Every slot grants one
// lane per cycle by round robin and loads the winner's 5-bit queue index and
// lane number into its slot register. A granted lane pops its buffer in the
// same cycle, and a lane that loses keeps its request for the next cycle.
module qm_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [15:0]  head_valid,
  input  wire [143:0] head_queue,
  output wire [15:0]  pop,
  output reg  [15:0]  slot_valid,
  output reg  [79:0]  slot_queue,
  output reg  [63:0]  slot_lane
);

  // lane fields
  wire [3:0] head_slot [0:15];
  wire [4:0] head_index [0:15];

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : lane_field
      assign head_slot[lane] = {head_queue[9*lane+6 +: 3], head_queue[9*lane]};
      assign head_index[lane] = head_queue[9*lane+1 +: 5];
    end
  endgenerate

  // arbitration and slot registers
  wire [15:0] grant [0:15];

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : slot_path
      reg [15:0] request;
      reg [4:0]  granted_index;
      wire [3:0] granted_lane;
      integer    source;

      always @(*) begin
        for (source = 0; source < 16; source = source + 1) begin
          request[source] = head_valid[source] & (head_slot[source] == slot);
        end
      end

      qm_round_robin u_arbiter (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (request),
        .grant      (grant[slot]),
        .grant_lane (granted_lane)
      );

      always @(*) begin
        granted_index = 5'd0;
        for (source = 0; source < 16; source = source + 1) begin
          granted_index = granted_index | ({5{grant[slot][source]}} & head_index[source]);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[slot] <= 1'b0;
        end else begin
          slot_valid[slot] <= |request;
        end
        slot_queue[5*slot +: 5] <= granted_index;
        slot_lane[4*slot +: 4] <= granted_lane;
      end
    end
  endgenerate

  // lane pops
  reg [15:0] popped;
  integer index;

  always @(*) begin
    popped = 16'd0;
    for (index = 0; index < 16; index = index + 1) begin
      popped = popped | grant[index];
    end
  end

  assign pop = popped;

endmodule
