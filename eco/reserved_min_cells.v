// Logic that the reserved-minimum ECO adds to the routed base slice. Its
// inputs are the inverted outputs (QN) of base and new scan flops, and its
// outputs feed the new flops, the read-hold inputs and the threshold test.
module qm_reserved_min_cells (
  input  wire       rst_n,
  input  wire       request_sync_n,
  input  wire       acknowledge_n,
  input  wire       reg_write_n,
  input  wire [6:0] reg_addr_n,
  input  wire [3:0] reg_wdata_n,
  input  wire [3:0] config_n,
  input  wire [3:0] admission_n,
  input  wire [5:0] even_pages_n,
  input  wire [5:0] odd_pages_n,
  input  wire [3:0] read_hold_next,
  output wire [3:0] config_next,
  output wire [3:0] admission_next,
  output wire [3:0] read_hold_patched,
  output wire       even_reserved,
  output wire       even_reserved_n,
  output wire       odd_reserved,
  output wire       odd_reserved_n
);

  // Register 5 access
  wire reg_valid;
  wire select;

  assign reg_valid = rst_n & ~request_sync_n & acknowledge_n;
  assign select = reg_valid & (~reg_addr_n == 7'd5);

  // Register 5 and its copy in admission
  assign config_next = rst_n ? (select & ~reg_write_n ? ~reg_wdata_n : ~config_n) : 4'd0;
  assign admission_next = rst_n ? ~config_n : 4'd0;

  // Read of register 5
  // The base read data is zero at register 5, so the value is ORed in.
  assign read_hold_patched = read_hold_next | ({4{select}} & ~config_n);

  // Reserved tests beside the threshold tests
  assign even_reserved = ~even_pages_n < {2'b00, ~admission_n};
  assign odd_reserved = ~odd_pages_n < {2'b00, ~admission_n};
  assign even_reserved_n = ~even_reserved;
  assign odd_reserved_n = ~odd_reserved;

endmodule
