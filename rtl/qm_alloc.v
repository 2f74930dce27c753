// Page allocator. The free bitmap is kept as 32-page words, and each word
// finds its lowest and second-lowest free page from its bit register. A prefix
// over the words' counts marks the words holding the two lowest free pages of
// the slice, and each marked word clears its own pages, so the late lane
// requests only gate a few clear lines. Pages freed by the dequeue lanes are
// set in the same update and can be granted from the next cycle on.
module qm_alloc #(
  parameter PAGES = 1536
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

  // Words of the two lowest free pages
  wire [WORDS-1:0] is_first;
  wire [WORDS-1:0] is_second;

  qm_alloc_search #(
    .WORDS (WORDS)
  ) u_search (
    .word_any  (word_any),
    .word_two  (word_two[WORDS-2:0]),
    .is_first  (is_first),
    .is_second (is_second)
  );

  // Free pages for admission
  // These come from the free count, which always equals the bitmap's
  // population count. The word flags would settle too late for admission.
  assign first_found = free_count != 12'd0;
  assign second_found = free_count > 12'd1;

  // Two lowest free pages
  // The pages go only to the E1 output registers and never back into the
  // clears, which each word decodes from its own summary.
  wire [WORDS-1:0] b_in_first;
  wire [WORDS-1:0] b_word;

  assign b_in_first = is_first & word_two;
  assign b_word = b_in_first | is_second;

  reg [4:0] a_offset;
  reg [4:0] b_offset;
  reg [6:0] a_word_index;
  reg [6:0] b_word_index;
  integer   index;

  always @(*) begin
    a_offset = 5'd0;
    b_offset = 5'd0;
    a_word_index = 7'd0;
    b_word_index = 7'd0;
    for (index = 0; index < WORDS; index = index + 1) begin
      a_offset = a_offset | ({5{is_first[index]}} & word_lowest[index*5 +: 5]);
      b_offset = b_offset | ({5{b_in_first[index]}} & word_second[index*5 +: 5]) | ({5{is_second[index]}} & word_lowest[index*5 +: 5]);
      a_word_index = a_word_index | ({7{is_first[index]}} & index[6:0]);
      b_word_index = b_word_index | ({7{b_word[index]}} & index[6:0]);
    end
  end

  wire [11:0] page_a;
  wire [11:0] page_b;

  assign page_a = {a_word_index, a_offset};
  assign page_b = {b_word_index, b_offset};

  assign grant_even_page = page_a;
  assign grant_odd_page = request_even ? page_b : page_a;

  // Clear lines
  wire             take_a;
  wire             take_b;
  wire [WORDS-1:0] clear_lowest;
  wire [WORDS-1:0] clear_second;

  assign take_a = request_even | request_odd;
  assign take_b = request_even & request_odd;
  assign clear_lowest = ({WORDS{take_a}} & is_first) | ({WORDS{take_b}} & is_second);
  assign clear_second = {WORDS{take_b}} & b_in_first;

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
        .clear_lowest  (clear_lowest[word]),
        .clear_second  (clear_second[word]),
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
