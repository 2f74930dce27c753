// Page allocator. The free bitmap is kept as 32-page words, each with a
// registered summary of its lowest and second-lowest free page. A search over
// the word flags picks the first two words with a free page, so the two lowest
// free pages of the slice follow from registers alone, and the lane requests,
// which arrive late, only decide whether those pages are cleared. Pages freed
// by the dequeue lanes are set in the same update and can be granted from the
// next cycle on.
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
  localparam [11:0] PAGE_COUNT = PAGES[11:0];
  localparam UPPER_LINES = (WORDS + 7) / 8;

  wire [WORDS-1:0]   word_any;
  wire [WORDS-1:0]   word_two;
  wire [WORDS*5-1:0] word_lowest;
  wire [WORDS*5-1:0] word_second;

  // First two words with a free page
  wire [WORDS-1:0] is_first;
  wire [WORDS-1:0] is_second;
  wire             two_words;

  qm_alloc_search #(
    .WORDS (WORDS)
  ) u_search (
    .word_any  (word_any),
    .is_first  (is_first),
    .is_second (is_second),
    .found_one (first_found),
    .found_two (two_words)
  );

  // Summaries of those two words
  reg [4:0] first_lowest;
  reg [4:0] first_second;
  reg       first_has_two;
  reg [4:0] second_lowest;
  reg [6:0] first_word;
  reg [6:0] second_word;
  integer   index;

  always @(*) begin
    first_lowest = 5'd0;
    first_second = 5'd0;
    first_has_two = 1'b0;
    second_lowest = 5'd0;
    first_word = 7'd0;
    second_word = 7'd0;
    for (index = 0; index < WORDS; index = index + 1) begin
      first_lowest = first_lowest | ({5{is_first[index]}} & word_lowest[index*5 +: 5]);
      first_second = first_second | ({5{is_first[index]}} & word_second[index*5 +: 5]);
      first_has_two = first_has_two | (is_first[index] & word_two[index]);
      second_lowest = second_lowest | ({5{is_second[index]}} & word_lowest[index*5 +: 5]);
      first_word = first_word | ({7{is_first[index]}} & index[6:0]);
      second_word = second_word | ({7{is_second[index]}} & index[6:0]);
    end
  end

  // Two lowest free pages
  wire [4:0]  b_offset;
  wire [11:0] page_a;
  wire [11:0] page_b;

  assign b_offset = first_has_two ? first_second : second_lowest;
  assign page_a = {first_word, first_lowest};
  assign page_b = {first_has_two ? first_word : second_word, b_offset};
  assign second_found = first_has_two | two_words;

  assign grant_even_page = page_a;
  assign grant_odd_page = request_even ? page_b : page_a;

  // Clear lines
  wire             take_a;
  wire             take_b;
  wire [WORDS-1:0] b_word;
  wire [31:0]      a_bits;
  wire [31:0]      b_bits;

  assign take_a = request_even | request_odd;
  assign take_b = request_even & request_odd;
  assign b_word = first_has_two ? is_first : is_second;
  assign a_bits = 32'd1 << first_lowest;
  assign b_bits = 32'd1 << b_offset;

  // Set lines
  // The word index is split 4 + 3 so that the late free strobes enter
  // only the upper lines. Reset sets every bit through the even lines.
  wire in_reset;

  assign in_reset = ~rst_n;

  reg [UPPER_LINES-1:0] even_upper;
  reg [7:0]             even_lower;
  reg [UPPER_LINES-1:0] odd_upper;
  reg [7:0]             odd_lower;
  integer               line;

  always @(*) begin
    for (line = 0; line < UPPER_LINES; line = line + 1) begin
      even_upper[line] = in_reset | (free_even_valid & (free_even_page[11:8] == line[3:0]));
      odd_upper[line] = free_odd_valid & (free_odd_page[11:8] == line[3:0]);
    end
    for (line = 0; line < 8; line = line + 1) begin
      even_lower[line] = in_reset | (free_even_page[7:5] == line[2:0]);
      odd_lower[line] = free_odd_page[7:5] == line[2:0];
    end
  end

  wire [31:0] even_bits;
  wire [31:0] odd_bits;

  assign even_bits = {32{in_reset}} | (32'd1 << free_even_page[4:0]);
  assign odd_bits = 32'd1 << free_odd_page[4:0];

  // Bitmap words
  genvar word;

  generate
    for (word = 0; word < WORDS; word = word + 1) begin : bitmap
      qm_alloc_word u_word (
        .clk           (clk),
        .scan_en       (scan_en),
        .clear_a_hit   (take_a & is_first[word]),
        .clear_a_bits  (a_bits),
        .clear_b_hit   (take_b & b_word[word]),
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
