// One 32-page word of the free bitmap and its lowest two free pages
module qm_alloc_word (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        clear_lowest,
  input  wire        clear_second,
  input  wire        set_even_hit,
  input  wire [31:0] set_even_bits,
  input  wire        set_odd_hit,
  input  wire [31:0] set_odd_bits,
  output wire        any_free,
  output wire [4:0]  lowest,
  output wire        has_two,
  output wire [4:0]  second
);

  reg  [31:0] free_bits;

  // Summary of the registered bits
  // The summary is taken from the bit register rather than held in flops of
  // its own. It then settles while admission is deciding, and the late lane
  // requests reach only the clear gates in front of the bit register.
  qm_first_two #(
    .LEVELS (5)
  ) u_summary (
    .bits    (free_bits),
    .any_set (any_free),
    .lowest  (lowest),
    .has_two (has_two),
    .second  (second)
  );

  // Clear and set lines
  wire [31:0] lowest_bits;
  wire [31:0] second_bits;
  wire [31:0] clear_bits;
  wire [31:0] set_bits;
  wire [31:0] next_bits;

  assign lowest_bits = 32'd1 << lowest;
  assign second_bits = 32'd1 << second;
  assign clear_bits = ({32{clear_lowest}} & lowest_bits) | ({32{clear_second}} & second_bits);
  assign set_bits = ({32{set_even_hit}} & set_even_bits) | ({32{set_odd_hit}} & set_odd_bits);
  assign next_bits = (free_bits & ~clear_bits) | set_bits;

  // Word clock gate
  wire word_enable;
  wire word_clk;

  assign word_enable = clear_lowest | clear_second | set_even_hit | set_odd_hit;

  qm_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Reset arrives as a set of every bit
  always @(posedge word_clk) begin
    free_bits <= next_bits;
  end

endmodule
