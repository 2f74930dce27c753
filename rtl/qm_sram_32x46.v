// Head or tail state bank: fakeregfile_32x46, one read and one write port
module qm_sram_32x46 (
  input  wire        clk,
  input  wire        rd_en,
  input  wire [4:0]  rd_addr,
  output wire [45:0] rd_data,
  input  wire        wr_en,
  input  wire [4:0]  wr_addr,
  input  wire [45:0] wr_data,
  input  wire [45:0] wr_mask
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
