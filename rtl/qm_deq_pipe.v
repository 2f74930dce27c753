// Dequeue pipeline of one lane. D0 registers the request and reads the head
// word, D1 takes the head word from the bank or the write-through cache,
// checks for an empty queue and reads the page table at the head's slot, and
// D2 forms the address and frees the page after its last cell.
module qm_deq_pipe (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [4:0]  in_index,
  output reg  [4:0]  d1_index,
  input  wire        nonempty,
  input  wire        never_dequeued,
  output wire        take_cell,
  output wire        last_cell_taken,
  output wire [2:0]  head_row,
  output reg  [4:0]  d2_index,
  output reg  [4:0]  d2_slot,
  input  wire [11:0] table_page,
  output wire        free_valid,
  output wire [11:0] free_page,
  output reg         rsp_valid,
  output reg         rsp_empty,
  output reg  [15:0] rsp_addr
);

  // D0
  reg       d0_valid;
  reg [4:0] d0_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    d0_index <= in_index;
  end

  // Head bank and cache
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        cache_hit;
  wire [8:0]  cache_word;
  wire [8:0]  next_word;
  wire        write_pending;
  wire [4:0]  write_index;
  wire [8:0]  write_word;

  qm_sram_32x46 u_head_bank (
    .clk     (clk),
    .rd_en   (d0_valid),
    .rd_addr (d0_index),
    .rd_data (bank_word),
    .wr_en   (write_pending),
    .wr_addr (write_index),
    .wr_data ({37'd0, write_word}),
    .wr_mask ({46{1'b1}})
  );

  qm_state_cache #(
    .WIDTH (9)
  ) u_head_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (take_cell),
    .load_index    (d1_index),
    .load_word     (next_word),
    .lookup_index  (d1_index),
    .hit           (cache_hit),
    .hit_word      (cache_word),
    .write_pending (write_pending),
    .write_index   (write_index),
    .write_word    (write_word)
  );

  // D1
  reg d1_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= d0_valid;
    end
  end

  always @(posedge clk) begin
    d1_index <= d0_index;
  end

  // Head state: slot, offset of the next cell
  wire [8:0] head_word;
  wire [4:0] head_slot;
  wire [3:0] head_offset;
  wire       last_cell;

  assign head_word = never_dequeued ? 9'd0 : (cache_hit ? cache_word : bank_word[8:0]);
  assign head_slot = head_word[8:4];
  assign head_row = head_slot[4:2];
  assign head_offset = head_word[3:0];
  assign last_cell = head_offset == 4'd15;
  assign take_cell = d1_valid & nonempty;
  assign last_cell_taken = take_cell & last_cell;

  assign next_word = {last_cell ? head_slot + 5'd1 : head_slot, head_offset + 4'd1};

  // D2
  reg       d2_valid;
  reg       d2_take;
  reg       d2_last;
  reg [3:0] d2_offset;

  always @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_take <= 1'b0;
      d2_last <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d2_take <= take_cell;
      d2_last <= last_cell_taken;
    end
  end

  always @(posedge clk) begin
    d2_index <= d1_index;
    d2_slot <= head_slot;
    d2_offset <= head_offset;
  end

  assign free_valid = d2_last;
  assign free_page = table_page;

  // Response
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_empty <= 1'b0;
      rsp_addr <= 16'd0;
    end else begin
      rsp_valid <= d2_valid;
      rsp_empty <= d2_valid & ~d2_take;
      rsp_addr <= d2_take ? {table_page, d2_offset} : 16'd0;
    end
  end

endmodule
