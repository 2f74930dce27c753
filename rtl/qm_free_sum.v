// Free-page total of the eight slices, summed in two stages and broadcast.
// Each stage resets to the value that PAGES free pages per slice give, so the
// total reads 8 * PAGES until the first real counts have passed the tree.
module qm_free_sum #(
  parameter PAGES = 1536
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [95:0] free_count,
  output reg  [14:0] free_total
);

  localparam [12:0] PAIR_RESET = 2 * PAGES;
  localparam [14:0] TOTAL_RESET = 8 * PAGES;

  // stage 1, pair sums
  reg [12:0] pair_sum [0:3];

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : pair_stage
      always @(posedge clk) begin
        if (!rst_n) begin
          pair_sum[pair] <= PAIR_RESET;
        end else begin
          pair_sum[pair] <= {1'b0, free_count[24*pair +: 12]} + {1'b0, free_count[24*pair+12 +: 12]};
        end
      end
    end
  endgenerate

  // stage 2, total
  reg [14:0] total;

  always @(posedge clk) begin
    if (!rst_n) begin
      total <= TOTAL_RESET;
    end else begin
      total <= {2'd0, pair_sum[0]} + {2'd0, pair_sum[1]} + {2'd0, pair_sum[2]} + {2'd0, pair_sum[3]};
    end
  end

  // broadcast
  always @(posedge clk) begin
    if (!rst_n) begin
      free_total <= TOTAL_RESET;
    end else begin
      free_total <= total;
    end
  end

endmodule
