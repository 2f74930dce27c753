// Read-only registers of the top's ring node
module qm_top_config #(
  parameter PAGES = 1536
) (
  input  wire [6:0]  reg_addr,
  input  wire [14:0] free_total,
  output reg  [15:0] reg_rdata
);

  localparam [11:0] PAGES_VALUE = PAGES;

  always @(*) begin
    case (reg_addr)
      7'd0: reg_rdata = {1'b0, free_total};
      7'd1: reg_rdata = {4'd0, PAGES_VALUE};
      default: reg_rdata = 16'd0;
    endcase
  end

endmodule
