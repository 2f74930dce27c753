// Bank models for the lemmas. A 32x46 bank keeps only the word of the
// tracked address, which the lemma drives, and reads every other word as a
// free value. A 128x64 bank reads free values. Both cover every content of
// the real banks.

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);
  wire [4:0]  tracked;
  wire [45:0] other_word;
  reg  [45:0] word;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (raddr_in == tracked) ? word : other_word;
  end

  always @(posedge wclk) begin
    if (wen_in && waddr_in == tracked)
      word <= (word & ~wmask_in) | (wdata_in & wmask_in);
  end
endmodule

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);
  wire [63:0] any_word;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= any_word;
  end
endmodule
