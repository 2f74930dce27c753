// Write-through cache of the four newest words of one state bank
module qm_state_cache #(
  parameter WIDTH = 21
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             load,
  input  wire [4:0]       load_index,
  input  wire [WIDTH-1:0] load_word,
  input  wire [4:0]       lookup_index,
  output wire             hit,
  output wire [WIDTH-1:0] hit_word,
  output reg              write_pending,
  output wire [4:0]       write_index,
  output wire [WIDTH-1:0] write_word
);

  reg [3:0]       entry_valid;
  reg [4:0]       entry_index [0:3];
  reg [WIDTH-1:0] entry_word [0:3];

  // Cache clock gate
  wire cache_enable;
  wire cache_clk;

  assign cache_enable = ~rst_n | load;

  qm_clock_gate u_gate (
    .clk         (clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  // Shift in the newest word
  always @(posedge cache_clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
    end else begin
      entry_valid <= {entry_valid[2:0], 1'b1};
    end
  end

  always @(posedge cache_clk) begin
    entry_index[0] <= load_index;
    entry_index[1] <= entry_index[0];
    entry_index[2] <= entry_index[1];
    entry_index[3] <= entry_index[2];
    entry_word[0] <= load_word;
    entry_word[1] <= entry_word[0];
    entry_word[2] <= entry_word[1];
    entry_word[3] <= entry_word[2];
  end

  // Bank write one cycle after the load
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= load;
    end
  end

  assign write_index = entry_index[0];
  assign write_word = entry_word[0];

  // Newest matching entry
  wire [3:0] match;

  assign match[0] = entry_valid[0] & (entry_index[0] == lookup_index);
  assign match[1] = entry_valid[1] & (entry_index[1] == lookup_index);
  assign match[2] = entry_valid[2] & (entry_index[2] == lookup_index);
  assign match[3] = entry_valid[3] & (entry_index[3] == lookup_index);

  assign hit = |match;
  assign hit_word = match[0] ? entry_word[0] : (match[1] ? entry_word[1] : (match[2] ? entry_word[2] : entry_word[3]));

endmodule
