// One 32-page word of the free bitmap and its registered summary
module qm_alloc_word (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        clear_a_hit,
  input  wire [31:0] clear_a_bits,
  input  wire        clear_b_hit,
  input  wire [31:0] clear_b_bits,
  input  wire        set_even_hit,
  input  wire [31:0] set_even_bits,
  input  wire        set_odd_hit,
  input  wire [31:0] set_odd_bits,
  output reg         any_free,
  output reg  [4:0]  lowest,
  output reg         has_two,
  output reg  [4:0]  second
);

  reg  [31:0] free_bits;
  wire [31:0] clear_bits;
  wire [31:0] set_bits;
  wire [31:0] next_bits;

  assign clear_bits = ({32{clear_a_hit}} & clear_a_bits) | ({32{clear_b_hit}} & clear_b_bits);
  assign set_bits = ({32{set_even_hit}} & set_even_bits) | ({32{set_odd_hit}} & set_odd_bits);
  assign next_bits = (free_bits & ~clear_bits) | set_bits;

  // Summary of the next value
  wire       next_any;
  wire [4:0] next_lowest;
  wire       next_two;
  wire [4:0] next_second;

  qm_first_two #(
    .LEVELS (5)
  ) u_summary (
    .bits    (next_bits),
    .any_set (next_any),
    .lowest  (next_lowest),
    .has_two (next_two),
    .second  (next_second)
  );

  // Word clock gate
  wire word_enable;
  wire word_clk;

  assign word_enable = clear_a_hit | clear_b_hit | set_even_hit | set_odd_hit;

  qm_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Reset arrives as a set of every bit, and the summary follows from it.
  always @(posedge word_clk) begin
    free_bits <= next_bits;
    any_free <= next_any;
    lowest <= next_lowest;
    has_two <= next_two;
    second <= next_second;
  end

endmodule
