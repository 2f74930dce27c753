// Lane lemma: a D2 dequeue never matches entry 0 of the ring-slot cache.
// Entry 0 is the slot that E1 opened one cycle earlier, at the tail's next
// slot and only with fewer than 32 pages held, while a queue with cells holds
// every slot from its head to its tail, so that slot is never the head's. One
// queue, chosen freely in the first cycle, is followed through its occupancy,
// caches and bank words, and the invariants below make the claim inductive.

module lane_lemma (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enq_valid,
  input  wire [4:0]  enq_index,
  input  wire        deq_valid,
  input  wire [4:0]  deq_index,
  input  wire [14:0] free_total,
  input  wire [63:0] class_codes,
  input  wire        first_found,
  input  wire        second_found,
  input  wire [11:0] grant_page,
  input  wire [3:0]  reserved_min,
  input  wire [4:0]  first_queue
);
  even_lane #(
    .NEWEST_HIT_ASSUMED (0)
  ) u_lane (
    .clk (clk), .rst_n (rst_n), .enq_valid (enq_valid), .enq_index (enq_index),
    .deq_valid (deq_valid), .deq_index (deq_index), .free_total (free_total),
    .class_codes (class_codes), .first_found (first_found), .second_found (second_found),
    .grant_page (grant_page), .reserved_min (reserved_min), .request (), .free_valid (),
    .free_page_used (), .enq_rsp_valid (), .enq_rsp_drop (), .enq_rsp_addr (), .note_valid (),
    .note_queue (), .deq_rsp_valid (), .deq_rsp_empty (), .deq_rsp_addr ()
  );

  // Queue under proof
  reg       held;
  reg [4:0] held_queue;
  wire [4:0] queue;

  assign queue = held ? held_queue : first_queue;

  always @(posedge clk) begin
    held <= 1'b1;
    held_queue <= queue;
  end

  assign u_lane.u_enq.u_tail_bank.u_macro.tracked = queue;
  assign u_lane.u_deq.u_head_bank.u_macro.tracked = queue;

  // Occupancy of the queue
  wire [9:0] cells_of [0:31];
  wire [5:0] pages_of [0:31];
  wire [31:0] never_enqueued_of;
  wire [31:0] never_dequeued_of;
  wire [31:0] tail_full_of;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : occupancy
      assign cells_of[index] = u_lane.u_occupancy.parity[0].entry[index].cells;
      assign pages_of[index] = u_lane.u_occupancy.parity[0].entry[index].pages;
      assign never_enqueued_of[index] = u_lane.u_occupancy.parity[0].entry[index].never_enq;
      assign never_dequeued_of[index] = u_lane.u_occupancy.parity[0].entry[index].never_deq;
      assign tail_full_of[index] = u_lane.u_occupancy.parity[0].entry[index].tail_full;
    end
  endgenerate

  wire [9:0] cells = cells_of[queue];
  wire [5:0] pages = pages_of[queue];
  wire       never_enqueued = never_enqueued_of[queue];
  wire       never_dequeued = never_dequeued_of[queue];
  wire       tail_full = tail_full_of[queue];

  // Tail word: newest matching cache entry, else the bank
  wire [3:0]  tail_valid = u_lane.u_enq.u_tail_cache.entry_valid;
  wire [4:0]  tail_index [0:3];
  wire [20:0] tail_entry [0:3];
  wire [3:0]  tail_match;

  generate
    for (index = 0; index < 4; index = index + 1) begin : tail_entries
      assign tail_index[index] = u_lane.u_enq.u_tail_cache.entry_index[index];
      assign tail_entry[index] = u_lane.u_enq.u_tail_cache.entry_word[index];
      assign tail_match[index] = tail_valid[index] & (tail_index[index] == queue);
    end
  endgenerate

  wire        tail_pending = u_lane.u_enq.u_tail_cache.write_pending;
  wire [20:0] tail_bank = u_lane.u_enq.u_tail_bank.u_macro.word[20:0];
  wire [20:0] tail_read = u_lane.u_enq.u_tail_bank.u_macro.rdata_out[20:0];
  wire [20:0] tail_cached = tail_match[0] ? tail_entry[0] : (tail_match[1] ? tail_entry[1] :
                            (tail_match[2] ? tail_entry[2] : tail_entry[3]));
  wire [20:0] tail_word = (|tail_match) ? tail_cached : tail_bank;
  wire [4:0]  tail_slot = tail_word[20:16];
  wire [3:0]  tail_offset = tail_word[15:12];

  // Head word: zero before the first dequeue, else newest entry or bank
  wire [3:0] head_valid = u_lane.u_deq.u_head_cache.entry_valid;
  wire [4:0] head_index [0:3];
  wire [8:0] head_entry [0:3];
  wire [3:0] head_match;

  generate
    for (index = 0; index < 4; index = index + 1) begin : head_entries
      assign head_index[index] = u_lane.u_deq.u_head_cache.entry_index[index];
      assign head_entry[index] = u_lane.u_deq.u_head_cache.entry_word[index];
      assign head_match[index] = head_valid[index] & (head_index[index] == queue);
    end
  endgenerate

  wire       head_pending = u_lane.u_deq.u_head_cache.write_pending;
  wire [8:0] head_bank = u_lane.u_deq.u_head_bank.u_macro.word[8:0];
  wire [8:0] head_read = u_lane.u_deq.u_head_bank.u_macro.rdata_out[8:0];
  wire [8:0] head_cached = head_match[0] ? head_entry[0] : (head_match[1] ? head_entry[1] :
                           (head_match[2] ? head_entry[2] : head_entry[3]));
  wire [8:0] head_word = never_dequeued ? 9'd0 : ((|head_match) ? head_cached : head_bank);
  wire [4:0] head_slot = head_word[8:4];
  wire [3:0] head_offset = head_word[3:0];

  // Pipeline stages holding the queue
  wire e1_queue = u_lane.u_enq.e1_valid & (u_lane.e1_index == queue);
  wire d1_queue = u_lane.u_deq.d1_valid & (u_lane.d1_index == queue);

  // Cells and pages against the head and tail positions
  // With N cells, P pages, head offset h and tail offset t the queue holds
  // N + 16 + h = 16 P + t + 1, and P is the slot span from head to tail.
  wire [10:0] cells_side = {1'b0, cells} + 11'd16 + {7'd0, head_offset};
  wire [10:0] pages_side = {1'b0, pages, 4'd0} + {7'd0, tail_offset} + 11'd1;
  wire [4:0]  slot_span = tail_slot - head_slot + 5'd1;

  always @* begin
    if (u_lane.started) begin
      if (never_enqueued) begin
        assert (cells == 10'd0);
        assert (pages == 6'd0);
        assert (never_dequeued);
        assert (!tail_full);
      end else begin
        assert (cells_side == pages_side);
        assert (pages <= 6'd32);
        assert (slot_span == pages[4:0]);
        assert (tail_full == (tail_offset == 4'd15));
      end

      // bank words behind the newest cache entries
      assert (!tail_pending || tail_valid[0]);
      assert (!head_pending || head_valid[0]);
      if ((|tail_match) && !(tail_match[0] && tail_pending))
        assert (tail_bank == tail_cached);
      if ((|head_match) && !(head_match[0] && head_pending))
        assert (head_bank == head_cached);

      // E1 and D1 see the queue's current state
      if (e1_queue) begin
        assert (u_lane.e1_pages == pages);
        assert (u_lane.u_enq.never_enqueued == never_enqueued);
        assert (u_lane.needs_page == (never_enqueued | tail_full));
        if (!(|tail_match))
          assert (tail_read == tail_bank);
      end
      if (d1_queue && !never_dequeued && !(|head_match))
        assert (head_read == head_bank);
    end

    // the lemma
    assert (!(u_lane.newest_hit && u_lane.d2_index == queue));
  end
endmodule
