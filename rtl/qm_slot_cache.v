// Ring slots written in the last four cycles, for one parity
module qm_slot_cache (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        load,
  input  wire [9:0]  load_key,
  input  wire [11:0] load_page,
  input  wire [9:0]  lookup_key,
  output wire        hit,
  output wire [11:0] hit_page,
  output wire        newest_valid,
  output wire [9:0]  newest_key,
  output wire [11:0] newest_page
);

  reg [3:0]  entry_valid;
  reg [9:0]  entry_key [0:3];
  reg [11:0] entry_page [0:3];

  // Cache clock gate, open while any entry is valid
  wire cache_enable;
  wire cache_clk;

  assign cache_enable = ~rst_n | load | (|entry_valid);

  qm_clock_gate u_gate (
    .clk         (clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  // Shift every cycle
  always @(posedge cache_clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
    end else begin
      entry_valid <= {entry_valid[2:0], load};
    end
  end

  always @(posedge cache_clk) begin
    entry_key[0] <= load_key;
    entry_key[1] <= entry_key[0];
    entry_key[2] <= entry_key[1];
    entry_key[3] <= entry_key[2];
    entry_page[0] <= load_page;
    entry_page[1] <= entry_page[0];
    entry_page[2] <= entry_page[1];
    entry_page[3] <= entry_page[2];
  end

  assign newest_valid = entry_valid[0];
  assign newest_key = entry_key[0];
  assign newest_page = entry_page[0];

  // Newest matching entry
  wire [3:0] match;

  assign match[0] = entry_valid[0] & (entry_key[0] == lookup_key);
  assign match[1] = entry_valid[1] & (entry_key[1] == lookup_key);
  assign match[2] = entry_valid[2] & (entry_key[2] == lookup_key);
  assign match[3] = entry_valid[3] & (entry_key[3] == lookup_key);

  assign hit = |match;
  assign hit_page = match[0] ? entry_page[0] : (match[1] ? entry_page[1] : (match[2] ? entry_page[2] : entry_page[3]));

endmodule
