// Dequeue lemma: a head word that D1 takes from the head bank reads the same
// from the reference bank. A bank that writes more often than the cache's
// write pulse only rewrites the cache's newest entry, which is either in the
// bank already or was captured in reset, and then its queue reads as never
// dequeued until a dequeue replaces the entry. One address, chosen freely in
// the first cycle, is tracked in both banks.

module dequeue_lemma (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [4:0]  in_index,
  input  wire        nonempty,
  input  wire        open_page,
  input  wire [4:0]  open_index,
  input  wire [4:0]  open_slot,
  input  wire [11:0] open_number,
  input  wire        enq_cell,
  input  wire        enq_page,
  input  wire        enq_fill,
  input  wire [4:0]  enq_index,
  input  wire [4:0]  first_address
);
  dequeue_lane #(
    .REFERENCE (1),
    .REFERENCE_ASSUMED (0)
  ) u_lane (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_index (in_index),
    .nonempty (nonempty), .open_page (open_page), .open_index (open_index),
    .open_slot (open_slot), .open_number (open_number), .enq_cell (enq_cell),
    .enq_page (enq_page), .enq_fill (enq_fill), .enq_index (enq_index),
    .d1_index (), .take_cell (), .last_cell_taken (), .free_valid (),
    .free_page_used (), .rsp_valid (), .rsp_empty (), .rsp_addr ()
  );

  // Address under proof
  reg       held;
  reg [4:0] held_address;
  wire [4:0] address;

  assign address = held ? held_address : first_address;

  always @(posedge clk) begin
    held <= 1'b1;
    held_address <= address;
  end

  assign u_lane.u_deq.u_head_bank.u_macro.tracked = address;
  assign u_lane.reference.u_macro.tracked = address;

  // Never-dequeued flags
  wire [31:0] never_dequeued_of;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : occupancy
      assign never_dequeued_of[index] = u_lane.u_occupancy.parity[0].entry[index].never_deq;
    end
  endgenerate

  wire never_dequeued = never_dequeued_of[address];

  // Head cache entries of the address
  wire [3:0] entry_valid = u_lane.u_deq.u_head_cache.entry_valid;
  wire [3:0] entry_match;

  generate
    for (index = 0; index < 4; index = index + 1) begin : entries
      assign entry_match[index] = entry_valid[index] &
                                  (u_lane.u_deq.u_head_cache.entry_index[index] == address);
    end
  endgenerate

  wire       pending = u_lane.u_deq.u_head_cache.write_pending;
  wire       newest_here = u_lane.u_deq.u_head_cache.entry_index[0] == address;
  wire [8:0] newest_word = u_lane.u_deq.u_head_cache.entry_word[0];
  wire [8:0] bank_word = u_lane.u_deq.u_head_bank.u_macro.word[8:0];
  wire [8:0] reference_word = u_lane.reference.u_macro.word[8:0];
  wire [8:0] bank_read = u_lane.u_deq.u_head_bank.u_macro.rdata_out[8:0];
  wire [8:0] reference_read = u_lane.reference.u_macro.rdata_out[8:0];

  // Where the two banks may differ
  // Only at an address that no dequeue has reached since reset, or while the
  // cache's newest entry for it waits for its write.
  always @* begin
    if (u_lane.started) begin
      assert (!pending || entry_valid[0]);
      assert (bank_word == reference_word || never_dequeued || (pending && newest_here));
      if (entry_valid[0] && !pending && newest_here) begin
        assert (bank_word == newest_word);
        assert (reference_word == newest_word);
      end
      if (!entry_valid[0] && newest_here)
        assert (never_dequeued);
      if (u_lane.u_deq.d1_valid && u_lane.d1_index == address && !never_dequeued && !(|entry_match))
        assert (bank_read == reference_read);
    end

    // the lemma
    if (u_lane.reference.used && u_lane.d1_index == address)
      assert (u_lane.u_deq.bank_word[8:0] == u_lane.reference.word[8:0]);
  end
endmodule
