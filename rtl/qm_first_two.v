// Lowest and second-lowest set bit of a vector, as a balanced tree
module qm_first_two #(
  parameter LEVELS = 5
) (
  input  wire [(1 << LEVELS)-1:0] bits,
  output wire                     any_set,
  output wire [LEVELS-1:0]        lowest,
  output wire                     has_two,
  output wire [LEVELS-1:0]        second
);

  genvar level;
  genvar node;

  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : tree
      localparam NODES = (1 << LEVELS) >> level;

      wire [NODES-1:0]       node_any;
      wire [NODES-1:0]       node_two;
      wire [NODES*level-1:0] node_lowest;
      wire [NODES*level-1:0] node_second;

      for (node = 0; node < NODES; node = node + 1) begin : pair
        wire                left_any;
        wire                right_any;
        wire                left_two;
        wire                right_two;
        wire [level-1:0]    left_lowest;
        wire [level-1:0]    right_lowest;
        wire [level-1:0]    left_second;
        wire [level-1:0]    right_second;

        if (level == 1) begin : leaf
          assign left_any = bits[2*node];
          assign right_any = bits[2*node+1];
          assign left_two = 1'b0;
          assign right_two = 1'b0;
          assign left_lowest = 1'b0;
          assign right_lowest = 1'b1;
          assign left_second = 1'b0;
          assign right_second = 1'b1;
        end else begin : inner
          assign left_any = tree[level-1].node_any[2*node];
          assign right_any = tree[level-1].node_any[2*node+1];
          assign left_two = tree[level-1].node_two[2*node];
          assign right_two = tree[level-1].node_two[2*node+1];
          assign left_lowest = {1'b0, tree[level-1].node_lowest[(2*node)*(level-1) +: level-1]};
          assign right_lowest = {1'b1, tree[level-1].node_lowest[(2*node+1)*(level-1) +: level-1]};
          assign left_second = {1'b0, tree[level-1].node_second[(2*node)*(level-1) +: level-1]};
          assign right_second = {1'b1, tree[level-1].node_second[(2*node+1)*(level-1) +: level-1]};
        end

        assign node_any[node] = left_any | right_any;
        assign node_two[node] = left_two | right_two | (left_any & right_any);
        assign node_lowest[node*level +: level] = left_any ? left_lowest : right_lowest;
        assign node_second[node*level +: level] = left_two ? left_second : (left_any ? right_lowest : right_second);
      end
    end
  endgenerate

  assign any_set = tree[LEVELS].node_any[0];
  assign has_two = tree[LEVELS].node_two[0];
  assign lowest = tree[LEVELS].node_lowest[LEVELS-1:0];
  assign second = tree[LEVELS].node_second[LEVELS-1:0];

endmodule
