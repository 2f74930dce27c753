// Words holding the lowest and the second-lowest free page of the slice
module qm_alloc_search #(
  parameter WORDS = 48
) (
  input  wire [WORDS-1:0] word_any,
  input  wire [WORDS-2:0] word_two,
  output wire [WORDS-1:0] is_first,
  output wire [WORDS-1:0] is_second
);

  // Each word counts its free pages saturated at two, as (any, two). A
  // Sklansky prefix sums the counts of the words below each word, so the
  // depth is the log of the word count.
  localparam LOWER_WORDS = WORDS - 1;
  localparam LEVELS = $clog2(LOWER_WORDS);

  genvar level;
  genvar word;

  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : prefix
      wire [LOWER_WORDS-1:0] sum_any;
      wire [LOWER_WORDS-1:0] sum_two;

      for (word = 0; word < LOWER_WORDS; word = word + 1) begin : node
        if (level == 0) begin : leaf
          assign sum_any[word] = word_any[word];
          assign sum_two[word] = word_two[word];
        end else if (((word >> (level - 1)) & 1) == 1) begin : merge
          localparam LOWER = ((word >> level) << level) + (1 << (level - 1)) - 1;

          assign sum_any[word] = prefix[level-1].sum_any[word] | prefix[level-1].sum_any[LOWER];
          assign sum_two[word] = prefix[level-1].sum_two[word] | prefix[level-1].sum_two[LOWER] | (prefix[level-1].sum_any[word] & prefix[level-1].sum_any[LOWER]);
        end else begin : pass
          assign sum_any[word] = prefix[level-1].sum_any[word];
          assign sum_two[word] = prefix[level-1].sum_two[word];
        end
      end
    end
  endgenerate

  // Free pages in the words below each word
  wire [WORDS-1:0] below_any;
  wire [WORDS-1:0] below_two;

  assign below_any = {prefix[LEVELS].sum_any, 1'b0};
  assign below_two = {prefix[LEVELS].sum_two, 1'b0};

  // First word: a free page and none below. Second: a free page and
  // exactly one below.
  assign is_first = word_any & ~below_any;
  assign is_second = word_any & below_any & ~below_two;

endmodule
