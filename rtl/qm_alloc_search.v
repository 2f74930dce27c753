// Two lowest free pages of the bitmap, from the registered word summaries
module qm_alloc_search #(
  parameter WORDS = 64
) (
  input  wire [WORDS-1:0]   word_any,
  input  wire [WORDS-1:0]   word_two,
  input  wire [WORDS*5-1:0] word_lowest,
  input  wire [WORDS*5-1:0] word_second,
  output wire               found_a,
  output wire [11:0]        page_a,
  output wire               found_b,
  output wire [11:0]        page_b
);

  localparam LEAVES = 128;

  genvar level;
  genvar node;

  generate
    for (level = 0; level <= 7; level = level + 1) begin : tree
      localparam NODES = LEAVES >> level;
      localparam WIDTH = 5 + level;

      wire [NODES-1:0]       node_any;
      wire [NODES-1:0]       node_two;
      wire [NODES*WIDTH-1:0] node_lowest;
      wire [NODES*WIDTH-1:0] node_second;

      for (node = 0; node < NODES; node = node + 1) begin : pair
        if (level == 0) begin : leaf
          if (node < WORDS) begin : used
            assign node_any[node] = word_any[node];
            assign node_two[node] = word_two[node];
            assign node_lowest[node*5 +: 5] = word_lowest[node*5 +: 5];
            assign node_second[node*5 +: 5] = word_second[node*5 +: 5];
          end else begin : pad
            assign node_any[node] = 1'b0;
            assign node_two[node] = 1'b0;
            assign node_lowest[node*5 +: 5] = 5'd0;
            assign node_second[node*5 +: 5] = 5'd0;
          end
        end else begin : inner
          wire             left_any;
          wire             right_any;
          wire             left_two;
          wire             right_two;
          wire [WIDTH-1:0] left_lowest;
          wire [WIDTH-1:0] right_lowest;
          wire [WIDTH-1:0] left_second;
          wire [WIDTH-1:0] right_second;

          assign left_any = tree[level-1].node_any[2*node];
          assign right_any = tree[level-1].node_any[2*node+1];
          assign left_two = tree[level-1].node_two[2*node];
          assign right_two = tree[level-1].node_two[2*node+1];
          assign left_lowest = {1'b0, tree[level-1].node_lowest[(2*node)*(WIDTH-1) +: WIDTH-1]};
          assign right_lowest = {1'b1, tree[level-1].node_lowest[(2*node+1)*(WIDTH-1) +: WIDTH-1]};
          assign left_second = {1'b0, tree[level-1].node_second[(2*node)*(WIDTH-1) +: WIDTH-1]};
          assign right_second = {1'b1, tree[level-1].node_second[(2*node+1)*(WIDTH-1) +: WIDTH-1]};

          assign node_any[node] = left_any | right_any;
          assign node_two[node] = left_two | right_two | (left_any & right_any);
          assign node_lowest[node*WIDTH +: WIDTH] = left_any ? left_lowest : right_lowest;
          assign node_second[node*WIDTH +: WIDTH] = left_two ? left_second : (left_any ? right_lowest : right_second);
        end
      end
    end
  endgenerate

  assign found_a = tree[7].node_any[0];
  assign found_b = tree[7].node_two[0];
  assign page_a = tree[7].node_lowest[11:0];
  assign page_b = tree[7].node_second[11:0];

endmodule
