// Enqueue pipeline of one lane. E0 registers the request and reads the tail
// word, E1 takes the tail word from the bank or the write-through cache and
// moves it on by one cell for an admitted enqueue, and the next cycle holds
// the response and writes the bank. Admission and the page grant come from
// outside, since the two lanes share the allocator.
module qm_enq_pipe (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [4:0]  in_index,
  output wire [4:0]  view_index,
  input  wire [5:0]  view_pages,
  input  wire        view_never_enqueued,
  input  wire        view_needs_page,
  output reg         e1_valid,
  output reg  [4:0]  e1_index,
  output reg  [5:0]  e1_pages,
  output reg         needs_page,
  output wire        fills_page,
  input  wire        admit,
  input  wire [11:0] grant_page,
  output wire [4:0]  open_slot,
  output reg         rsp_valid,
  output reg         rsp_drop,
  output reg  [15:0] rsp_addr,
  output reg         note_valid,
  output reg  [4:0]  note_queue
);

  // E0
  reg       e0_valid;
  reg [4:0] e0_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    e0_index <= in_index;
  end

  assign view_index = e0_index;

  // Tail bank and cache
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        cache_hit;
  wire [20:0] cache_word;
  wire        load;
  wire [20:0] next_word;
  wire        write_pending;
  wire [4:0]  write_index;
  wire [20:0] write_word;

  qm_sram_32x46 u_tail_bank (
    .clk     (clk),
    .rd_en   (e0_valid),
    .rd_addr (e0_index),
    .rd_data (bank_word),
    .wr_en   (write_pending),
    .wr_addr (write_index),
    .wr_data ({25'd0, write_word}),
    .wr_mask ({46{1'b1}})
  );

  qm_state_cache #(
    .WIDTH (21)
  ) u_tail_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .load_index    (e1_index),
    .load_word     (next_word),
    .lookup_index  (e1_index),
    .hit           (cache_hit),
    .hit_word      (cache_word),
    .write_pending (write_pending),
    .write_index   (write_index),
    .write_word    (write_word)
  );

  // E1
  reg never_enqueued;

  always @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  always @(posedge clk) begin
    e1_index <= e0_index;
    e1_pages <= view_pages;
    never_enqueued <= view_never_enqueued;
    needs_page <= view_needs_page;
  end

  // Tail state: slot, last offset, page
  // Whether the tail page is full comes registered from the occupancy
  // flags, not from this word, to keep the tail bank out of admission.
  wire [20:0] tail_word;
  wire [4:0]  tail_slot;
  wire [3:0]  tail_offset;
  wire [11:0] tail_page;

  assign tail_word = cache_hit ? cache_word : bank_word[20:0];
  assign tail_slot = tail_word[20:16];
  assign tail_offset = tail_word[15:12];
  assign tail_page = tail_word[11:0];

  // Next tail state
  wire [4:0]  next_slot;
  wire [3:0]  next_offset;
  wire [11:0] next_page;

  assign next_slot = never_enqueued ? 5'd0 : (needs_page ? tail_slot + 5'd1 : tail_slot);
  assign next_offset = needs_page ? 4'd0 : tail_offset + 4'd1;
  assign next_page = needs_page ? grant_page : tail_page;
  assign next_word = {next_slot, next_offset, next_page};
  assign fills_page = next_offset == 4'd15;
  assign load = admit;
  assign open_slot = next_slot;

  // Response and notice
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_drop <= 1'b0;
      rsp_addr <= 16'd0;
      note_valid <= 1'b0;
      note_queue <= 5'd0;
    end else begin
      rsp_valid <= e1_valid;
      rsp_drop <= e1_valid & ~admit;
      rsp_addr <= admit ? {next_page, next_offset} : 16'd0;
      note_valid <= admit;
      note_queue <= admit ? e1_index : 5'd0;
    end
  end

endmodule
