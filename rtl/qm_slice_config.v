// Configuration registers of the slice node
module qm_slice_config (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [6:0]  reg_addr,
  input  wire [15:0] reg_wdata,
  output reg  [15:0] reg_rdata,
  input  wire [11:0] free_count,
  output wire [63:0] class_codes
);

  reg [15:0] class_code [0:3];

  // Class code writes
  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (!rst_n) begin
        class_code[index] <= 16'h8888;
      end else if (reg_valid & reg_write & (reg_addr == index[6:0])) begin
        class_code[index] <= reg_wdata;
      end
    end
  end

  assign class_codes = {class_code[3], class_code[2], class_code[1], class_code[0]};

  // Read data
  always @(*) begin
    case (reg_addr)
      7'd0: reg_rdata = class_code[0];
      7'd1: reg_rdata = class_code[1];
      7'd2: reg_rdata = class_code[2];
      7'd3: reg_rdata = class_code[3];
      7'd4: reg_rdata = {4'd0, free_count};
      default: reg_rdata = 16'd0;
    endcase
  end

endmodule
