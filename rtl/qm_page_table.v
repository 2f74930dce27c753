// Page table of one parity: two ring banks and the ring-slot cache
module qm_page_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        open_page,
  input  wire [4:0]  open_index,
  input  wire [4:0]  open_slot,
  input  wire [11:0] open_number,
  input  wire        read_enable,
  input  wire [4:0]  read_index,
  input  wire [2:0]  read_row,
  input  wire [4:0]  lookup_index,
  input  wire [4:0]  lookup_slot,
  output wire [11:0] page
);

  // Slot cache, also the write register of the banks
  wire        cache_hit;
  wire [11:0] cache_page;
  wire        write_valid;
  wire [9:0]  write_key;
  wire [11:0] write_page;

  qm_slot_cache u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (open_page),
    .load_key     ({open_index, open_slot}),
    .load_page    (open_number),
    .lookup_key   ({lookup_index, lookup_slot}),
    .hit          (cache_hit),
    .hit_page     (cache_page),
    .newest_valid (write_valid),
    .newest_key   (write_key),
    .newest_page  (write_page)
  );

  // Bank addressing
  wire [6:0]  write_address;
  wire [63:0] write_data;
  wire [63:0] write_mask;
  wire [6:0]  read_address;

  assign write_address = {write_key[8:5], write_key[4:2]};
  assign write_data = {16'd0, write_page, write_page, write_page, write_page};
  assign write_mask = {52'd0, 12'hfff} << (write_key[1:0] * 12);
  assign read_address = {read_index[3:0], read_row};

  wire [63:0] bank_word [0:1];

  qm_sram_128x64 u_bank0 (
    .clk     (clk),
    .rd_en   (read_enable & ~read_index[4]),
    .rd_addr (read_address),
    .rd_data (bank_word[0]),
    .wr_en   (write_valid & ~write_key[9]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .wr_mask (write_mask)
  );

  qm_sram_128x64 u_bank1 (
    .clk     (clk),
    .rd_en   (read_enable & read_index[4]),
    .rd_addr (read_address),
    .rd_data (bank_word[1]),
    .wr_en   (write_valid & write_key[9]),
    .wr_addr (write_address),
    .wr_data (write_data),
    .wr_mask (write_mask)
  );

  // Page of the looked-up slot
  wire [63:0] lookup_word;
  wire [11:0] bank_page;

  assign lookup_word = lookup_index[4] ? bank_word[1] : bank_word[0];
  assign bank_page = lookup_word[lookup_slot[1:0]*12 +: 12];
  assign page = cache_hit ? cache_page : bank_page;

endmodule
