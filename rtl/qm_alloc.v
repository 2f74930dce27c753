// Page allocator. The free bitmap is kept as 32-page words, each with a
// registered summary of its lowest and second-lowest free page, and a tree over
// those summaries gives the two lowest free pages of the slice from registers
// alone. The lane requests, which arrive late, only decide whether those two
// pages are cleared. Pages freed by the dequeue lanes are set in the same
// update, so they can be granted from the next cycle on.
module qm_alloc #(
  parameter PAGES = 2048
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        request_even,
  input  wire        request_odd,
  input  wire        free_even_valid,
  input  wire [11:0] free_even_page,
  input  wire        free_odd_valid,
  input  wire [11:0] free_odd_page,
  output wire        first_found,
  output wire        second_found,
  output wire [11:0] grant_even_page,
  output wire [11:0] grant_odd_page,
  output reg  [11:0] free_count
);

  localparam WORDS = PAGES / 32;
  localparam [11:0] PAGE_COUNT = PAGES;
  localparam UPPER_LINES = (WORDS + 7) / 8;

  wire [WORDS-1:0]   word_any;
  wire [WORDS-1:0]   word_two;
  wire [WORDS*5-1:0] word_lowest;
  wire [WORDS*5-1:0] word_second;

  // Two lowest free pages
  wire [11:0] page_a;
  wire [11:0] page_b;

  qm_alloc_search #(
    .WORDS (WORDS)
  ) u_search (
    .word_any    (word_any),
    .word_two    (word_two),
    .word_lowest (word_lowest),
    .word_second (word_second),
    .found_a     (first_found),
    .page_a      (page_a),
    .found_b     (second_found),
    .page_b      (page_b)
  );

  assign grant_even_page = page_a;
  assign grant_odd_page = request_even ? page_b : page_a;

  // Page decoders
  // The word index is split 4 + 3 so that the late take and free strobes
  // enter only the upper lines.
  wire take_a;
  wire take_b;
  wire in_reset;

  assign take_a = request_even | request_odd;
  assign take_b = request_even & request_odd;
  assign in_reset = ~rst_n;

  reg [UPPER_LINES-1:0] a_upper;
  reg [7:0]  a_lower;
  reg [UPPER_LINES-1:0] b_upper;
  reg [7:0]  b_lower;
  reg [UPPER_LINES-1:0] even_upper;
  reg [7:0]  even_lower;
  reg [UPPER_LINES-1:0] odd_upper;
  reg [7:0]  odd_lower;
  integer    line;

  always @(*) begin
    for (line = 0; line < UPPER_LINES; line = line + 1) begin
      a_upper[line] = take_a & (page_a[11:8] == line[3:0]);
      b_upper[line] = take_b & (page_b[11:8] == line[3:0]);
      even_upper[line] = in_reset | (free_even_valid & (free_even_page[11:8] == line[3:0]));
      odd_upper[line] = free_odd_valid & (free_odd_page[11:8] == line[3:0]);
    end
    for (line = 0; line < 8; line = line + 1) begin
      a_lower[line] = page_a[7:5] == line[2:0];
      b_lower[line] = page_b[7:5] == line[2:0];
      even_lower[line] = in_reset | (free_even_page[7:5] == line[2:0]);
      odd_lower[line] = free_odd_page[7:5] == line[2:0];
    end
  end

  wire [31:0] a_bits;
  wire [31:0] b_bits;
  wire [31:0] even_bits;
  wire [31:0] odd_bits;

  assign a_bits = 32'd1 << page_a[4:0];
  assign b_bits = 32'd1 << page_b[4:0];
  assign even_bits = {32{in_reset}} | (32'd1 << free_even_page[4:0]);
  assign odd_bits = 32'd1 << free_odd_page[4:0];

  // Bitmap words
  // Reset sets every bit through the even free lines.
  genvar word;

  generate
    for (word = 0; word < WORDS; word = word + 1) begin : bitmap
      qm_alloc_word u_word (
        .clk           (clk),
        .scan_en       (scan_en),
        .clear_a_hit   (a_upper[word / 8] & a_lower[word % 8]),
        .clear_a_bits  (a_bits),
        .clear_b_hit   (b_upper[word / 8] & b_lower[word % 8]),
        .clear_b_bits  (b_bits),
        .set_even_hit  (even_upper[word / 8] & even_lower[word % 8]),
        .set_even_bits (even_bits),
        .set_odd_hit   (odd_upper[word / 8] & odd_lower[word % 8]),
        .set_odd_bits  (odd_bits),
        .any_free      (word_any[word]),
        .lowest        (word_lowest[word*5 +: 5]),
        .has_two       (word_two[word]),
        .second        (word_second[word*5 +: 5])
      );
    end
  endgenerate

  // Free count, kept equal to the bitmap's population count
  wire [1:0] freed;
  wire [1:0] granted;

  assign freed = {1'b0, free_even_valid} + {1'b0, free_odd_valid};
  assign granted = {1'b0, request_even} + {1'b0, request_odd};

  always @(posedge clk) begin
    if (!rst_n) begin
      free_count <= PAGE_COUNT;
    end else begin
      free_count <= free_count + {10'd0, freed} - {10'd0, granted};
    end
  end

endmodule
