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
  // The write leaves the core reset out of its select, since the reset
  // gate in front of the register covers it.
  wire access;
  wire select;

  assign access = ~request_sync_n & acknowledge_n & (~reg_addr_n == 7'd5);
  assign select = rst_n & access;

  // Register 5 and its copy in admission
  wire [3:0] config_hold;
  wire [3:0] admission_hold;

  assign config_hold = (access & ~reg_write_n) ? ~reg_wdata_n : ~config_n;
  assign admission_hold = ~config_n;

  // The core reset reaches the ring node late, through the port budget and
  // its buffer tree, so it gates each next value in a cell of its own, last
  // before the register, as synthesis of the base slice did.
  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : reset_gates
      AND2x2_ASAP7_75t_L u_config (
        .A (rst_n),
        .B (config_hold[index]),
        .Y (config_next[index])
      );
      AND2x2_ASAP7_75t_L u_admission (
        .A (rst_n),
        .B (admission_hold[index]),
        .Y (admission_next[index])
      );
    end
  endgenerate

  // Read of register 5
  // The base read data is zero at register 5, so the value is ORed in.
  assign read_hold_patched = read_hold_next | ({4{select}} & ~config_n);

  // Reserved tests beside the threshold tests
  assign even_reserved = ~even_pages_n < {2'b00, ~admission_n};
  assign odd_reserved = ~odd_pages_n < {2'b00, ~admission_n};
  assign even_reserved_n = ~even_reserved;
  assign odd_reserved_n = ~odd_reserved;

endmodule
