// First and second word with a free page, as one-hot vectors
module qm_alloc_search #(
  parameter WORDS = 64
) (
  input  wire [WORDS-1:0] word_any,
  output wire [WORDS-1:0] is_first,
  output wire [WORDS-1:0] is_second,
  output wire             found_one,
  output wire             found_two
);

  // Words are searched in groups of eight, with a prefix over the
  // groups, so that the depth grows with the log of the word count.
  localparam GROUPS = (WORDS + 7) / 8;

  wire [GROUPS*8-1:0] flags;

  assign flags = {{(GROUPS*8 - WORDS){1'b0}}, word_any};

  reg [GROUPS-1:0]   group_any;
  reg [GROUPS-1:0]   group_two;
  reg [GROUPS-1:0]   groups_below_one;
  reg [GROUPS-1:0]   groups_below_two;
  reg [GROUPS*8-1:0] inner_below_one;
  reg [GROUPS*8-1:0] inner_below_two;
  reg [GROUPS*8-1:0] first_flags;
  reg [GROUPS*8-1:0] second_flags;
  reg                total_one;
  reg                total_two;
  integer            group;
  integer            slot;

  always @(*) begin
    // Within each group
    for (group = 0; group < GROUPS; group = group + 1) begin
      inner_below_one[group*8] = 1'b0;
      inner_below_two[group*8] = 1'b0;
      for (slot = 1; slot < 8; slot = slot + 1) begin
        inner_below_one[group*8+slot] = inner_below_one[group*8+slot-1] | flags[group*8+slot-1];
        inner_below_two[group*8+slot] = inner_below_two[group*8+slot-1] | (inner_below_one[group*8+slot-1] & flags[group*8+slot-1]);
      end
      group_any[group] = inner_below_one[group*8+7] | flags[group*8+7];
      group_two[group] = inner_below_two[group*8+7] | (inner_below_one[group*8+7] & flags[group*8+7]);
    end

    // Across groups
    groups_below_one[0] = 1'b0;
    groups_below_two[0] = 1'b0;
    for (group = 1; group < GROUPS; group = group + 1) begin
      groups_below_one[group] = groups_below_one[group-1] | group_any[group-1];
      groups_below_two[group] = groups_below_two[group-1] | group_two[group-1] | (groups_below_one[group-1] & group_any[group-1]);
    end
    total_one = groups_below_one[GROUPS-1] | group_any[GROUPS-1];
    total_two = groups_below_two[GROUPS-1] | group_two[GROUPS-1] | (groups_below_one[GROUPS-1] & group_any[GROUPS-1]);

    // One-hot picks
    for (group = 0; group < GROUPS; group = group + 1) begin
      for (slot = 0; slot < 8; slot = slot + 1) begin
        first_flags[group*8+slot] = flags[group*8+slot] & ~groups_below_one[group] & ~inner_below_one[group*8+slot];
        second_flags[group*8+slot] = flags[group*8+slot] & ~groups_below_two[group] & ~inner_below_two[group*8+slot] & (groups_below_one[group] ^ inner_below_one[group*8+slot]);
      end
    end
  end

  assign is_first = first_flags[WORDS-1:0];
  assign is_second = second_flags[WORDS-1:0];
  assign found_one = total_one;
  assign found_two = total_two;

endmodule
