// Reference model of qm_top, cycle by cycle at the pins
package qm_model;

  localparam int LANES = 16;
  localparam int SLOTS = 16;
  localparam int SLICES = 8;
  localparam int QUEUES = 512;
  localparam int WORDS = 80;
  localparam int DEPTH = 16;
  localparam int NODES = 9;
  localparam int TRACKS = 16 + NODES;
  localparam bit [15:0] CODE_RESET = 16'h8888;

  // A frame leaves ring_out 10 cfg_clk cycles after acceptance when no node
  // takes it. A node that takes it needs at least 7 more edges before its
  // answer enters the ring: two for the acknowledge to cross, one to lower
  // the request, two for the fall to cross, one to reach the answer phase
  // and one to insert.
  localparam int RING_PASS = 10;
  localparam int ANSWER_DWELL = 7;

  // Frame fates as seen at ring_out
  localparam int FRAME_IN_RING = 0;
  localparam int FRAME_RETRIED = 1;
  localparam int FRAME_TAKEN = 2;
  localparam int FRAME_ANSWERED = 3;
  localparam int FRAME_LOST = 4;
  localparam int FRAME_PASSED = 5;

  // What the model decided for a register 5 frame at its node
  localparam int NODE_UNDECIDED = 0;
  localparam int NODE_TAKES = 1;
  localparam int NODE_BOUNCES = 2;
  localparam int NODE_UNSURE = 3;

  // One enqueue decision of slice 0, for directed tests
  typedef struct {
    longint cycle;
    int queue;
    int held;
    int offset;
    bit need;
    bit admitted;
    bit by_reserve;
    int reserve;
    int page;
  } e1_record;

  class block_model;

    int pages;
    int errors;
    int error_lines;

    // Pin images, written by the bench before each edge
    bit in_rst_n;
    bit in_scan_mode;
    bit [15:0] in_ing_valid;
    bit [143:0] in_ing_queue;
    bit [15:0] in_deq_valid;
    bit [79:0] in_deq_queue;
    bit [15:0] seen_req_ready;
    bit [15:0] seen_ing_valid;
    bit [15:0] seen_ing_drop;
    bit [303:0] seen_ing_addr;
    bit [15:0] seen_deq_ready;
    bit [15:0] seen_deq_valid;
    bit [15:0] seen_deq_empty;
    bit [303:0] seen_deq_addr;
    bit [15:0] seen_enq_valid;
    bit [79:0] seen_enq_queue;

    // Predicted outputs for the current cycle
    bit out_req_ready [LANES];
    bit out_ing_valid [LANES];
    bit out_ing_drop [LANES];
    int out_ing_addr [LANES];
    bit out_deq_ready [SLOTS];
    bit out_deq_valid [SLOTS];
    bit out_deq_empty [SLOTS];
    int out_deq_addr [SLOTS];
    bit out_enq_valid [SLOTS];
    int out_enq_queue [SLOTS];

    // Core reset image and cycle count
    longint cycle;
    bit checking;
    bit rst_d1;
    bit rst_d2;
    bit rst_d3;
    bit core_in_reset;
    bit pin_low_seen;
    realtime reset_from [8];
    realtime reset_until [8];
    int reset_windows;
    bit accepted_ing [LANES];
    bit accepted_deq [SLOTS];

    // Ingress lane buffers and crossbar pointers
    int lane_count [LANES];
    int lane_entry [LANES][2];
    int pointer [SLOTS];

    // Queue state
    bit never_enq [QUEUES];
    bit never_deq [QUEUES];
    int cells [QUEUES];
    int held [QUEUES];
    int tail_slot [QUEUES];
    int tail_offset [QUEUES];
    int tail_page [QUEUES];
    int head_slot [QUEUES];
    int head_offset [QUEUES];
    int ring_page [QUEUES][32];

    // Free bitmap per slice and the free-total path
    bit [31:0] bitmap [SLICES][WORDS];
    int free_count [SLICES];
    int lowest_word [SLICES];
    int total_by_cycle [8];
    int current_total;

    // Class code registers, with every value a pending access may have left
    bit [15:0] code_value [SLICES][4][4];
    int code_values [SLICES][4];

    // Slice revision. The ECO revision holds the reserved minimum R in
    // register 5 of every slice node.
    bit eco;

    // R as register 5 holds it and as admission's copy holds it one edge
    // later, each with every value that an open access may have left
    bit [3:0] reserve_value [SLICES][4];
    int reserve_values [SLICES];
    bit [3:0] copy_value [SLICES][4];
    int copy_values [SLICES];
    bit [3:0] reserve_open [SLICES][4];
    int reserve_opens [SLICES];

    // Handshake of a register 5 access that the node is known to have
    // taken, followed edge by edge on both sides
    bit link_active [SLICES];
    bit link_write [SLICES];
    bit [3:0] link_data [SLICES];
    int link_id [SLICES];
    bit link_request [SLICES];
    bit link_request_was [SLICES];
    realtime link_request_at [SLICES];
    bit link_sync1 [SLICES];
    bit link_sync2 [SLICES];
    bit link_ack [SLICES];
    bit link_ack_was [SLICES];
    realtime link_ack_at [SLICES];
    bit link_ack_sync1 [SLICES];
    bit link_ack_sync2 [SLICES];
    bit link_reset_met [SLICES];
    longint link_edge1 [SLICES];
    longint link_landed [SLICES];
    realtime link_take_time [SLICES];

    // Core reset of the slices as their ring side samples it
    bit slice_rst_was;
    longint pin_high_cycle;
    realtime slice_rst_at;
    bit core_seen1;
    bit core_seen2;

    // Enqueue decisions of slice 0
    bit e1_logging;
    e1_record e1_log [$];
    longint copy_changed [SLICES];

    // Operations in flight, by cycle modulo DEPTH
    bit e1_valid [DEPTH][SLOTS];
    int e1_lane [DEPTH][SLOTS];
    int e1_queue [DEPTH][SLOTS];
    bit d1_valid [DEPTH][SLOTS];
    int d1_index [DEPTH][SLOTS];
    int free_pending_count [DEPTH];
    int free_pending_slice [DEPTH][SLOTS];
    int free_pending_page [DEPTH][SLOTS];
    bit sched_ing_valid [DEPTH][LANES];
    bit sched_ing_drop [DEPTH][LANES];
    int sched_ing_addr [DEPTH][LANES];
    bit sched_deq_valid [DEPTH][SLOTS];
    bit sched_deq_empty [DEPTH][SLOTS];
    int sched_deq_addr [DEPTH][SLOTS];
    bit sched_enq_valid [DEPTH][SLOTS];
    int sched_enq_queue [DEPTH][SLOTS];

    // Event counts that tests require
    int count_admitted;
    int count_drop_threshold;
    int count_drop_ring;
    int count_drop_page;
    int count_drop_page_odd;
    int count_last_page_even;
    int count_dequeued;
    int count_empty;
    int count_page_freed;
    int count_same_cycle_mid;
    int count_same_cycle_last;
    int count_same_cycle_empty;
    int count_lane_full;
    int count_grant_wait;
    int count_first_enqueue;
    int count_first_dequeue;
    int count_ring_wrap;
    int count_retry;
    int count_answer;
    int count_pass;
    int count_lost;
    int count_reserve_admit;
    int count_reserve_page;

    // Latest cycle in which the even lane took the last free page and the
    // odd lane was dropped, with both queues
    longint last_page_cycle;
    int last_page_even_queue;
    int last_page_odd_queue;

    // Ring image
    bit cfg_in_valid;
    bit [29:0] cfg_in_data;
    bit cfg_in_rst_n;
    bit cfg_in_scan_mode;
    bit cfg_seen_ready;
    bit cfg_seen_valid;
    bit [29:0] cfg_seen_data;
    bit out_ring_ready;
    longint rcycle;
    bit ring_checking;
    bit crst_d1;
    bit crst_d2;
    bit crst_d3;
    bit ring_accepted;
    int ring_last_id;
    int next_frame_id;
    int frame_state [int];
    bit [29:0] frame_answer [int];

    // Frames in the ring, by acceptance cycle modulo 16
    bit acc_valid [16];
    bit [29:0] acc_frame [16];
    realtime acc_time [16];
    longint acc_cycle [16];
    int acc_id [16];
    bit acc_code_added [16];
    int acc_decision [16];
    bit acc_reserve_added [16];
    bit acc_reserve_new [16];
    int node_decision [NODES];
    bit node_reserve_added [NODES];

    // Expected read data, tracked from acceptance to answer
    int track_kind [TRACKS];
    bit track_code [TRACKS];
    int track_min [TRACKS];
    int track_max [TRACKS];
    bit [15:0] track_list [TRACKS][6];
    int track_list_count [TRACKS];
    bit track_reset_crossed [TRACKS];
    bit track_reserve [TRACKS];

    // One access per node at most
    bit node_busy [NODES];
    longint node_take_cycle [NODES];
    longint node_answer_cycle [NODES];
    bit [29:0] node_frame [NODES];
    int node_id [NODES];

    function new();
      pages = 0;
      errors = 0;
      error_lines = 0;
      cycle = 0;
      checking = 0;
      rst_d1 = 1;
      rst_d2 = 1;
      rst_d3 = 1;
      core_in_reset = 0;
      pin_low_seen = 0;
      reset_windows = 0;
      rcycle = 0;
      ring_checking = 0;
      crst_d1 = 1;
      crst_d2 = 1;
      crst_d3 = 1;
      out_ring_ready = 0;
      ring_accepted = 0;
      ring_last_id = -1;
      next_frame_id = 0;
      for (int i = 0; i < 16; i++)
        acc_valid[i] = 0;
      for (int i = 0; i < TRACKS; i++)
        clear_track(i);
      for (int n = 0; n < NODES; n++) begin
        node_busy[n] = 0;
        node_take_cycle[n] = -1000;
        node_answer_cycle[n] = -1000;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < 4; r++) begin
          code_value[s][r][0] = CODE_RESET;
          code_values[s][r] = 1;
        end
        reserve_value[s][0] = 0;
        reserve_values[s] = 1;
        copy_value[s][0] = 0;
        copy_values[s] = 1;
        reserve_opens[s] = 0;
        link_active[s] = 0;
        link_edge1[s] = -1;
        link_landed[s] = -1;
        copy_changed[s] = -1;
      end
      for (int n = 0; n < NODES; n++) begin
        node_decision[n] = NODE_UNDECIDED;
        node_reserve_added[n] = 0;
      end
      eco = 0;
      slice_rst_was = 1;
      pin_high_cycle = -1;
      slice_rst_at = 0.0;
      core_seen1 = 1;
      core_seen2 = 1;
      e1_logging = 0;
      clear_counts();
      reset_core();
    endfunction

    function void clear_counts();
      count_admitted = 0;
      count_drop_threshold = 0;
      count_drop_ring = 0;
      count_drop_page = 0;
      count_drop_page_odd = 0;
      count_last_page_even = 0;
      last_page_cycle = -1;
      last_page_even_queue = -1;
      last_page_odd_queue = -1;
      count_dequeued = 0;
      count_empty = 0;
      count_page_freed = 0;
      count_same_cycle_mid = 0;
      count_same_cycle_last = 0;
      count_same_cycle_empty = 0;
      count_lane_full = 0;
      count_grant_wait = 0;
      count_first_enqueue = 0;
      count_first_dequeue = 0;
      count_ring_wrap = 0;
      count_retry = 0;
      count_answer = 0;
      count_pass = 0;
      count_lost = 0;
      count_reserve_admit = 0;
      count_reserve_page = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (error_lines < 12) begin
        $display("BENCH FAIL %s", message);
        error_lines++;
      end
    endfunction

    // Queue number functions
    function int queue_of(int slice, int parity, int index);
      return slice * 64 + index * 2 + parity;
    endfunction

    function int slot_of(int queue);
      return 2 * (queue >> 6) + (queue & 1);
    endfunction

    function longint threshold(int total, int code);
      longint wide;
      wide = total;
      if (code >= 8)
        return wide << (code - 8);
      return wide >> (8 - code);
    endfunction

    // Pages per slice, learnt from the top node's pages register
    function void set_pages(int value);
      pages = value;
      reset_free_pages();
    endfunction

    function void reset_free_pages();
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int b = 0; b < 32; b++)
            bitmap[s][w][b] = (w * 32 + b < pages);
        end
        free_count[s] = pages;
        lowest_word[s] = 0;
      end
      for (int i = 0; i < 8; i++)
        total_by_cycle[i] = 8 * pages;
      current_total = 8 * pages;
    endfunction

    // Core state after reset
    function void reset_core();
      for (int l = 0; l < LANES; l++) begin
        lane_count[l] = 0;
        out_req_ready[l] = 0;
        out_ing_valid[l] = 0;
        out_ing_drop[l] = 0;
        out_ing_addr[l] = 0;
        accepted_ing[l] = 0;
      end
      for (int k = 0; k < SLOTS; k++) begin
        pointer[k] = 0;
        out_deq_ready[k] = 0;
        out_deq_valid[k] = 0;
        out_deq_empty[k] = 0;
        out_deq_addr[k] = 0;
        out_enq_valid[k] = 0;
        out_enq_queue[k] = 0;
        accepted_deq[k] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        never_enq[q] = 1;
        never_deq[q] = 1;
        cells[q] = 0;
        held[q] = 0;
        tail_slot[q] = 0;
        tail_offset[q] = 0;
        tail_page[q] = 0;
        head_slot[q] = 0;
        head_offset[q] = 0;
      end
      reset_free_pages();
      for (int d = 0; d < DEPTH; d++) begin
        free_pending_count[d] = 0;
        for (int k = 0; k < SLOTS; k++) begin
          e1_valid[d][k] = 0;
          d1_valid[d][k] = 0;
          sched_ing_valid[d][k] = 0;
          sched_ing_drop[d][k] = 0;
          sched_ing_addr[d][k] = 0;
          sched_deq_valid[d][k] = 0;
          sched_deq_empty[d][k] = 0;
          sched_deq_addr[d][k] = 0;
          sched_enq_valid[d][k] = 0;
          sched_enq_queue[d][k] = 0;
        end
      end
    endfunction

    // Configuration registers return to defaults. A write still in flight
    // may land on either side of the reset, so both values stay possible.
    function void reset_codes();
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < 4; r++)
          settle_code(s, r, CODE_RESET);
      end
      for (int i = 0; i < TRACKS; i++) begin
        bit [29:0] frame;
        if (i < 16 && !acc_valid[i])
          continue;
        if (i >= 16 && !node_busy[i - 16])
          continue;
        frame = i < 16 ? acc_frame[i] : node_frame[i - 16];
        if (frame[29] && frame[28:25] >= 1 && frame[24:18] < 4) begin
          void'(add_code(frame));
          track_reset_crossed[i] = 1;
        end
        if (frame[29] && frame[28:25] >= 1 && frame[24:18] == 5)
          track_reset_crossed[i] = 1;
        if (track_code[i])
          add_track_value(i, CODE_RESET);
        if (track_reserve[i]) begin
          add_track_value(i, 0);
          track_reset_crossed[i] = 1;
        end
      end
    endfunction

    function bit add_code(bit [29:0] frame);
      int s;
      int r;
      bit [15:0] value;
      s = frame[28:25] - 1;
      r = frame[24:18];
      value = frame[17:2];
      for (int i = 0; i < code_values[s][r]; i++) begin
        if (code_value[s][r][i] == value)
          return 0;
      end
      if (code_values[s][r] == 4)
        return 0;
      code_value[s][r][code_values[s][r]] = value;
      code_values[s][r]++;
      return 1;
    endfunction

    function void remove_code(bit [29:0] frame);
      int s;
      int r;
      int kept;
      s = frame[28:25] - 1;
      r = frame[24:18];
      kept = 0;
      for (int i = 0; i < code_values[s][r]; i++) begin
        if (code_value[s][r][i] != frame[17:2]) begin
          code_value[s][r][kept] = code_value[s][r][i];
          kept++;
        end
      end
      if (kept > 0)
        code_values[s][r] = kept;
    endfunction

    function void settle_code(int s, int r, bit [15:0] value);
      code_value[s][r][0] = value;
      code_values[s][r] = 1;
    endfunction

    function int code_of(int s, int c, int which);
      bit [15:0] word;
      word = code_value[s][c / 4][which];
      return (word >> (4 * (c % 4))) & 15;
    endfunction

    // Reserved minimum values
    function void reserve_settle(int s, bit [3:0] value);
      reserve_value[s][0] = value;
      reserve_values[s] = 1;
    endfunction

    function bit reserve_add(int s, bit [3:0] value);
      for (int i = 0; i < reserve_values[s]; i++) begin
        if (reserve_value[s][i] == value)
          return 0;
      end
      if (reserve_values[s] == 4)
        return 0;
      reserve_value[s][reserve_values[s]] = value;
      reserve_values[s]++;
      return 1;
    endfunction

    function void open_add(int s, bit [3:0] value);
      if (reserve_opens[s] < 4) begin
        reserve_open[s][reserve_opens[s]] = value;
        reserve_opens[s]++;
      end
    endfunction

    function void open_remove(int s, bit [3:0] value);
      int kept;
      bit gone;
      kept = 0;
      gone = 0;
      for (int i = 0; i < reserve_opens[s]; i++) begin
        if (!gone && reserve_open[s][i] == value)
          gone = 1;
        else begin
          reserve_open[s][kept] = reserve_open[s][i];
          kept++;
        end
      end
      reserve_opens[s] = kept;
    endfunction

    // A write that a retry shows was never taken leaves no value behind,
    // unless R could hold that value anyway
    function void reserve_drop_value(int s, bit [3:0] value, bit added);
      int kept;
      open_remove(s, value);
      if (!added)
        return;
      for (int i = 0; i < reserve_opens[s]; i++) begin
        if (reserve_open[s][i] == value)
          return;
      end
      kept = 0;
      for (int i = 0; i < reserve_values[s]; i++) begin
        if (reserve_value[s][i] != value) begin
          reserve_value[s][kept] = reserve_value[s][i];
          kept++;
        end
      end
      if (kept > 0)
        reserve_values[s] = kept;
    endfunction

    // R in admission's copy, when exactly one value is possible
    function int reserve_now(int s);
      if (copy_values[s] != 1)
        return -1;
      return copy_value[s][0];
    endfunction

    // Value of a level just before now, given its last change. At a
    // cfg_clk edge that meets a clk edge the other side samples the old
    // value, as in the RTL.
    function bit level_before(bit value, bit was, realtime changed_at, realtime now);
      return changed_at < now ? value : was;
    endfunction

    // Where the expected read data of a frame is kept
    function int track_of(int id, int n);
      for (int i = 0; i < 16; i++) begin
        if (acc_valid[i] && acc_id[i] == id)
          return i;
      end
      if (node_busy[n] && node_id[n] == id)
        return 16 + n;
      return -1;
    endfunction

    // clk edge of every slice's register 5 and admission's copy. The copy
    // takes the register as it stood before this edge, the register takes
    // a write when the synchronized request is high and the acknowledge
    // still low, and both return to 0 under the slice's rst_n.
    function void reserve_edge(realtime now, bit rst_high);
      for (int s = 0; s < SLICES; s++) begin
        bit changed;
        changed = copy_values[s] != reserve_values[s];
        for (int i = 0; i < reserve_values[s] && !changed; i++)
          changed = copy_value[s][i] != reserve_value[s][i];
        if (!rst_high) begin
          copy_value[s][0] = 0;
          copy_values[s] = 1;
        end
        else begin
          copy_value[s] = reserve_value[s];
          copy_values[s] = reserve_values[s];
          if (changed)
            copy_changed[s] = cycle;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        bit reg_valid;
        bit landed;
        landed = 0;
        if (link_active[s]) begin
          bit sync_in;
          reg_valid = rst_high && link_sync2[s] && !link_ack[s];
          if (reg_valid && link_write[s]) begin
            landed = 1;
            link_landed[s] = cycle;
          end
          else if (reg_valid) begin
            int t;
            t = track_of(link_id[s], s + 1);
            if (t >= 0) begin
              if (!link_reset_met[s] && !track_reset_crossed[t])
                track_list_count[t] = 0;
              for (int i = 0; i < reserve_values[s]; i++)
                add_track_value(t, reserve_value[s][i]);
            end
          end
          if (!rst_high)
            link_reset_met[s] = 1;
          if (link_ack[s] != (rst_high && link_sync2[s])) begin
            link_ack_was[s] = link_ack[s];
            link_ack_at[s] = now;
            link_ack[s] = rst_high && link_sync2[s];
          end
          link_sync2[s] = link_sync1[s];
          sync_in = level_before(link_request[s], link_request_was[s], link_request_at[s], now);
          if (sync_in && !link_sync1[s] && link_edge1[s] < 0)
            link_edge1[s] = cycle;
          link_sync1[s] = sync_in;
          link_close(s);
        end
        if (!rst_high) begin
          reserve_settle(s, 0);
          for (int i = 0; i < reserve_opens[s]; i++)
            void'(reserve_add(s, reserve_open[s][i]));
        end
        else if (landed)
          reserve_settle(s, link_data[s]);
      end
    endfunction

    // The followed handshake ends once every level has fallen
    function void link_close(int s);
      if (!link_request[s] && !link_sync1[s] && !link_sync2[s] && !link_ack[s] && !link_ack_sync1[s] && !link_ack_sync2[s])
        link_active[s] = 0;
    endfunction

    // cfg_clk edge of the ring side of each followed handshake
    function void link_ring_edge(realtime now, bit ring_reset);
      for (int s = 0; s < SLICES; s++) begin
        bit lower;
        if (!link_active[s])
          continue;
        lower = ring_reset || link_request[s] && link_ack_sync2[s];
        link_ack_sync2[s] = link_ack_sync1[s];
        link_ack_sync1[s] = level_before(link_ack[s], link_ack_was[s], link_ack_at[s], now);
        if (lower && link_request[s]) begin
          link_request_was[s] = 1;
          link_request[s] = 0;
          link_request_at[s] = now;
        end
        link_close(s);
      end
    endfunction

    // A register 5 frame meets its slice node at this cfg_clk edge. The
    // node takes it when idle, with no acknowledge pending and the core
    // seen out of reset. Whatever the model cannot tell for certain is
    // left open and settled by the answer.
    function void meet_node(int i, realtime now);
      int n;
      int s;
      bit busy_possible;
      bit [29:0] frame;
      frame = acc_frame[i];
      n = frame[28:25];
      s = n - 1;
      busy_possible = node_busy[n] || node_answer_cycle[n] > rcycle || link_active[s];
      for (int j = 0; j < 16; j++) begin
        if (j != i && acc_valid[j] && acc_frame[j][28:25] == n && !acc_frame[j][1] && !acc_frame[j][0]
            && acc_cycle[j] < acc_cycle[i] && acc_decision[j] != NODE_BOUNCES)
          busy_possible = 1;
      end
      if (!core_seen2 || link_active[s] && link_request[s])
        acc_decision[i] = NODE_BOUNCES;
      else if (busy_possible) begin
        acc_decision[i] = NODE_UNSURE;
        if (frame[29]) begin
          acc_reserve_new[i] = reserve_add(s, frame[5:2]);
          open_add(s, frame[5:2]);
          acc_reserve_added[i] = 1;
        end
      end
      else begin
        acc_decision[i] = NODE_TAKES;
        link_active[s] = 1;
        link_write[s] = frame[29];
        link_data[s] = frame[5:2];
        link_id[s] = acc_id[i];
        link_request_was[s] = 0;
        link_request[s] = 1;
        link_request_at[s] = now;
        link_sync1[s] = 0;
        link_sync2[s] = 0;
        link_ack[s] = 0;
        link_ack_was[s] = 0;
        link_ack_at[s] = 0.0;
        link_ack_sync1[s] = 0;
        link_ack_sync2[s] = 0;
        link_reset_met[s] = 0;
        link_edge1[s] = -1;
        link_landed[s] = -1;
        link_take_time[s] = now;
      end
    endfunction

    // Lowest free page of a slice, or -1
    function int lowest_free(int s);
      for (int w = lowest_word[s]; w < WORDS; w++) begin
        if (bitmap[s][w] != 0) begin
          lowest_word[s] = w;
          for (int b = 0; b < 32; b++) begin
            if (bitmap[s][w][b])
              return w * 32 + b;
          end
        end
      end
      lowest_word[s] = WORDS;
      return -1;
    endfunction

    function void take_page(int s, int page);
      bitmap[s][page / 32][page % 32] = 0;
      free_count[s]--;
    endfunction

    function void release_page(int s, int page);
      if (bitmap[s][page / 32][page % 32])
        fail($sformatf("model: page %0d of slice %0d freed twice", page, s));
      bitmap[s][page / 32][page % 32] = 1;
      free_count[s]++;
      if (page / 32 < lowest_word[s])
        lowest_word[s] = page / 32;
    endfunction

    function int address_of(int s, int page, int offset);
      return (s * pages + page) * 16 + offset;
    endfunction

    // Every core output is compared in every cycle from the first reset
    // edge on. scan_out is left out because scan_en stays low and the chains
    // carry no specified value in functional mode.
    function void compare_outputs();
      for (int l = 0; l < LANES; l++) begin
        int dut_addr;
        dut_addr = seen_ing_addr[19 * l +: 19];
        if (seen_req_ready[l] != out_req_ready[l])
          fail($sformatf("cycle %0d ingress lane %0d req_ready dut %0d model %0d", cycle, l, seen_req_ready[l], out_req_ready[l]));
        if (seen_ing_valid[l] != out_ing_valid[l] || seen_ing_drop[l] != out_ing_drop[l] || dut_addr != out_ing_addr[l])
          fail($sformatf("cycle %0d ingress lane %0d response valid/drop/addr dut %0d/%0d/0x%05h model %0d/%0d/0x%05h",
                         cycle, l, seen_ing_valid[l], seen_ing_drop[l], dut_addr, out_ing_valid[l], out_ing_drop[l], out_ing_addr[l]));
      end
      for (int k = 0; k < SLOTS; k++) begin
        int dut_addr;
        int dut_queue;
        dut_addr = seen_deq_addr[19 * k +: 19];
        dut_queue = seen_enq_queue[5 * k +: 5];
        if (seen_deq_ready[k] != out_deq_ready[k])
          fail($sformatf("cycle %0d egress link %0d lane %0d deq_ready dut %0d model %0d", cycle, k / 2, k % 2, seen_deq_ready[k], out_deq_ready[k]));
        if (seen_deq_valid[k] != out_deq_valid[k] || seen_deq_empty[k] != out_deq_empty[k] || dut_addr != out_deq_addr[k])
          fail($sformatf("cycle %0d egress link %0d lane %0d dequeue response valid/empty/addr dut %0d/%0d/0x%05h model %0d/%0d/0x%05h",
                         cycle, k / 2, k % 2, seen_deq_valid[k], seen_deq_empty[k], dut_addr, out_deq_valid[k], out_deq_empty[k], out_deq_addr[k]));
        if (seen_enq_valid[k] != out_enq_valid[k] || dut_queue != out_enq_queue[k])
          fail($sformatf("cycle %0d egress link %0d lane %0d enqueue notice valid/queue dut %0d/%0d model %0d/%0d",
                         cycle, k / 2, k % 2, seen_enq_valid[k], dut_queue, out_enq_valid[k], out_enq_queue[k]));
      end
    endfunction

    // One rising edge of clk
    function void core_edge(realtime now);
      bit reset_edge;
      if (checking)
        compare_outputs();

      // reset pin through two synchronizer stages and the distribution register
      reset_edge = !rst_d3;
      if (!in_rst_n && rst_d1 && !pin_low_seen) begin
        pin_low_seen = 1;
        reset_from[reset_windows % 8] = now;
        reset_until[reset_windows % 8] = 1.0e12;
        reset_windows++;
      end
      if (in_rst_n && !rst_d1)
        pin_high_cycle = cycle;
      if (!reset_edge && core_in_reset) begin
        reset_until[(reset_windows - 1) % 8] = now;
        pin_low_seen = 0;
      end
      begin
        bit next_d3;
        next_d3 = in_scan_mode ? in_rst_n : rst_d2;
        if (next_d3 != rst_d3) begin
          slice_rst_was = rst_d3;
          slice_rst_at = now;
        end
        rst_d3 = next_d3;
      end
      rst_d2 = rst_d1;
      rst_d1 = in_rst_n;

      if (reset_edge) begin
        reset_core();
        if (!core_in_reset)
          reset_codes();
        core_in_reset = 1;
        checking = 1;
      end
      else begin
        core_in_reset = 0;
        core_cycle();
      end
      if (eco)
        reserve_edge(now, !reset_edge);
      track_core_values();
      cycle++;
    endfunction

    function void core_cycle();
      int t;
      int dn [int];
      int dp [int];
      int head_taken [int];
      bit even_granted [SLICES];
      int even_queue [SLICES];
      t = int'(cycle % DEPTH);

      // D1: head state, empty check and page read
      for (int k = 0; k < SLOTS; k++) begin
        if (d1_valid[t][k]) begin
          int s;
          int q;
          int hs;
          int ho;
          int page;
          int next;
          s = k / 2;
          q = queue_of(s, k % 2, d1_index[t][k]);
          d1_valid[t][k] = 0;
          next = (t + 3) % DEPTH;
          sched_deq_valid[next][k] = 1;
          head_taken[q] = cells[q] == 0 ? -1 : (never_deq[q] ? 0 : head_offset[q]);
          if (cells[q] == 0) begin
            sched_deq_empty[next][k] = 1;
            sched_deq_addr[next][k] = 0;
            count_empty++;
          end
          else begin
            if (never_deq[q]) begin
              hs = 0;
              ho = 0;
              count_first_dequeue++;
            end
            else begin
              hs = head_slot[q];
              ho = head_offset[q];
            end
            page = ring_page[q][hs];
            sched_deq_empty[next][k] = 0;
            sched_deq_addr[next][k] = address_of(s, page, ho);
            never_deq[q] = 0;
            dn[q] = dn.exists(q) ? dn[q] - 1 : -1;
            if (ho == 15) begin
              int f;
              dp[q] = dp.exists(q) ? dp[q] - 1 : -1;
              head_slot[q] = (hs + 1) % 32;
              head_offset[q] = 0;
              f = (t + 1) % DEPTH;
              free_pending_slice[f][free_pending_count[f]] = s;
              free_pending_page[f][free_pending_count[f]] = page;
              free_pending_count[f]++;
              count_page_freed++;
            end
            else begin
              head_slot[q] = hs;
              head_offset[q] = ho + 1;
            end
            count_dequeued++;
          end
        end
      end

      // E1: admission and grants on the state at the start of the cycle
      for (int s = 0; s < SLICES; s++)
        even_granted[s] = 0;
      for (int k = 0; k < SLOTS; k++) begin
        if (e1_valid[t][k]) begin
          int s;
          int q;
          int lane;
          int c;
          int total;
          bit need;
          bit admitted;
          bit threshold_ok;
          bit reserved;
          int page;
          int next_note;
          int next_rsp;
          s = k / 2;
          q = e1_queue[t][k];
          lane = e1_lane[t][k];
          c = q & 15;
          e1_valid[t][k] = 0;
          total = total_by_cycle[int'((cycle + 4) % 8)];
          need = never_enq[q] || tail_offset[q] == 15;
          threshold_ok = held[q] < threshold(total, code_of(s, c, 0));
          reserved = eco && held[q] < copy_value[s][0];
          for (int i = 0; i < code_values[s][c / 4]; i++) begin
            for (int j = 0; j < copy_values[s]; j++) begin
              bit other;
              other = held[q] < threshold(total, code_of(s, c, i)) || eco && held[q] < copy_value[s][j];
              if (other != (threshold_ok || reserved))
                fail($sformatf("cycle %0d slice %0d class %0d: a class code or reserved minimum write overlaps an enqueue that it decides (bench stimulus)", cycle, s, c));
            end
          end
          page = -1;
          admitted = threshold_ok || reserved;
          if (admitted && need) begin
            if (held[q] >= 32) begin
              admitted = 0;
              count_drop_ring++;
            end
            else begin
              page = lowest_free(s);
              if (page < 0) begin
                admitted = 0;
                count_drop_page++;
                if (k % 2 == 1)
                  count_drop_page_odd++;
                if (k % 2 == 1 && even_granted[s]) begin
                  count_last_page_even++;
                  last_page_cycle = cycle;
                  last_page_even_queue = even_queue[s];
                  last_page_odd_queue = q;
                end
              end
              else if (k % 2 == 0) begin
                even_granted[s] = 1;
                even_queue[s] = q;
              end
            end
          end
          else if (!admitted)
            count_drop_threshold++;
          if (admitted && !threshold_ok) begin
            count_reserve_admit++;
            if (need)
              count_reserve_page++;
          end
          if (e1_logging && s == 0) begin
            e1_record record;
            record.cycle = cycle;
            record.queue = q;
            record.held = held[q];
            record.offset = never_enq[q] ? -1 : tail_offset[q];
            record.need = need;
            record.admitted = admitted;
            record.by_reserve = admitted && !threshold_ok;
            record.reserve = copy_values[s] == 1 ? copy_value[s][0] : -1;
            record.page = page;
            e1_log.push_back(record);
          end
          if (admitted && head_taken.exists(q)) begin
            if (head_taken[q] < 0)
              count_same_cycle_empty++;
            else if (cells[q] == 1 && head_taken[q] == 15 && need)
              count_same_cycle_last++;
            else if (cells[q] == 1)
              count_same_cycle_mid++;
          end
          next_rsp = (t + 3) % DEPTH;
          next_note = (t + 2) % DEPTH;
          sched_ing_valid[next_rsp][lane] = 1;
          sched_ing_drop[next_rsp][lane] = !admitted;
          sched_ing_addr[next_rsp][lane] = 0;
          if (admitted) begin
            if (need) begin
              int slot;
              if (never_enq[q]) begin
                slot = 0;
                count_first_enqueue++;
              end
              else
                slot = (tail_slot[q] + 1) % 32;
              if (!never_enq[q] && slot == 0)
                count_ring_wrap++;
              take_page(s, page);
              ring_page[q][slot] = page;
              tail_slot[q] = slot;
              tail_offset[q] = 0;
              tail_page[q] = page;
              dp[q] = dp.exists(q) ? dp[q] + 1 : 1;
            end
            else
              tail_offset[q] = tail_offset[q] + 1;
            never_enq[q] = 0;
            dn[q] = dn.exists(q) ? dn[q] + 1 : 1;
            sched_ing_addr[next_rsp][lane] = address_of(s, tail_page[q], tail_offset[q]);
            sched_enq_valid[next_note][k] = 1;
            sched_enq_queue[next_note][k] = (q >> 1) & 31;
            count_admitted++;
          end
        end
      end

      // occupancy written at the end of the cycle
      foreach (dn[q])
        cells[q] += dn[q];
      foreach (dp[q])
        held[q] += dp[q];

      // D2 frees of this cycle
      for (int i = 0; i < free_pending_count[t]; i++)
        release_page(free_pending_slice[t][i], free_pending_page[t][i]);
      free_pending_count[t] = 0;

      // crossbar: oldest request of every lane, round robin per slot
      for (int l = 0; l < LANES; l++)
        accepted_ing[l] = 0;
      begin
        bit lane_granted [LANES];
        for (int l = 0; l < LANES; l++)
          lane_granted[l] = 0;
        for (int k = 0; k < SLOTS; k++) begin
          for (int i = 0; i < LANES; i++) begin
            int l;
            l = (pointer[k] + i) % LANES;
            if (lane_count[l] > 0 && slot_of(lane_entry[l][0]) == k) begin
              int e;
              e = (t + 4) % DEPTH;
              e1_valid[e][k] = 1;
              e1_lane[e][k] = l;
              e1_queue[e][k] = lane_entry[l][0];
              lane_granted[l] = 1;
              pointer[k] = (l + 1) % LANES;
              break;
            end
          end
        end
        for (int l = 0; l < LANES; l++) begin
          if (lane_count[l] > 0 && !lane_granted[l])
            count_grant_wait++;
          if (lane_granted[l]) begin
            lane_entry[l][0] = lane_entry[l][1];
            lane_count[l]--;
          end
        end
      end

      // ingress acceptance into the lane buffer
      for (int l = 0; l < LANES; l++) begin
        if (in_ing_valid[l] && out_req_ready[l]) begin
          lane_entry[l][lane_count[l]] = in_ing_queue[9 * l +: 9];
          lane_count[l]++;
          accepted_ing[l] = 1;
        end
        if (lane_count[l] == 2)
          count_lane_full++;
      end

      // egress acceptance
      for (int k = 0; k < SLOTS; k++) begin
        accepted_deq[k] = 0;
        if (in_deq_valid[k] && out_deq_ready[k]) begin
          int d;
          d = (t + 3) % DEPTH;
          d1_valid[d][k] = 1;
          d1_index[d][k] = in_deq_queue[5 * k +: 5];
          accepted_deq[k] = 1;
        end
      end

      // registered outputs of the next cycle
      begin
        int o;
        int total;
        o = int'((cycle + 1) % DEPTH);
        for (int l = 0; l < LANES; l++) begin
          out_req_ready[l] = lane_count[l] <= 1;
          out_ing_valid[l] = sched_ing_valid[o][l];
          out_ing_drop[l] = sched_ing_drop[o][l];
          out_ing_addr[l] = sched_ing_addr[o][l];
          sched_ing_valid[o][l] = 0;
          sched_ing_drop[o][l] = 0;
          sched_ing_addr[o][l] = 0;
        end
        for (int k = 0; k < SLOTS; k++) begin
          out_deq_ready[k] = 1;
          out_deq_valid[k] = sched_deq_valid[o][k];
          out_deq_empty[k] = sched_deq_empty[o][k];
          out_deq_addr[k] = sched_deq_addr[o][k];
          out_enq_valid[k] = sched_enq_valid[o][k];
          out_enq_queue[k] = sched_enq_queue[o][k];
          sched_deq_valid[o][k] = 0;
          sched_deq_empty[o][k] = 0;
          sched_deq_addr[o][k] = 0;
          sched_enq_valid[o][k] = 0;
          sched_enq_queue[o][k] = 0;
        end
        total = 0;
        for (int s = 0; s < SLICES; s++)
          total += free_count[s];
        total_by_cycle[int'((cycle + 1) % 8)] = total;
      end
    endfunction

    // Free total that admission uses in the cycle after this edge
    function void track_core_values();
      current_total = total_by_cycle[int'((cycle + 1 + 4) % 8)];
      for (int i = 0; i < TRACKS; i++) begin
        int value;
        if (track_kind[i] == 1)
          value = current_total;
        else if (track_kind[i] >= 2)
          value = free_count[track_kind[i] - 2];
        else
          continue;
        if (value < track_min[i])
          track_min[i] = value;
        if (value > track_max[i])
          track_max[i] = value;
      end
    endfunction

    // Ring

    function void add_track_value(int i, bit [15:0] value);
      for (int j = 0; j < track_list_count[i]; j++) begin
        if (track_list[i][j] == value)
          return;
      end
      if (track_list_count[i] < 6) begin
        track_list[i][track_list_count[i]] = value;
        track_list_count[i]++;
      end
    endfunction

    function void clear_track(int i);
      track_kind[i] = 0;
      track_code[i] = 0;
      track_list_count[i] = 0;
      track_reset_crossed[i] = 0;
      track_reserve[i] = 0;
    endfunction

    function void move_track(int from, int to);
      track_kind[to] = track_kind[from];
      track_code[to] = track_code[from];
      track_min[to] = track_min[from];
      track_max[to] = track_max[from];
      track_list[to] = track_list[from];
      track_list_count[to] = track_list_count[from];
      track_reset_crossed[to] = track_reset_crossed[from];
      track_reserve[to] = track_reserve[from];
      clear_track(from);
    endfunction

    // Start the expected-data record of a frame just accepted
    function void start_track(int i, bit [29:0] frame);
      int n;
      int r;
      n = frame[28:25];
      r = frame[24:18];
      clear_track(i);
      if (frame[29]) begin
        add_track_value(i, frame[17:2]);
        return;
      end
      if (n == 0 && r == 0) begin
        track_kind[i] = 1;
        track_min[i] = current_total;
        track_max[i] = current_total;
      end
      else if (n == 0 && r == 1)
        add_track_value(i, pages);
      else if (n > 0 && r < 4) begin
        track_code[i] = 1;
        for (int j = 0; j < code_values[n - 1][r]; j++)
          add_track_value(i, code_value[n - 1][r][j]);
      end
      else if (n > 0 && n < NODES && r == 5 && eco) begin
        track_reserve[i] = 1;
        for (int j = 0; j < reserve_values[n - 1]; j++)
          add_track_value(i, reserve_value[n - 1][j]);
      end
      else if (n > 0 && r == 4) begin
        track_kind[i] = 2 + n - 1;
        track_min[i] = free_count[n - 1];
        track_max[i] = free_count[n - 1];
      end
      else
        add_track_value(i, 0);
    endfunction

    // Core reset as the ring side may see it
    function void reset_overlap(realtime from_time, realtime to_time, output bit certain, output bit possible);
      certain = 0;
      possible = 0;
      for (int w = 0; w < 8 && w < reset_windows; w++) begin
        if (reset_from[w] + 50.0 <= from_time && to_time <= reset_until[w])
          certain = 1;
        if (reset_from[w] <= to_time && from_time <= reset_until[w] + 50.0)
          possible = 1;
      end
    endfunction

    function void check_answer(bit [29:0] frame);
      int n;
      int i;
      bit [15:0] data;
      n = frame[28:25];
      data = frame[17:2];
      if (!frame[1] || frame[0] || n >= NODES || !node_busy[n] || frame[29:18] != node_frame[n][29:18]) begin
        fail($sformatf("cfg cycle %0d ring_out frame 0x%08h matches no access in flight", rcycle, frame));
        return;
      end
      i = 16 + n;
      if (track_kind[i] == 0) begin
        bit found;
        found = 0;
        for (int j = 0; j < track_list_count[i]; j++) begin
          if (track_list[i][j] == data)
            found = 1;
        end
        if (!node_frame[n][29] && n == 0 && node_frame[n][24:18] == 1 && pages == 0) begin
          found = 1;
          set_pages(data);
        end
        if (!found)
          fail($sformatf("cfg cycle %0d node %0d register %0d %s answer data 0x%04h, expected 0x%04h%s",
                         rcycle, n, node_frame[n][24:18], node_frame[n][29] ? "write" : "read", data, track_list[i][0],
                         track_list_count[i] > 1 ? " or another value still possible" : ""));
      end
      else if (track_kind[i] >= 2 && track_min[i] == pages && track_max[i] == pages && data != pages)
        fail($sformatf("cfg cycle %0d slice %0d free count reads %0d with every page free, where the top's pages register reads %0d",
                       rcycle, n - 1, data, pages));
      else if (data < track_min[i] || data > track_max[i])
        fail($sformatf("cfg cycle %0d node %0d register %0d read 0x%04h outside %0d to %0d", rcycle, n, node_frame[n][24:18], data, track_min[i], track_max[i]));
      if (n > 0 && node_frame[n][24:18] < 4) begin
        if (node_frame[n][29] && !track_reset_crossed[i])
          settle_code(n - 1, node_frame[n][24:18], data);
        else if (!node_frame[n][29])
          settle_code(n - 1, node_frame[n][24:18], data);
      end
      if (eco && n > 0 && node_frame[n][24:18] == 5) begin
        if (!node_frame[n][29] && !track_reset_crossed[i])
          reserve_settle(n - 1, data[3:0]);
        if (node_reserve_added[n]) begin
          open_remove(n - 1, data[3:0]);
          if (!track_reset_crossed[i])
            reserve_settle(n - 1, data[3:0]);
        end
      end
      node_reserve_added[n] = 0;
      node_decision[n] = NODE_UNDECIDED;
      clear_track(i);
      node_busy[n] = 0;
      node_answer_cycle[n] = rcycle;
      frame_state[node_id[n]] = FRAME_ANSWERED;
      frame_answer[node_id[n]] = frame;
      count_answer++;
      if (rcycle - node_take_cycle[n] < RING_PASS + ANSWER_DWELL)
        fail($sformatf("cfg cycle %0d node %0d answered %0d cycles after acceptance, before its handshake could close (at least %0d)",
                       rcycle, n, rcycle - node_take_cycle[n], RING_PASS + ANSWER_DWELL));
    endfunction

    // Frame due at ring_out in the cycle ending now. The handshake crosses
    // clock domains, so a frame that meets a node near a core reset or a busy
    // spell may be taken or retried. Only frames that cannot go either way are
    // held to one outcome: retry inside a core reset or within three cycles of
    // a take, and a take at an idle node out of reset. Returns 1 when the
    // frame holds the slot.
    function bit check_due_frame();
      int i;
      bit [29:0] frame;
      int n;
      bit busy_possible;
      bit busy_certain;
      bit reset_certain;
      bit reset_possible;
      longint c;
      i = int'((rcycle + 6) % 16);
      if (!acc_valid[i] || acc_cycle[i] != rcycle - RING_PASS)
        return 0;
      frame = acc_frame[i];
      n = frame[28:25];
      acc_valid[i] = 0;
      if (frame[1] || frame[0] || n >= NODES) begin
        if (!cfg_seen_valid || cfg_seen_data != frame)
          fail($sformatf("cfg cycle %0d frame 0x%08h should pass unchanged, ring_out valid %0d data 0x%08h", rcycle, frame, cfg_seen_valid, cfg_seen_data));
        frame_state[acc_id[i]] = FRAME_PASSED;
        clear_track(i);
        count_pass++;
        return 1;
      end
      c = acc_cycle[i];
      busy_possible = node_busy[n] || node_answer_cycle[n] > c;
      busy_certain = busy_possible && c - node_take_cycle[n] <= 3;
      reset_overlap(acc_time[i], acc_time[i] + 100.0, reset_certain, reset_possible);
      if (cfg_seen_valid && cfg_seen_data == (frame | 30'd1)) begin
        if (!busy_possible && !reset_possible || acc_decision[i] == NODE_TAKES)
          fail($sformatf("cfg cycle %0d node %0d returned retry for 0x%08h while idle and out of reset", rcycle, n, frame));
        if (acc_reserve_added[i])
          reserve_drop_value(n - 1, frame[5:2], acc_reserve_new[i]);
        frame_state[acc_id[i]] = FRAME_RETRIED;
        if (acc_code_added[i])
          remove_code(frame);
        clear_track(i);
        count_retry++;
        return 1;
      end
      if (busy_certain || reset_certain || acc_decision[i] == NODE_BOUNCES)
        fail($sformatf("cfg cycle %0d node %0d took frame 0x%08h, expected retry (%s)", rcycle, n, frame,
                       busy_certain ? "node busy" : (reset_certain || !core_seen2 ? "core in reset" : "handshake still open")));
      node_decision[n] = acc_decision[i];
      node_reserve_added[n] = acc_reserve_added[i];
      if (node_busy[n])
        fail($sformatf("cfg cycle %0d node %0d took frame 0x%08h with an access already in flight", rcycle, n, frame));
      node_busy[n] = 1;
      node_take_cycle[n] = c;
      node_frame[n] = frame;
      node_id[n] = acc_id[i];
      move_track(i, 16 + n);
      frame_state[acc_id[i]] = FRAME_TAKEN;
      return 0;
    endfunction

    // Answers may use any free slot, in any order between nodes
    function void check_ring_out();
      if (!check_due_frame()) begin
        if (cfg_seen_valid)
          check_answer(cfg_seen_data);
        else if (cfg_seen_data != 0)
          fail($sformatf("cfg cycle %0d ring_out_data 0x%08h while ring_out_valid is low", rcycle, cfg_seen_data));
      end
      for (int n = 0; n < NODES; n++) begin
        if (node_busy[n] && rcycle - node_take_cycle[n] > 400) begin
          fail($sformatf("cfg cycle %0d node %0d never answered frame 0x%08h", rcycle, n, node_frame[n]));
          node_busy[n] = 0;
        end
      end
    endfunction

    // One rising edge of cfg_clk
    function void ring_edge(realtime now);
      bit reset_edge;
      if (ring_checking) begin
        if (cfg_seen_ready != out_ring_ready)
          fail($sformatf("cfg cycle %0d ring_in_ready dut %0d model %0d", rcycle, cfg_seen_ready, out_ring_ready));
        check_ring_out();
      end

      reset_edge = !crst_d3;
      if (eco) begin
        if (!reset_edge) begin
          for (int i = 0; i < 16; i++) begin
            bit [29:0] frame;
            frame = acc_frame[i];
            if (acc_valid[i] && acc_decision[i] == NODE_UNDECIDED && !frame[1] && !frame[0] && frame[28:25] >= 1
                && frame[28:25] < NODES && frame[24:18] == 5 && rcycle == acc_cycle[i] + frame[28:25])
              meet_node(i, now);
          end
        end
        link_ring_edge(now, reset_edge);
        core_seen2 = core_seen1;
        core_seen1 = level_before(rst_d3, slice_rst_was, slice_rst_at, now);
      end
      crst_d3 = cfg_in_scan_mode ? cfg_in_rst_n : crst_d2;
      crst_d2 = crst_d1;
      crst_d1 = cfg_in_rst_n;
      ring_accepted = 0;

      if (reset_edge) begin
        // frames in the ring and accesses in flight are lost
        for (int i = 0; i < 16; i++) begin
          if (acc_valid[i]) begin
            frame_state[acc_id[i]] = FRAME_LOST;
            count_lost++;
            if (acc_reserve_added[i])
              open_remove(acc_frame[i][28:25] - 1, acc_frame[i][5:2]);
          end
          acc_valid[i] = 0;
          clear_track(i);
        end
        // A node that lost an access may still be closing its handshake
        // on the clk side, so it may answer retry for a while.
        for (int n = 0; n < NODES; n++) begin
          if (node_busy[n] && node_reserve_added[n])
            open_remove(n - 1, node_frame[n][5:2]);
          node_reserve_added[n] = 0;
          if (node_busy[n]) begin
            frame_state[node_id[n]] = FRAME_LOST;
            count_lost++;
            node_answer_cycle[n] = rcycle + 30;
          end
          node_busy[n] = 0;
          clear_track(16 + n);
        end
        out_ring_ready = 0;
        ring_checking = 1;
      end
      else begin
        if (cfg_in_valid && out_ring_ready) begin
          int i;
          i = int'(rcycle % 16);
          if (acc_valid[i])
            fail("model: ring acceptance slot still in use");
          acc_valid[i] = 1;
          acc_frame[i] = cfg_in_data;
          acc_time[i] = now;
          acc_cycle[i] = rcycle;
          acc_id[i] = next_frame_id;
          acc_code_added[i] = 0;
          acc_decision[i] = NODE_UNDECIDED;
          acc_reserve_added[i] = 0;
          acc_reserve_new[i] = 0;
          frame_state[next_frame_id] = FRAME_IN_RING;
          if (cfg_in_data[29] && !cfg_in_data[1] && !cfg_in_data[0] && cfg_in_data[28:25] >= 1
              && cfg_in_data[28:25] <= 8 && cfg_in_data[24:18] < 4) begin
            acc_code_added[i] = add_code(cfg_in_data);
          end
          start_track(i, cfg_in_data);
          ring_accepted = 1;
          ring_last_id = next_frame_id;
          next_frame_id++;
        end
        out_ring_ready = 1;
      end
      rcycle++;
    endfunction

    // Nothing may be left in flight at the end of a test
    function void final_checks();
      for (int n = 0; n < NODES; n++) begin
        if (node_busy[n])
          fail($sformatf("node %0d still holds frame 0x%08h at the end", n, node_frame[n]));
      end
      for (int i = 0; i < 16; i++) begin
        if (acc_valid[i])
          fail($sformatf("frame 0x%08h still in the ring at the end", acc_frame[i]));
      end
    endfunction

  endclass

endpackage
