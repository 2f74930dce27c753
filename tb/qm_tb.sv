// Self-checking testbench of qm_top against the reference model
`timescale 1ns/1ps

module qm_tb;

  import qm_model::*;

  // Clocks
  real period_ns;
  bit clk;
  bit cfg_clk;
  longint tb_cycle;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock runs 0.3% slow so that its phase drifts across clk
  initial begin
    cfg_clk = 0;
    #3.3;
    forever #5.015 cfg_clk = ~cfg_clk;
  end

  // Pins
  logic rst_n;
  logic cfg_rst_n;
  logic scan_mode;
  logic [15:0] ing_valid;
  logic [143:0] ing_queue;
  wire [15:0] ing_ready;
  wire [15:0] ing_rsp_valid;
  wire [15:0] ing_rsp_drop;
  wire [303:0] ing_rsp_addr;
  logic [15:0] deq_valid;
  logic [79:0] deq_queue;
  wire [15:0] deq_ready;
  wire [15:0] deq_rsp_valid;
  wire [15:0] deq_rsp_empty;
  wire [303:0] deq_rsp_addr;
  wire [15:0] enq_valid;
  wire [79:0] enq_queue;
  logic ring_in_valid;
  logic [29:0] ring_in_data;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [29:0] ring_out_data;
  wire [59:0] scan_out;

  qm_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (60'd0),
    .scan_out        (scan_out),
    .ing0_req_valid  (ing_valid[3:0]),
    .ing0_req_ready  (ing_ready[3:0]),
    .ing0_req_queue  (ing_queue[35:0]),
    .ing0_rsp_valid  (ing_rsp_valid[3:0]),
    .ing0_rsp_drop   (ing_rsp_drop[3:0]),
    .ing0_rsp_addr   (ing_rsp_addr[75:0]),
    .ing1_req_valid  (ing_valid[7:4]),
    .ing1_req_ready  (ing_ready[7:4]),
    .ing1_req_queue  (ing_queue[71:36]),
    .ing1_rsp_valid  (ing_rsp_valid[7:4]),
    .ing1_rsp_drop   (ing_rsp_drop[7:4]),
    .ing1_rsp_addr   (ing_rsp_addr[151:76]),
    .ing2_req_valid  (ing_valid[11:8]),
    .ing2_req_ready  (ing_ready[11:8]),
    .ing2_req_queue  (ing_queue[107:72]),
    .ing2_rsp_valid  (ing_rsp_valid[11:8]),
    .ing2_rsp_drop   (ing_rsp_drop[11:8]),
    .ing2_rsp_addr   (ing_rsp_addr[227:152]),
    .ing3_req_valid  (ing_valid[15:12]),
    .ing3_req_ready  (ing_ready[15:12]),
    .ing3_req_queue  (ing_queue[143:108]),
    .ing3_rsp_valid  (ing_rsp_valid[15:12]),
    .ing3_rsp_drop   (ing_rsp_drop[15:12]),
    .ing3_rsp_addr   (ing_rsp_addr[303:228]),
    .egr0_deq_valid  (deq_valid[1:0]),
    .egr0_deq_ready  (deq_ready[1:0]),
    .egr0_deq_queue  (deq_queue[9:0]),
    .egr0_rsp_valid  (deq_rsp_valid[1:0]),
    .egr0_rsp_empty  (deq_rsp_empty[1:0]),
    .egr0_rsp_addr   (deq_rsp_addr[37:0]),
    .egr0_enq_valid  (enq_valid[1:0]),
    .egr0_enq_queue  (enq_queue[9:0]),
    .egr1_deq_valid  (deq_valid[3:2]),
    .egr1_deq_ready  (deq_ready[3:2]),
    .egr1_deq_queue  (deq_queue[19:10]),
    .egr1_rsp_valid  (deq_rsp_valid[3:2]),
    .egr1_rsp_empty  (deq_rsp_empty[3:2]),
    .egr1_rsp_addr   (deq_rsp_addr[75:38]),
    .egr1_enq_valid  (enq_valid[3:2]),
    .egr1_enq_queue  (enq_queue[19:10]),
    .egr2_deq_valid  (deq_valid[5:4]),
    .egr2_deq_ready  (deq_ready[5:4]),
    .egr2_deq_queue  (deq_queue[29:20]),
    .egr2_rsp_valid  (deq_rsp_valid[5:4]),
    .egr2_rsp_empty  (deq_rsp_empty[5:4]),
    .egr2_rsp_addr   (deq_rsp_addr[113:76]),
    .egr2_enq_valid  (enq_valid[5:4]),
    .egr2_enq_queue  (enq_queue[29:20]),
    .egr3_deq_valid  (deq_valid[7:6]),
    .egr3_deq_ready  (deq_ready[7:6]),
    .egr3_deq_queue  (deq_queue[39:30]),
    .egr3_rsp_valid  (deq_rsp_valid[7:6]),
    .egr3_rsp_empty  (deq_rsp_empty[7:6]),
    .egr3_rsp_addr   (deq_rsp_addr[151:114]),
    .egr3_enq_valid  (enq_valid[7:6]),
    .egr3_enq_queue  (enq_queue[39:30]),
    .egr4_deq_valid  (deq_valid[9:8]),
    .egr4_deq_ready  (deq_ready[9:8]),
    .egr4_deq_queue  (deq_queue[49:40]),
    .egr4_rsp_valid  (deq_rsp_valid[9:8]),
    .egr4_rsp_empty  (deq_rsp_empty[9:8]),
    .egr4_rsp_addr   (deq_rsp_addr[189:152]),
    .egr4_enq_valid  (enq_valid[9:8]),
    .egr4_enq_queue  (enq_queue[49:40]),
    .egr5_deq_valid  (deq_valid[11:10]),
    .egr5_deq_ready  (deq_ready[11:10]),
    .egr5_deq_queue  (deq_queue[59:50]),
    .egr5_rsp_valid  (deq_rsp_valid[11:10]),
    .egr5_rsp_empty  (deq_rsp_empty[11:10]),
    .egr5_rsp_addr   (deq_rsp_addr[227:190]),
    .egr5_enq_valid  (enq_valid[11:10]),
    .egr5_enq_queue  (enq_queue[59:50]),
    .egr6_deq_valid  (deq_valid[13:12]),
    .egr6_deq_ready  (deq_ready[13:12]),
    .egr6_deq_queue  (deq_queue[69:60]),
    .egr6_rsp_valid  (deq_rsp_valid[13:12]),
    .egr6_rsp_empty  (deq_rsp_empty[13:12]),
    .egr6_rsp_addr   (deq_rsp_addr[265:228]),
    .egr6_enq_valid  (enq_valid[13:12]),
    .egr6_enq_queue  (enq_queue[69:60]),
    .egr7_deq_valid  (deq_valid[15:14]),
    .egr7_deq_ready  (deq_ready[15:14]),
    .egr7_deq_queue  (deq_queue[79:70]),
    .egr7_rsp_valid  (deq_rsp_valid[15:14]),
    .egr7_rsp_empty  (deq_rsp_empty[15:14]),
    .egr7_rsp_addr   (deq_rsp_addr[303:266]),
    .egr7_enq_valid  (enq_valid[15:14]),
    .egr7_enq_queue  (enq_queue[79:70]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // Model and run settings
  block_model model;
  string test_name;
  string revision;
  bit eco;
  int seed;
  int unsigned random_state;
  bit started;
  bit low_total_ready;
  bit reserve_neutral;
  int last_latency [16];
  longint test_origin;

  // Workload figures, taken at the DUT pins
  longint window_start;
  longint window_end;
  int window_enq;
  int window_deq;
  int worst_enq_latency;
  int worst_deq_latency;
  longint enq_accept_cycle [16][$];
  longint deq_accept_cycle [16][$];
  int deq_accept_index [16][$];

  // Notice-to-read window: cycles from the ingress response that gives a
  // cell address to the dequeue response that returns it. A scheduler that
  // dequeues only on notices must never see it below NOTICE_WINDOW.
  // Dequeues sent before the notice are measured apart.
  localparam int NOTICE_WINDOW = 5;
  longint ing_answer_at [int];
  longint notice_at [16][32][$];
  int window_after_notice;
  int window_before_notice;
  int window_cells;
  int notice_same_cycle;

  // Addresses returned at the pins while logging is on
  bit logging;
  int ing_log [16][$];
  int deq_log [16][$];

  initial begin
    model = new();
    tb_cycle = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    scan_mode = 0;
    ing_valid = 0;
    ing_queue = 0;
    deq_valid = 0;
    deq_queue = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    window_start = -1;
    window_end = -1;
    window_enq = 0;
    window_deq = 0;
    worst_enq_latency = 0;
    worst_deq_latency = 0;
    window_after_notice = -1;
    window_before_notice = -1;
    window_cells = 0;
    notice_same_cycle = 0;
    logging = 0;
    traffic_on = 0;
    traffic_enq_percent = 0;
    traffic_deq_percent = 0;
    traffic_spread = 1;
    started = 0;
    test_origin = 0;
    low_total_ready = 0;
    reserve_neutral = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reseed();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    eco = revision == "eco";
    model.eco = eco;
  end

  function automatic void reseed();
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Outputs are sampled mid-cycle and compared at the next rising edge
  always @(negedge clk) begin
    model.seen_req_ready = ing_ready;
    model.seen_ing_valid = ing_rsp_valid;
    model.seen_ing_drop = ing_rsp_drop;
    model.seen_ing_addr = ing_rsp_addr;
    model.seen_deq_ready = deq_ready;
    model.seen_deq_valid = deq_rsp_valid;
    model.seen_deq_empty = deq_rsp_empty;
    model.seen_deq_addr = deq_rsp_addr;
    model.seen_enq_valid = enq_valid;
    model.seen_enq_queue = enq_queue;
    if (model.errors > 0) begin
      show_counts();
      $display("BENCH FAIL test %s stopped at cycle %0d after %0d mismatches", test_name, tb_cycle, model.errors);
      $finish;
    end
  end

  always @(posedge clk) begin
    model.in_rst_n = rst_n;
    model.in_scan_mode = scan_mode;
    model.in_ing_valid = ing_valid;
    model.in_ing_queue = ing_queue;
    model.in_deq_valid = deq_valid;
    model.in_deq_queue = deq_queue;
    model.core_edge($realtime);
    measure();
    tb_cycle++;
  end

  always @(negedge cfg_clk) begin
    model.cfg_seen_ready = ring_in_ready;
    model.cfg_seen_valid = ring_out_valid;
    model.cfg_seen_data = ring_out_data;
  end

  always @(posedge cfg_clk) begin
    model.cfg_in_rst_n = cfg_rst_n;
    model.cfg_in_scan_mode = scan_mode;
    model.cfg_in_valid = ring_in_valid;
    model.cfg_in_data = ring_in_data;
    model.ring_edge($realtime);
  end

  // Throughput and pin-to-pin latency from what the DUT returned
  task automatic measure();
    bit in_window;
    if (model.core_in_reset) begin
      low_total_ready = 0;
      for (int l = 0; l < 16; l++) begin
        enq_accept_cycle[l].delete();
        deq_accept_cycle[l].delete();
        deq_accept_index[l].delete();
        for (int i = 0; i < 32; i++)
          notice_at[l][i].delete();
      end
      ing_answer_at.delete();
      return;
    end
    in_window = tb_cycle >= window_start && tb_cycle < window_end;
    for (int k = 0; k < 16; k++) begin
      if (model.seen_enq_valid[k])
        notice_at[k][model.seen_enq_queue[5 * k +: 5]].push_back(tb_cycle);
    end
    for (int l = 0; l < 16; l++) begin
      if (model.seen_ing_valid[l] && !model.seen_ing_drop[l]) begin
        ing_answer_at[int'(model.seen_ing_addr[19 * l +: 19])] = tb_cycle;
        if (logging)
          ing_log[l].push_back(int'(model.seen_ing_addr[19 * l +: 19]));
      end
      if (model.seen_ing_valid[l] && enq_accept_cycle[l].size() > 0) begin
        longint accepted;
        accepted = enq_accept_cycle[l].pop_front();
        last_latency[l] = int'(tb_cycle - accepted);
        if (tb_cycle - accepted > worst_enq_latency)
          worst_enq_latency = int'(tb_cycle - accepted);
        if (in_window && !model.seen_ing_drop[l])
          window_enq++;
      end
      if (model.seen_deq_valid[l] && deq_accept_cycle[l].size() > 0) begin
        longint accepted;
        int index;
        accepted = deq_accept_cycle[l].pop_front();
        index = deq_accept_index[l].pop_front();
        if (tb_cycle - accepted > worst_deq_latency)
          worst_deq_latency = int'(tb_cycle - accepted);
        if (in_window && !model.seen_deq_empty[l])
          window_deq++;
        if (!model.seen_deq_empty[l])
          measure_read(l, index, accepted);
      end
      if (model.accepted_ing[l])
        enq_accept_cycle[l].push_back(tb_cycle);
      if (model.accepted_deq[l]) begin
        deq_accept_cycle[l].push_back(tb_cycle);
        deq_accept_index[l].push_back(int'(model.in_deq_queue[5 * l +: 5]));
      end
    end
  endtask

  // Cells of a queue leave in the order of their notices
  task automatic measure_read(int slot, int index, longint accepted);
    int address;
    int window;
    longint noticed;
    address = int'(model.seen_deq_addr[19 * slot +: 19]);
    if (logging)
      deq_log[slot].push_back(address);
    if (notice_at[slot][index].size() == 0 || !ing_answer_at.exists(address)) begin
      model.fail($sformatf("cycle %0d egress link %0d lane %0d returned 0x%05h with no notice or ingress response before it",
                           tb_cycle, slot / 2, slot % 2, address));
      return;
    end
    noticed = notice_at[slot][index].pop_front();
    window = int'(tb_cycle - ing_answer_at[address]);
    ing_answer_at.delete(address);
    window_cells++;
    if (accepted < noticed) begin
      if (window_before_notice < 0 || window < window_before_notice)
        window_before_notice = window;
      return;
    end
    if (accepted == noticed)
      notice_same_cycle++;
    if (window_after_notice < 0 || window < window_after_notice)
      window_after_notice = window;
    if (window < NOTICE_WINDOW)
      model.fail($sformatf("cycle %0d egress link %0d lane %0d returned 0x%05h %0d cycles after its ingress response, below %0d",
                           tb_cycle, slot / 2, slot % 2, address, window, NOTICE_WINDOW));
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL test %s watchdog at %0t", test_name, $realtime);
    $finish;
  end

  // Stimulus tasks

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int queue_of(int slice, int parity, int index);
    return slice * 64 + index * 2 + parity;
  endfunction

  function automatic bit offer_enq(int lane, int queue);
    if (ing_valid[lane])
      return 0;
    ing_valid[lane] = 1;
    ing_queue[9 * lane +: 9] = queue;
    return 1;
  endfunction

  function automatic bit offer_deq(int slot, int index);
    if (deq_valid[slot])
      return 0;
    deq_valid[slot] = 1;
    deq_queue[5 * slot +: 5] = index;
    return 1;
  endfunction

  // Requests stay on the pins until the DUT takes them
  task automatic next_cycle();
    @(negedge clk);
    for (int l = 0; l < 16; l++) begin
      if (model.accepted_ing[l]) begin
        ing_valid[l] = 0;
        ing_queue[9 * l +: 9] = 0;
      end
      if (model.accepted_deq[l]) begin
        deq_valid[l] = 0;
        deq_queue[5 * l +: 5] = 0;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    for (int i = 0; i < count; i++)
      next_cycle();
  endtask

  // Wait until every request has been taken and answered
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 16) begin
      next_cycle();
      if (ing_valid == 0 && deq_valid == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
  endtask

  task automatic wait_core_ready();
    while (!model.out_req_ready[0] || !model.out_deq_ready[0])
      next_cycle();
  endtask

  // Ring master

  function automatic bit [29:0] frame_of(bit write, int node, int register, bit [15:0] data);
    return {write, 4'(node), 7'(register), data, 2'b00};
  endfunction

  // Starts and returns at a falling edge of cfg_clk
  task automatic ring_send(bit [29:0] frame, output int id);
    ring_in_valid = 1;
    ring_in_data = frame;
    do
      @(negedge cfg_clk);
    while (!model.ring_accepted);
    id = model.ring_last_id;
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  task automatic ring_wait(int id, output int state);
    state = model.frame_state[id];
    while (state == FRAME_IN_RING || state == FRAME_TAKEN) begin
      @(negedge cfg_clk);
      state = model.frame_state[id];
    end
  endtask

  // Frames to distinct nodes go back to back, and retried ones are sent again
  task automatic ring_batch(bit [29:0] frames [$]);
    int ids [$];
    int state;
    while (frames.size() > 0) begin
      bit [29:0] again [$];
      ids.delete();
      @(negedge cfg_clk);
      foreach (frames[i]) begin
        int id;
        ring_send(frames[i], id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        ring_wait(ids[i], state);
        if (state == FRAME_RETRIED || state == FRAME_LOST)
          again.push_back(frames[i]);
      end
      frames = again;
    end
  endtask

  task automatic ring_access(bit write, int node, int register, bit [15:0] data, output bit [15:0] answer);
    int id;
    int state;
    state = FRAME_RETRIED;
    while (state == FRAME_RETRIED || state == FRAME_LOST) begin
      @(negedge cfg_clk);
      ring_send(frame_of(write, node, register, data), id);
      ring_wait(id, state);
    end
    answer = model.frame_answer[id][17:2];
  endtask

  task automatic ring_write_all(int register, bit [15:0] base);
    bit [29:0] frames [$];
    for (int n = 1; n <= 8; n++)
      frames.push_back(frame_of(1, n, register, base + 16'(n * 'h1111)));
    ring_batch(frames);
  endtask

  task automatic ring_read_all(int register);
    bit [29:0] frames [$];
    for (int n = 0; n <= 8; n++)
      frames.push_back(frame_of(0, n, register, 0));
    ring_batch(frames);
  endtask

  task automatic ring_read_codes();
    for (int r = 0; r < 5; r++)
      ring_read_all(r);
  endtask

  // The pages register of the top node and the free count of every slice,
  // read on an idle core after a reset. The model expects PAGES from each
  // slice, as the top reports it, so a slice built with another page count
  // fails here.
  task automatic check_free_counts();
    bit [29:0] frames [$];
    frames.push_back(frame_of(0, 0, 1, 0));
    for (int n = 1; n <= 8; n++)
      frames.push_back(frame_of(0, n, 4, 0));
    ring_batch(frames);
  endtask

  // Reset both domains, then learn PAGES from the top node
  task automatic start_up();
    bit [15:0] value;
    if (started)
      return;
    started = 1;
    #60;
    @(negedge clk);
    rst_n = 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    while (!model.out_ring_ready)
      @(negedge cfg_clk);
    ring_access(0, 0, 1, 0, value);
    if (value < 1536 || value > 2560)
      model.fail($sformatf("pages register reads %0d, outside 1536 to 2560", value));
    wait_core_ready();
    check_free_counts();
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      model.fail($sformatf("test %s did not reach its case: %s", test_name, what));
  endtask

  task automatic show_counts();
    $display("admitted %0d, dropped %0d/%0d/%0d (threshold/ring/page), last page to the even lane %0d, dequeued %0d, empty %0d, ring answers %0d, retries %0d",
             model.count_admitted, model.count_drop_threshold, model.count_drop_ring, model.count_drop_page, model.count_last_page_even,
             model.count_dequeued, model.count_empty, model.count_answer, model.count_retry);
  endtask

  function automatic string figure_or_none(int value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  task automatic finish_test();
    drain();
    wait_cycles(20);
    repeat (30) @(negedge cfg_clk);
    model.final_checks();
    @(negedge clk);
    @(negedge clk);
    if (model.errors == 0) begin
      show_counts();
      $display("notice-to-read window over %0d cells, minimum in cycles: %s for dequeues sent on or after the notice (%0d in its cycle), %s for dequeues sent before it",
               window_cells, figure_or_none(window_after_notice), notice_same_cycle, figure_or_none(window_before_notice));
      $display("test %s passed on the %s revision", test_name, revision);
    end
    else begin
      $display("BENCH FAIL test %s ended with %0d mismatches", test_name, model.errors);
      $finish;
    end
  endtask

  // Random traffic, used as a background by several tests
  bit traffic_on;
  int traffic_enq_percent;
  int traffic_deq_percent;
  int traffic_spread;

  task automatic random_cycle();
    for (int l = 0; l < 16; l++) begin
      if (!ing_valid[l] && chance(traffic_enq_percent)) begin
        int slice;
        int parity;
        slice = (l / 2 + random_below(traffic_spread)) % 8;
        parity = random_below(2);
        void'(offer_enq(l, queue_of(slice, parity, random_below(32))));
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (!deq_valid[k] && chance(traffic_deq_percent)) begin
        int index;
        index = random_below(32);
        for (int tries = 0; tries < 4; tries++) begin
          if (model.cells[queue_of(k / 2, k % 2, index)] > 0)
            break;
          index = random_below(32);
        end
        void'(offer_deq(k, index));
      end
    end
  endtask

  task automatic background_traffic();
    while (traffic_on) begin
      next_cycle();
      if (traffic_on)
        random_cycle();
    end
  endtask

  // Scripted operations at given cycles, for exact same-cycle cases
  typedef struct {
    int at;
    bit dequeue;
    int port;
    int target;
  } script_step;
  script_step script [$];

  function automatic void script_enq(int at, int lane, int queue);
    script_step step;
    step.at = at;
    step.dequeue = 0;
    step.port = lane;
    step.target = queue;
    script.push_back(step);
  endfunction

  function automatic void script_deq(int at, int queue);
    script_step step;
    step.at = at;
    step.dequeue = 1;
    step.port = 2 * (queue / 64) + queue % 2;
    step.target = (queue / 2) % 32;
    script.push_back(step);
  endfunction

  task automatic script_run();
    int last;
    last = 0;
    foreach (script[i])
      if (script[i].at > last)
        last = script[i].at;
    for (int n = 0; n <= last; n++) begin
      next_cycle();
      foreach (script[i]) begin
        if (script[i].at == n) begin
          bit taken;
          if (script[i].dequeue)
            taken = offer_deq(script[i].port, script[i].target);
          else
            taken = offer_enq(script[i].port, script[i].target);
          if (!taken)
            model.fail($sformatf("test %s: script step at %0d found its lane busy", test_name, n));
        end
      end
    end
    script.delete();
  endtask

  // Enqueue and dequeue whole runs of cells on one queue, one per cycle
  task automatic move_queue(int queue, int enqueues, int dequeues);
    int lane;
    int sent;
    lane = 2 * (queue / 64) + queue % 2;
    sent = 0;
    while (sent < enqueues) begin
      if (offer_enq(lane, queue))
        sent++;
      next_cycle();
    end
    wait_cycles(10);
    sent = 0;
    while (sent < dequeues) begin
      if (offer_deq(lane, (queue / 2) % 32))
        sent++;
      next_cycle();
    end
    drain();
  endtask

  task automatic clear_logs();
    for (int l = 0; l < 16; l++) begin
      ing_log[l].delete();
      deq_log[l].delete();
    end
  endtask

  // Both lanes of slice 0 ask for a page in one cycle
  task automatic grant_pair(int even_queue, int odd_queue, int cells);
    for (int i = 0; i < cells; i++) begin
      script_enq(i, 0, even_queue);
      script_enq(i, 1, odd_queue);
    end
    script_run();
    drain();
  endtask

  // Lowest page in lo to hi that some queue of slice 0 has at its head,
  // at offset 0, or -1
  function automatic int head_page_in(int lo, int hi);
    for (int page = lo; page <= hi; page++) begin
      if (queue_with_head(page) >= 0)
        return page;
    end
    return -1;
  endfunction

  // Frees a page of slice 0 that sits at the head of its queue
  task automatic free_head_page(int page);
    int queue;
    queue = queue_with_head(page);
    require(queue >= 0, $sformatf("page %0d at a queue head", page));
    if (queue < 0)
      return;
    for (int i = 0; i < 16; i++)
      script_deq(i, queue);
    script_run();
    drain();
  endtask

  // The word sums of words 8 to 11 decide where the second free page of
  // slice 0 lies. Pages 0 to 351 are taken, and pages are then freed so
  // that the two lowest free pages lie in words 0 to 7 and 8 to 9, then in
  // words 8 to 9 and 10, then in words 8 to 9 and 11, each time with more
  // free pages in the next word. Both lanes take a page in one cycle, and
  // the next pair shows that no other page was cleared with them.
  task automatic split_word_grants();
    int even_sink;
    int odd_sink;
    int sent;
    int low;
    int middle;
    int high;
    even_sink = queue_of(0, 0, 26);
    odd_sink = queue_of(0, 1, 26);
    sent = 0;
    while (sent < 176 * 16) begin
      if (ing_valid[1:0] == 0) begin
        void'(offer_enq(0, queue_of(0, 0, 20 + sent / 512)));
        void'(offer_enq(1, queue_of(0, 1, 20 + sent / 512)));
        sent++;
      end
      next_cycle();
    end
    drain();
    require(model.free_count[0] == model.pages - 352, "pages 0 to 351 held");

    low = head_page_in(0, 255);
    middle = head_page_in(256, 319);
    high = head_page_in(320, 351);
    free_head_page(low);
    free_head_page(middle);
    free_head_page(high);
    require(model.lowest_free(0) == low && (model.bitmap[0][8] | model.bitmap[0][9]) != 0 && model.bitmap[0][10] != 0,
            "one page free in words 0 to 7, one in words 8 and 9, and word 10 free");
    grant_pair(even_sink, odd_sink, 16);
    grant_pair(even_sink, odd_sink, 16);

    middle = head_page_in(256, 319);
    high = head_page_in(320, 351);
    free_head_page(middle);
    free_head_page(high);
    require(model.lowest_free(0) == middle && model.bitmap[0][10] != 0 && model.bitmap[0][11] != 0,
            "one page free in words 8 and 9, one in word 10, and word 11 free");
    grant_pair(even_sink, odd_sink, 16);
    while (model.bitmap[0][11] != 0)
      grant_pair(even_sink, odd_sink, 16);

    middle = head_page_in(256, 319);
    high = head_page_in(352, 383);
    free_head_page(middle);
    free_head_page(high);
    require(model.lowest_free(0) == middle && model.bitmap[0][10] == 0 && model.bitmap[0][11] != 0 && model.bitmap[0][12] != 0,
            "one page free in words 8 and 9, one in word 11, and word 12 free");
    grant_pair(even_sink, odd_sink, 16);
    grant_pair(even_sink, odd_sink, 1);
  endtask

  // The scheduler answers every notice with a dequeue in the cycle the
  // notice appears, the earliest it can
  task automatic read_on_notice();
    int start_count;
    start_count = notice_same_cycle;
    for (int round = 0; round < 3; round++) begin
      int index;
      index = 28 + round;
      for (int l = 0; l < 16; l++)
        void'(offer_enq(l, queue_of(l / 2, l % 2, index)));
      for (int n = 0; n < 14; n++) begin
        next_cycle();
        for (int k = 0; k < 16; k++) begin
          if (enq_valid[k] && enq_queue[5 * k +: 5] == index)
            void'(offer_deq(k, index));
        end
      end
      drain();
    end
    require(notice_same_cycle - start_count >= 48, "a dequeue in the cycle of every notice");
  endtask

  // Two enqueues of one queue in consecutive cycles with the tail at slot 3.
  // With last offset 15 the first opens slot 4 and the second follows it in
  // that page. With 14 the first fills the page and the second opens slot 4.
  // The tail word comes from the cache, or from the bank after four other
  // queues of the lane have pushed it out.
  task automatic page_cross_pairs();
    for (int variant = 0; variant < 4; variant++) begin
      int last;
      int lane;
      int queue;
      int cells;
      int at;
      int previous;
      int first;
      int second;
      last = variant % 2 == 0 ? 15 : 14;
      lane = 8;
      queue = queue_of(4, 0, 16 + variant);
      cells = 48 + last + 1;
      for (int i = 0; i < cells; i++)
        script_enq(i, lane, queue);
      at = cells;
      if (variant >= 2) begin
        for (int j = 0; j < 4; j++)
          script_enq(at + j, lane, queue_of(4, 0, 24 + j));
        at += 12;
      end
      script_enq(at, lane, queue);
      script_enq(at + 1, lane, queue);
      clear_logs();
      logging = 1;
      script_run();
      drain();
      require(ing_log[lane].size() >= 2, "responses of the page-crossing pair");
      if (ing_log[lane].size() < 2)
        continue;
      first = ing_log[lane][ing_log[lane].size() - 2];
      second = ing_log[lane][ing_log[lane].size() - 1];
      previous = ing_log[lane][cells - 1];
      if (last == 15) begin
        require(first % 16 == 0 && second == first + 1 && first / 16 != previous / 16,
                $sformatf("after offset 15 a new page at offset 0, then offset 1 (0x%05h, 0x%05h after 0x%05h)", first, second, previous));
      end
      else begin
        require(first == previous + 1 && first % 16 == 15 && second % 16 == 0 && second / 16 != first / 16,
                $sformatf("offset 15 of the old page, then offset 0 of a new one (0x%05h, 0x%05h after 0x%05h)", first, second, previous));
      end
      for (int i = 0; i < cells + 2; i++)
        script_deq(i, queue);
      script_run();
      drain();
      require(deq_log[lane].size() == cells + 2 && deq_log[lane][cells] == first && deq_log[lane][cells + 1] == second,
              "the page-crossing pair dequeued last, in order");
      logging = 0;
      clear_logs();
      drain_all();
    end
  endtask

  // Queues left with stale head and tail words in the banks, which keep
  // their contents through a core reset: three heads at slot 5, offset 7
  // (87 cells in and out) and two tails at slot 5. After the reset one cell
  // must come back from slot 0, offset 0 of its new page, and the page must
  // be freed with its sixteenth cell.
  task automatic stale_words_across_reset();
    int queues [5];
    int write_id;
    int idle_id;
    int busy_id;
    int state;
    bit [15:0] value;
    queues[0] = queue_of(2, 0, 6);
    queues[1] = queue_of(2, 1, 6);
    queues[2] = queue_of(5, 0, 3);
    queues[3] = queue_of(2, 0, 9);
    queues[4] = queue_of(5, 1, 9);
    move_queue(queues[0], 87, 87);
    move_queue(queues[1], 87, 87);
    move_queue(queues[2], 87, 87);
    move_queue(queues[3], 87, 0);
    move_queue(queues[4], 95, 40);
    for (int i = 0; i < 3; i++)
      require(model.head_slot[queues[i]] == 5 && model.head_offset[queues[i]] == 7, "head word at slot 5, offset 7");
    require(model.tail_slot[queues[3]] == 5 && model.tail_offset[queues[3]] == 6, "tail word at slot 5, offset 6");
    require(model.tail_slot[queues[4]] == 5 && model.tail_offset[queues[4]] == 14, "tail word at slot 5, offset 14");

    // A write that node 3 takes as the core goes into reset waits for the
    // reset to end. Frames to it and to the idle node 6 come back with
    // retry while the core is in reset.
    @(negedge cfg_clk);
    ring_send(frame_of(1, 3, 1, 16'h9abc), write_id);
    repeat (2) @(negedge cfg_clk);
    rst_n = 0;
    repeat (4) @(negedge cfg_clk);
    ring_send(frame_of(0, 6, 2, 0), idle_id);
    ring_send(frame_of(0, 3, 2, 0), busy_id);
    ring_wait(idle_id, state);
    require(state == FRAME_RETRIED, "retry from an idle node during core reset");
    ring_wait(busy_id, state);
    require(state == FRAME_RETRIED, "retry from a node holding an access during core reset");
    require(model.frame_state[write_id] == FRAME_TAKEN, "write taken by node 3 just before the reset");
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    ring_wait(write_id, state);
    require(state == FRAME_ANSWERED, "write taken before the reset answered with ack");
    ring_access(0, 3, 1, 0, value);
    require(value == 16'h9abc, $sformatf("write taken before the reset made after it (class_code_1 of slice 2 reads 0x%04h)", value));
    check_free_counts();

    foreach (queues[i]) begin
      int lane;
      lane = 2 * (queues[i] / 64) + queues[i] % 2;
      clear_logs();
      logging = 1;
      move_queue(queues[i], 1, 1);
      logging = 0;
      require(deq_log[lane].size() == 1 && ing_log[lane].size() == 1, "first cell after the reset returned");
      if (deq_log[lane].size() == 1 && ing_log[lane].size() == 1)
        require(deq_log[lane][0] == ing_log[lane][0] && deq_log[lane][0] % 16 == 0,
                $sformatf("queue %0d: first cell after the reset at offset 0 of its new page (enqueue 0x%05h, dequeue 0x%05h)",
                          queues[i], ing_log[lane][0], deq_log[lane][0]));
    end
    clear_logs();
    foreach (queues[i])
      move_queue(queues[i], 15, 15);
    ring_access(0, 3, 4, 0, value);
    require(value == model.pages, "slice 2 free count back to PAGES");
    ring_access(0, 6, 4, 0, value);
    require(value == model.pages, "slice 5 free count back to PAGES");
  endtask

  // Tests

  task automatic test_workload();
    int lag;
    int cycles;
    lag = 40;
    cycles = 3000;
    start_up();
    next_cycle();
    window_start = tb_cycle + 500;
    window_end = window_start + 2000;
    for (int n = 0; n < cycles; n++) begin
      for (int l = 0; l < 16; l++)
        void'(offer_enq(l, queue_of(l / 2, l % 2, (n + 3 * l) % 32)));
      if (n >= lag) begin
        for (int k = 0; k < 16; k++)
          void'(offer_deq(k, (n - lag + 3 * k) % 32));
      end
      next_cycle();
    end
    drain();
    $display("FIGURE enq_cells_per_kcycle %0d", window_enq * 1000 / 2000);
    $display("FIGURE deq_cells_per_kcycle %0d", window_deq * 1000 / 2000);
    $display("FIGURE enq_latency_cycles %0d", worst_enq_latency);
    $display("FIGURE deq_latency_cycles %0d", worst_deq_latency);
    require(model.count_drop_threshold + model.count_drop_ring + model.count_drop_page == 0, "no drops");
    require(model.count_empty == 0, "no empty dequeues");
    require(model.count_grant_wait == 0, "no stalls");
    finish_test();
  endtask

  task automatic test_contention();
    start_up();

    // every lane on one slot
    for (int n = 0; n < 300; n++) begin
      next_cycle();
      for (int l = 0; l < 16; l++)
        void'(offer_enq(l, queue_of(0, 0, random_below(32))));
      void'(offer_deq(0, random_below(32)));
    end

    // four lanes per slot
    for (int n = 0; n < 300; n++) begin
      next_cycle();
      for (int l = 0; l < 16; l++) begin
        int slot;
        slot = ((l / 4) * 5) % 16;
        if (chance(80))
          void'(offer_enq(l, queue_of(slot / 2, slot % 2, random_below(8))));
      end
      for (int k = 0; k < 16; k++)
        void'(offer_deq(k, random_below(8)));
    end

    // bursts onto three slots
    for (int n = 0; n < 600; n++) begin
      int slots [3];
      next_cycle();
      slots = '{3, 4, 9};
      for (int l = 0; l < 16; l++) begin
        if (chance((n / 50) % 2 == 0 ? 90 : 30)) begin
          int slot;
          slot = slots[random_below(3)];
          void'(offer_enq(l, queue_of(slot / 2, slot % 2, random_below(4))));
        end
      end
      for (int k = 0; k < 16; k++)
        if (chance(70))
          void'(offer_deq(k, random_below(4)));
    end

    require(model.count_lane_full > 0, "a full lane buffer");
    require(model.count_grant_wait > 0, "a lane waiting for its slot");
    finish_test();
  endtask

  // Each lane fills the queues of its own slot one after another
  task automatic fill_in_order(int cycles);
    int sent [16];
    for (int l = 0; l < 16; l++)
      sent[l] = 0;
    for (int n = 0; n < cycles; n++) begin
      next_cycle();
      for (int l = 0; l < 16; l++) begin
        if (offer_enq(l, queue_of(l / 2, l % 2, (sent[l] / 512) % 32)))
          sent[l]++;
      end
    end
  endtask

  // Round robin over the queues that still have room, until no page is left
  task automatic top_up(int max_cycles);
    int cursor [16];
    int spare;
    for (int l = 0; l < 16; l++)
      cursor[l] = l;
    for (int n = 0; n < max_cycles; n++) begin
      next_cycle();
      spare = 0;
      for (int s = 0; s < 8; s++)
        spare += model.free_count[s];
      if (spare == 0)
        break;
      for (int l = 0; l < 16; l++) begin
        int q;
        q = queue_of(l / 2, l % 2, cursor[l] % 32);
        for (int tries = 0; tries < 32; tries++) begin
          if (model.held[q] < 32 || model.tail_offset[q] != 15)
            break;
          cursor[l]++;
          q = queue_of(l / 2, l % 2, cursor[l] % 32);
        end
        if (offer_enq(l, q))
          cursor[l]++;
      end
    end
  endtask

  // Slice 0 page held at the head offset 0 of some queue, or -1
  function automatic int queue_with_head(int page);
    for (int i = 0; i < 32; i++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int q;
        int slot;
        q = queue_of(0, parity, i);
        slot = model.never_deq[q] ? 0 : model.head_slot[q];
        if (model.held[q] > 0 && model.ring_page[q][slot] == page && (model.never_deq[q] || model.head_offset[q] == 0))
          return q;
      end
    end
    return -1;
  endfunction

  // Cells that take a queue to 32 pages with its tail page full
  function automatic int room_of(int queue);
    return model.held[queue] == 0 ? 512 : (32 - model.held[queue]) * 16 + 15 - model.tail_offset[queue];
  endfunction

  // Slice 0 must be full. For every pair of neighbouring pages (x, x + 1) of
  // one bitmap word, exactly those two of the word are freed and then
  // granted to both lanes in one cycle, so every node of the word's search
  // tree sees its two lowest free pages split between its halves. Page x
  // comes back from the odd sink queue, which holds it alone, and x + 1 from
  // whichever queue has it at its head.
  //
  // At 2,048 pages a full slice has every ring full, so the sinks are
  // emptied first. Their pages lie above the word and stay free through the
  // walk, and every queue of slice 0 is filled to 32 pages after it.
  task automatic walk_word_pairs(int word, int even_sink, int odd_sink);
    int base;
    int parked;
    int sinks [2];
    int index [2];
    int left [2];
    base = word * 32;

    // sinks emptied
    sinks = '{even_sink, odd_sink};
    left = '{model.cells[even_sink], model.cells[odd_sink]};
    while (left[0] + left[1] > 0) begin
      for (int k = 0; k < 2; k++) begin
        if (left[k] > 0 && offer_deq(k, (sinks[k] / 2) % 32))
          left[k]--;
      end
      next_cycle();
    end
    drain();
    parked = model.free_count[0];
    require(parked == 0 || model.lowest_free(0) >= base + 32, $sformatf("pages of the sinks above word %0d", word));

    for (int x = 0; x < 31; x++) begin
      int source;
      int count;
      source = queue_with_head(base + x + 1);
      require(source >= 0, $sformatf("page %0d at a queue head", base + x + 1));
      if (source < 0)
        return;
      if (x == 0) begin
        count = queue_with_head(base);
        require(count >= 0, $sformatf("page %0d at a queue head", base));
        if (count < 0)
          return;
        for (int i = 0; i < 16; i++)
          script_deq(i, count);
      end
      else begin
        for (int i = 0; i < 16; i++)
          script_deq(i, odd_sink);
      end
      for (int i = 0; i < 16; i++)
        script_deq(i + (source % 2 == 1 ? 16 : 0), source);
      script_run();
      drain();
      require(model.free_count[0] == parked + 2, $sformatf("pages %0d and %0d alone free in word %0d", base + x, base + x + 1, word));
      script_enq(0, 0, even_sink);
      script_enq(0, 1, odd_sink);
      for (int i = 1; i < 16; i++) begin
        script_enq(i, 0, even_sink);
        script_enq(i, 1, odd_sink);
      end
      script_run();
      drain();
    end

    // slice 0 full again
    if (parked == 0)
      return;
    for (int lane = 0; lane < 2; lane++) begin
      index[lane] = 0;
      left[lane] = room_of(queue_of(0, lane, 0));
    end
    while (index[0] < 32 || index[1] < 32) begin
      for (int lane = 0; lane < 2; lane++) begin
        while (left[lane] == 0 && index[lane] < 32) begin
          index[lane]++;
          if (index[lane] < 32)
            left[lane] = room_of(queue_of(0, lane, index[lane]));
        end
        if (left[lane] > 0 && offer_enq(lane, queue_of(0, lane, index[lane])))
          left[lane]--;
      end
      next_cycle();
    end
    drain();
    require(model.free_count[0] == 0, "slice 0 full again after the walk");
  endtask

  // Every queue of every slot empties, and each slice's free count is read
  task automatic drain_all();
    int index [16];
    int left [16];
    bit busy;
    for (int k = 0; k < 16; k++) begin
      index[k] = 0;
      left[k] = model.cells[queue_of(k / 2, k % 2, 0)];
    end
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int k = 0; k < 16; k++) begin
        while (left[k] == 0 && index[k] < 31) begin
          index[k]++;
          left[k] = model.cells[queue_of(k / 2, k % 2, index[k])];
        end
        if (left[k] > 0) begin
          busy = 1;
          if (offer_deq(k, index[k]))
            left[k]--;
        end
      end
      next_cycle();
    end
    drain();
    ring_read_all(4);
  endtask

  // Each slot takes its queues one at a time to 32 pages with the tail page
  // full and offers two cells more that the ring must drop. A queue is
  // drained only once most pages of its slice are held, so the grants
  // run up through most of the bitmap after drain_all has freed it.
  task automatic fill_every_ring();
    int index [16];
    int left [16];
    int drops_then;
    int lag;
    int drain_index [16][$];
    int drain_left [16][$];
    bit busy;
    drops_then = model.count_drop_ring;
    lag = model.pages / 64 - 4;
    for (int l = 0; l < 16; l++) begin
      index[l] = 0;
      left[l] = -1;
    end
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int l = 0; l < 16; l++) begin
        int q;
        if (index[l] < 32) begin
          busy = 1;
          q = queue_of(l / 2, l % 2, index[l]);
          if (left[l] < 0) begin
            if (model.held[q] == 0)
              left[l] = 512;
            else
              left[l] = (32 - model.held[q]) * 16 + 15 - model.tail_offset[q];
            drain_index[l].push_back(index[l]);
            drain_left[l].push_back(model.cells[q] + left[l]);
            left[l] += 2;
          end
          if (offer_enq(l, q)) begin
            left[l]--;
            if (left[l] == 0) begin
              index[l]++;
              left[l] = -1;
            end
          end
        end
        if (drain_index[l].size() > lag) begin
          busy = 1;
          if (offer_deq(l, drain_index[l][0])) begin
            drain_left[l][0]--;
            if (drain_left[l][0] == 0) begin
              void'(drain_index[l].pop_front());
              void'(drain_left[l].pop_front());
            end
          end
        end
      end
      next_cycle();
    end
    drain();
    require(model.count_drop_ring - drops_then >= 2 * 512, "a ring drop at 32 pages on every queue");
    ring_read_all(4);
  endtask

  // Class codes of the full test's fill, register by register
  function automatic bit [15:0] fill_codes(int slice, int register);
    bit [15:0] value;
    value = register == 2 ? 16'hff33 : 16'hffff;
    if (slice > 0 && register == slice / 2)
      value &= ~(16'hff << (8 * (slice % 2)));
    return value;
  endfunction

  task automatic test_full();
    bit [15:0] value;
    bit [29:0] frames [$];
    int count_then;
    int last_then;
    int a_queue;
    int b_queue;
    start_up();

    // Code 15 everywhere except two classes in each of slices 1 to 7, at
    // code 0, so that slice 0 can run out of pages. Slice s drops classes 2s
    // and 2s + 1, so that queues of every class from 2 to 15 climb to a low
    // threshold and stop on their pages held. Classes 8 and 9 take code 3,
    // whose threshold (total >> 5) stays above 32 while queues 20 fill late
    // in the fill, where code 2 would drop them. The writes overlap the start
    // of the fill, where the total is far above any threshold.
    fork
      begin
        for (int r = 0; r < 4; r++) begin
          frames.delete();
          for (int n = 1; n <= 8; n++)
            frames.push_back(frame_of(1, n, r, fill_codes(n - 1, r)));
          ring_batch(frames);
        end
      end
      fill_in_order(model.pages > 2048 ? 512 * 32 : model.pages * 8);
    join

    // more cells for queues already at 32 pages
    for (int n = 0; n < 64; n++) begin
      for (int l = 0; l < 16; l++)
        void'(offer_enq(l, queue_of(l / 2, l % 2, n % 4)));
      next_cycle();
    end
    drain();
    require(model.count_drop_threshold > 0, "code 0 drops");
    require(model.count_drop_ring > 0, "full rings");
    if (model.pages <= 2048)
      require(model.free_count[0] == 0, "slice 0 out of pages");
    ring_read_all(4);
    ring_read_all(0);
    if (model.pages <= 2048)
      walk_word_pairs(34, queue_of(0, 0, 30), queue_of(0, 1, 30));

    // one free page elsewhere, so the threshold lets slice 0 through
    for (int i = 0; i < 16; i++) begin
      next_cycle();
      void'(offer_deq(15, 0));
    end
    drain();

    // Even lane takes the last page, odd lane is dropped for want of one.
    // Each queue's page-ending dequeue lowers its pages held in D1, a cycle
    // before D2 frees the page, so at 2,048 pages, with every ring full, both
    // queues have ring room while only the first queue's page is free.
    a_queue = queue_of(0, 0, 0);
    b_queue = queue_of(0, 1, 0);
    if (model.pages <= 2048)
      require(model.free_count[0] == 0 && model.held[a_queue] == 32 && model.held[b_queue] == 32
              && model.tail_offset[a_queue] == 15 && model.tail_offset[b_queue] == 15,
              "slice 0 full, with queues 0 and 1 at 32 pages and their tail pages full");
    for (int i = 0; i < 16; i++) begin
      script_deq(i, a_queue);
      script_deq(i + 1, b_queue);
    end
    script_enq(15, 0, a_queue);
    script_enq(15, 1, b_queue);
    script_enq(16, 1, b_queue);
    script_enq(17, 1, b_queue);
    count_then = model.count_drop_page_odd;
    last_then = model.count_last_page_even;
    script_run();
    drain();
    if (model.pages <= 2048)
      require(model.count_drop_page_odd > count_then, "odd lane dropped with one page left");
    if (model.pages <= 2048)
      require(model.count_last_page_even > last_then, "even lane granted the last free page in the cycle the odd lane was dropped");
    if (model.count_last_page_even > last_then)
      $display("last free page of slice 0 to queue %0d in cycle %0d, queue %0d dropped for want of a page, at %0d pages",
               model.last_page_even_queue, model.last_page_cycle, model.last_page_odd_queue, model.pages);

    // Pages freed in words far apart, then granted to both lanes at once,
    // lowest first
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < 8; s++) begin
        for (int j = 0; j < 3; j++) begin
          script_deq(i + 16 * j, queue_of(s, 0, 1 + 8 * j));
          script_deq(i + 16 * j, queue_of(s, 1, 5 + 8 * j));
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      for (int l = 0; l < 16; l++)
        script_enq(60 + j, l, queue_of(l / 2, l % 2, (l % 2 == 0 ? 1 : 5) + 8 * j));
    end
    script_run();
    drain();

    // Top everything up so that the total reaches zero. The classes that
    // slices 1 to 7 dropped go to code 15, since under code 3 at a low total
    // classes 8 and 9 of slice 4 could not fill.
    frames.delete();
    for (int n = 2; n <= 8; n++)
      frames.push_back(frame_of(1, n, (n - 1) / 2, 16'hffff));
    ring_batch(frames);
    top_up(1200);
    drain();
    ring_read_all(0);

    // The total goes from 0 to 1 when one page is freed, and admission must
    // see it exactly five cycles after the bitmap change
    if (model.current_total == 0) begin
      count_then = model.count_admitted;
      for (int i = 0; i < 16; i++)
        script_deq(i, queue_of(2, 0, 9));
      for (int i = 10; i < 40; i++)
        script_enq(i, 4, queue_of(2, 0, 9));
      script_run();
      drain();
      require(model.count_admitted > count_then, "admission after the total left zero");
    end
    else if (model.pages <= 2048)
      require(0, "free total of zero");
    else
      $display("note: PAGES %0d leaves free pages when every ring is full; the zero-total case was not run", model.pages);

    // one cell from every queue, some of them holding 512
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 16; k++)
        void'(offer_deq(k, i));
      next_cycle();
    end
    drain();
    drain_all();
    fill_every_ring();
    if (model.pages <= 2048)
      require(model.count_drop_page > 0, "drops for want of a free page");
    finish_test();
  endtask

  task automatic test_core_reset();
    int id;
    start_up();
    stale_words_across_reset();
    for (int r = 0; r < 4; r++)
      ring_write_all(r, 16'h4321 + 16'(r));
    traffic_on = 1;
    traffic_enq_percent = 60;
    traffic_deq_percent = 60;
    traffic_spread = 8;
    fork
      background_traffic();
      begin
        ring_read_codes();
        wait_cycles(200);

        // a read taken just before the reset is carried out after it
        @(negedge cfg_clk);
        ring_send(frame_of(0, 3, 1, 0), id);
        repeat (2) @(negedge cfg_clk);
        traffic_on = 0;
      end
    join
    rst_n = 0;

    // Frames go to every node while the core is in reset, and every lane
    // holds a request into the first cycle after it
    fork
      begin
        wait_cycles(240);
        for (int l = 0; l < 16; l++) begin
          void'(offer_enq(l, queue_of(l / 2, l % 2, 0)));
          void'(offer_deq(l, 0));
        end
        rst_n = 1;
        wait_core_ready();
        require(ing_valid == 16'hffff && deq_valid == 16'hffff, "requests waiting at the end of reset");
        next_cycle();
        require(ing_valid == 0 && deq_valid == 0, "requests taken in the first ready cycle");
      end
      begin
        repeat (6) @(negedge cfg_clk);
        ring_read_all(1);
      end
    join

    // every queue again after the reset
    for (int i = 1; i < 32; i++) begin
      for (int l = 0; l < 16; l++)
        void'(offer_enq(l, queue_of(l / 2, l % 2, i)));
      next_cycle();
    end
    wait_cycles(4);
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 16; k++)
        void'(offer_deq(k, i % 32));
      next_cycle();
    end
    drain();
    ring_read_codes();
    require(model.count_first_enqueue >= 512, "first enqueue of every queue after reset");
    require(model.count_retry > 0, "retry during core reset");

    // In scan mode the reset pin reaches the distribution register directly
    scan_mode = 1;
    wait_cycles(4);
    for (int l = 0; l < 16; l++)
      void'(offer_enq(l, queue_of(l / 2, l % 2, 5)));
    next_cycle();
    core_reset(6);
    for (int l = 0; l < 16; l++)
      void'(offer_enq(l, queue_of(l / 2, l % 2, 7)));
    wait_core_ready();
    drain();
    scan_mode = 0;
    finish_test();
  endtask

  task automatic test_ring_reset();
    int id;
    int state;
    start_up();
    for (int r = 0; r < 4; r++)
      ring_write_all(r, 16'h1357 + 16'(r));
    traffic_on = 1;
    traffic_enq_percent = 70;
    traffic_deq_percent = 70;
    traffic_spread = 8;
    fork
      background_traffic();
      begin
        ring_read_codes();

        // frames in flight when the ring reset arrives
        @(negedge cfg_clk);
        for (int n = 0; n <= 8; n++)
          ring_send(frame_of(0, n, n == 0 ? 1 : 2, 0), id);
        ring_send(frame_of(1, 6, 2, 16'h2468), id);
        ring_send(frame_of(0, 12, 5, 16'h0bad), id);
        cfg_rst_n = 0;

        // a frame offered across the reset is taken at the first ready edge
        while (model.out_ring_ready)
          @(negedge cfg_clk);
        ring_in_valid = 1;
        ring_in_data = frame_of(0, 2, 3, 0);
        repeat (8) @(negedge cfg_clk);
        cfg_rst_n = 1;
        do
          @(negedge cfg_clk);
        while (!model.ring_accepted);
        id = model.ring_last_id;
        ring_in_valid = 0;
        ring_in_data = 0;
        ring_wait(id, state);
        require(state == FRAME_ANSWERED, "frame offered across the reset answered");
        ring_read_codes();
        ring_read_all(7);
        traffic_on = 0;
      end
    join
    require(model.count_lost > 0, "frames lost in the ring reset");
    finish_test();
  endtask

  task automatic test_registers();
    bit [15:0] value;
    bit [29:0] frames [$];
    int id;
    int state;
    start_up();
    traffic_on = 1;
    traffic_enq_percent = 30;
    traffic_deq_percent = 25;
    traffic_spread = 8;
    fork
      background_traffic();
      begin
        // a read of slice 2 and a write of slice 5 in consecutive cycles
        begin
          int read_id;
          int write_id;
          longint read_at;
          @(negedge cfg_clk);
          ring_send(frame_of(0, 3, 2, 0), read_id);
          read_at = model.rcycle;
          ring_send(frame_of(1, 6, 2, 16'h9a9b), write_id);
          require(model.rcycle == read_at + 1, "frames accepted in consecutive cycles");
          ring_wait(read_id, state);
          require(state == FRAME_ANSWERED && model.frame_answer[read_id][17:2] == 16'h8888, "read of slice 2 answered with its reset value");
          ring_wait(write_id, state);
          require(state == FRAME_ANSWERED && model.frame_answer[write_id][1], "write of slice 5 acknowledged");
          ring_access(0, 6, 2, 0, value);
          require(value == 16'h9a9b, $sformatf("slice 5 class_code_2 reads 0x%04h after the write", value));
        end

        // reset values, then every register written and read back
        for (int r = 0; r < 16; r++)
          ring_read_all(r);
        for (int r = 32; r < 128; r *= 2)
          ring_read_all(r);
        ring_read_all(127);
        for (int r = 0; r < 7; r++) begin
          frames.delete();
          for (int n = 0; n <= 8; n++)
            frames.push_back(frame_of(1, n, r, 16'h5a00 + 16'(n * 16 + r)));
          ring_batch(frames);
        end
        frames.delete();
        for (int n = 0; n <= 8; n++)
          frames.push_back(frame_of(1, n, 100 + n, 16'hffff));
        ring_batch(frames);
        for (int r = 0; r < 7; r++)
          ring_read_all(r);
        ring_read_all(100);

        // node numbers past the last slice, and frames already answered
        frames.delete();
        for (int n = 9; n < 16; n++) begin
          frames.push_back(frame_of(0, n, 0, 16'(n)));
          frames.push_back(frame_of(1, n, 1, 16'(n)));
        end
        frames.push_back(frame_of(0, 2, 0, 0) | 30'd2);
        frames.push_back(frame_of(1, 3, 0, 16'h1111) | 30'd1);
        frames.push_back(frame_of(0, 0, 1, 0) | 30'd3);
        ring_batch(frames);

        // two frames to one node back to back: the second must be retried
        for (int n = 0; n <= 8; n++) begin
          @(negedge cfg_clk);
          ring_send(frame_of(0, n, 0, 0), id);
          ring_send(frame_of(1, n, 1, 16'h7777), id);
          ring_wait(id, state);
          require(state == FRAME_RETRIED, "retry of a second frame to a busy node");
          repeat (40) @(negedge cfg_clk);
        end

        // a full ring: answers wait for a gap
        @(negedge cfg_clk);
        for (int i = 0; i < 40; i++)
          ring_send(frame_of(0, i % 13, i % 6, 0), id);
        repeat (60) @(negedge cfg_clk);
        for (int r = 0; r < 5; r++)
          ring_read_all(r);
        traffic_on = 0;
      end
    join
    drain();
    ring_read_all(0);
    ring_read_all(4);
    finish_test();
  endtask

  task automatic test_first_use();
    start_up();

    // same cycle on a never-used queue: empty, then the cell at slot 0
    script_enq(0, 6, queue_of(3, 0, 7));
    script_deq(2, queue_of(3, 0, 7));
    script_enq(0, 7, queue_of(3, 1, 7));
    script_deq(3, queue_of(3, 1, 7));
    script_run();
    drain();

    // every queue: dequeue while empty, one cell in, out, and empty again
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 32; i++) begin
        for (int k = 0; k < 16; k++)
          void'(offer_deq(k, i));
        next_cycle();
      end
      for (int i = 0; i < 32; i++) begin
        for (int l = 0; l < 16; l++)
          void'(offer_enq(l, queue_of(l / 2, l % 2, (i + l) % 32)));
        next_cycle();
      end
      wait_cycles(8);
      for (int i = 0; i < 64; i++) begin
        for (int k = 0; k < 16; k++)
          void'(offer_deq(k, i % 32));
        next_cycle();
      end
      for (int i = 0; i < 32; i++) begin
        for (int l = 0; l < 16; l++)
          void'(offer_enq(l, queue_of(l / 2, l % 2, i)));
        next_cycle();
      end
      drain();
      require(model.count_first_dequeue >= 512 * (pass + 1), "first dequeue of every queue");
      if (pass == 0) begin
        core_reset(12);
        wait_core_ready();
        check_free_counts();
      end
    end
    require(model.count_same_cycle_empty > 0, "same-cycle enqueue and empty dequeue");
    finish_test();
  endtask

  task automatic test_short_queue();
    start_up();

    // every slot keeps one queue at 1 to 3 cells for 60 pages, the level
    // changing every 320 cycles
    begin
      int leave_at [16][$];
      for (int n = 0; n < 960; n++) begin
        next_cycle();
        for (int l = 0; l < 16; l++) begin
          int index;
          index = (l * 5) % 32;
          if (offer_enq(l, queue_of(l / 2, l % 2, index)))
            leave_at[l].push_back(n + 3 + (l + n / 320) % 3);
          if (leave_at[l].size() > 0 && leave_at[l][0] <= n) begin
            if (offer_deq(l, index))
              void'(leave_at[l].pop_front());
          end
        end
      end
    end
    drain();

    // irregular arrivals, each cell leaving 3 to 6 cycles later
    begin
      int leave_at [16][$];
      for (int n = 0; n < 900; n++) begin
        next_cycle();
        for (int l = 0; l < 16; l++) begin
          int index;
          index = (l * 5 + 1) % 32;
          if (chance(60) && offer_enq(l, queue_of(l / 2, l % 2, index)))
            leave_at[l].push_back(n + 3 + random_below(4));
          if (leave_at[l].size() > 0 && leave_at[l][0] <= n) begin
            if (offer_deq(l, index))
              void'(leave_at[l].pop_front());
          end
        end
      end
    end
    drain();
    require(model.count_ring_wrap > 0, "a ring wrapping to slot 0");
    finish_test();
  endtask

  task automatic test_back_to_back();
    start_up();
    page_cross_pairs();

    // 40 cells in consecutive cycles, then 40 dequeues in consecutive cycles
    for (int start = 0; start < 3; start++) begin
      for (int n = 0; n < 40; n++) begin
        for (int l = 0; l < 16; l++)
          void'(offer_enq(l, queue_of(l / 2, l % 2, start)));
        next_cycle();
      end
      wait_cycles(6);
      for (int n = 0; n < 40 + 13 * start; n++) begin
        for (int k = 0; k < 16; k++)
          void'(offer_deq(k, start));
        next_cycle();
      end
      drain();
    end

    // enqueue and dequeue streams on one queue together
    for (int n = 0; n < 200; n++) begin
      for (int l = 0; l < 16; l++)
        void'(offer_enq(l, queue_of(l / 2, l % 2, 9)));
      if (n >= 5 + n % 3) begin
        for (int k = 0; k < 16; k++)
          void'(offer_deq(k, 9));
      end
      next_cycle();
    end
    drain();

    // two lanes take turns on one queue
    for (int n = 0; n < 200; n++) begin
      for (int l = 0; l < 16; l++) begin
        int slot;
        slot = l % 8 * 2 + (l / 8);
        void'(offer_enq(l, queue_of(slot / 2, slot % 2, 12)));
      end
      if (n > 20) begin
        for (int k = 0; k < 16; k++)
          void'(offer_deq(k, 12));
      end
      next_cycle();
    end
    drain();
    finish_test();
  endtask

  task automatic test_same_cycle();
    int offsets [2];
    offsets = '{5, 15};
    start_up();
    split_word_grants();
    read_on_notice();

    // A queue with one cell at offset 5 or 15 (or none), then an enqueue
    // whose E1 lands from two cycles before to two cycles after the D1 of
    // a dequeue. Each case has its own slot.
    for (int round = 0; round < 2; round++) begin
      for (int o = 0; o < 2; o++) begin
        for (int delta = -2; delta <= 2; delta++) begin
          int slot;
          int lane;
          int q;
          int keep;
          slot = o * 8 + delta + 2 + (round == 1 ? 5 : 0);
          slot = slot % 16;
          lane = slot;
          q = queue_of(slot / 2, slot % 2, 3 + round + 4 * o);
          keep = round;
          for (int i = 0; i <= offsets[o]; i++)
            script_enq(i, lane, q);
          for (int i = 0; i < offsets[o] + keep; i++)
            script_deq(30 + i, q);
          script_enq(60, lane, q);
          script_deq(62 + delta, q);
          script_deq(70, q);
          script_deq(71, q);
        end
      end
      script_run();
      drain();
    end
    require(model.count_same_cycle_mid > 0, "same-cycle pair at offset 5");
    require(model.count_same_cycle_last > 0, "same-cycle pair at offset 15");
    require(model.count_same_cycle_empty > 0, "same-cycle pair on an empty queue");
    finish_test();
  endtask

  task automatic test_random();
    start_up();
    random_body();
    finish_test();
  endtask

  task automatic random_body();
    bit [15:0] value;
    longint cycles;
    cycles = test_origin + 3000;
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          next_cycle();
          if (n % 250 == 0) begin
            traffic_enq_percent = 20 + random_below(81);
            traffic_deq_percent = 20 + random_below(81);
            traffic_spread = 1 + random_below(8);
          end
          if (seed % 2 == 0 && n % 1000 == 700) begin
            rst_n = 0;
            wait_cycles(8 + random_below(40));
            rst_n = 1;
          end
          random_cycle();
        end
      end
      begin
        while (tb_cycle < cycles) begin
          int node;
          int register;
          node = random_below(10);
          register = random_below(6);
          if (seed % 2 == 0 && random_below(40) == 0) begin
            @(negedge cfg_clk);
            cfg_rst_n = 0;
            repeat (4 + random_below(6)) @(negedge cfg_clk);
            cfg_rst_n = 1;
          end
          begin
            bit write;
            bit [15:0] data;
            write = chance(30);
            data = 16'(random_next());
            if (reserve_neutral && register == 5)
              data[3:0] = 0;
            ring_access(write, node, register, data, value);
          end
          repeat (random_below(20)) @(negedge cfg_clk);
        end
      end
    join
  endtask

  // Reserved minimum (ECO revision)

  // Queues of slice 0 that the low-total tests use, with the cells each
  // gets before the rest of the block is filled. The even ones are on
  // ingress lane 0 and the odd ones on lane 1.
  int below_queue;
  int boundary_queue [4];
  int boundary_height [2];
  int need_queue;
  int ring_queue;
  int even_a_queue;
  int even_b_queue;
  int odd_queue;
  int write_queue [7];
  int prepared_queue [$];
  int prepared_cells [$];

  function automatic void prepare(int queue, int pages, int last_offset);
    prepared_queue.push_back(queue);
    prepared_cells.push_back((pages - 1) * 16 + last_offset + 1);
  endfunction

  function automatic void plan_slice0();
    int write_index [7];
    prepared_queue.delete();
    prepared_cells.delete();
    below_queue = queue_of(0, 0, 1);
    prepare(below_queue, 5, 10);

    // class 4 at code 4 and class 6 at code 2 give 12 and 3 at a total of 200
    boundary_height = '{12, 3};
    boundary_queue[0] = queue_of(0, 0, 2);
    boundary_queue[1] = queue_of(0, 0, 10);
    boundary_queue[2] = queue_of(0, 0, 3);
    boundary_queue[3] = queue_of(0, 0, 11);
    prepare(boundary_queue[0], 12, 3);
    prepare(boundary_queue[1], 11, 3);
    prepare(boundary_queue[2], 3, 3);
    prepare(boundary_queue[3], 2, 3);

    need_queue = queue_of(0, 0, 4);
    prepare(need_queue, 3, 15);
    ring_queue = queue_of(0, 1, 4);
    prepare(ring_queue, 32, 15);
    even_a_queue = queue_of(0, 0, 6);
    even_b_queue = queue_of(0, 0, 14);
    odd_queue = queue_of(0, 1, 6);
    prepare(even_a_queue, 2, 15);
    prepare(even_b_queue, 2, 15);
    prepare(odd_queue, 2, 15);

    write_index = '{1, 2, 3, 5, 7, 8, 10};
    for (int i = 0; i < 7; i++) begin
      write_queue[i] = queue_of(0, 1, write_index[i]);
      prepare(write_queue[i], i + 1, 8);
    end
  endfunction

  function automatic bit is_prepared(int queue);
    foreach (prepared_queue[i])
      if (prepared_queue[i] == queue)
        return 1;
    return 0;
  endfunction

  function automatic int total_free();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      total += model.free_count[s];
    return total;
  endfunction

  // Helper process for the reserve tests. Verilator inlines every task at
  // each call, so the long ones run here, once, and the tests hand them over.
  localparam int DO_RING = 1;
  localparam int DO_START = 2;
  localparam int DO_LOW_TOTAL = 3;
  localparam int DO_BUILD = 4;
  localparam int DO_RELEASE = 5;
  localparam int DO_DRAIN = 6;
  localparam int DO_SCRIPT = 7;
  localparam int DO_FINISH = 8;
  localparam int DO_RANDOM = 9;
  int helper_command;
  bit helper_write;
  int helper_node;
  int helper_register;
  bit [15:0] helper_data;
  bit [15:0] helper_answer;
  int helper_count [16];

  initial begin
    helper_command = 0;
    forever begin
      wait (helper_command != 0);
      case (helper_command)
        DO_RING: ring_access(helper_write, helper_node, helper_register, helper_data, helper_answer);
        DO_START: start_up();
        DO_LOW_TOTAL: need_low_total();
        DO_BUILD: build_low_total();
        DO_RELEASE: release_pages(helper_count);
        DO_DRAIN: drain();
        DO_SCRIPT: script_run();
        DO_FINISH: finish_test();
        DO_RANDOM: random_body();
        default: ;
      endcase
      helper_command = 0;
    end
  end

  task automatic helper(int command);
    helper_command = command;
    wait (helper_command == 0);
  endtask

  task automatic ring_write(int node, int register, bit [15:0] data);
    helper_write = 1;
    helper_node = node;
    helper_register = register;
    helper_data = data;
    helper(DO_RING);
  endtask

  task automatic ring_read(int node, int register, output bit [15:0] value);
    helper_write = 0;
    helper_node = node;
    helper_register = register;
    helper_data = 0;
    helper(DO_RING);
    value = helper_answer;
  endtask

  task automatic set_reserve(int value);
    bit [15:0] answer;
    ring_write(1, 5, 16'(value));
    ring_read(1, 5, answer);
    require(answer == 16'(value), $sformatf("register 5 of slice 0 reads 0x%04h after a write of %0d", answer, value));
  endtask

  // Frees whole pages from the heads of queues, count[k] pages through
  // egress slot k. Queues of slice 0 that tests use are left alone.
  task automatic release_pages(int count [16]);
    int queue [16];
    int left [16];
    int want [16];
    int used [int];
    bit busy;
    for (int k = 0; k < 16; k++) begin
      queue[k] = -1;
      left[k] = 0;
      want[k] = count[k];
    end
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int k = 0; k < 16; k++) begin
        if (left[k] == 0 && want[k] > 0) begin
          bit found;
          found = 0;
          for (int i = 0; i < 32 && !found; i++) begin
            int q;
            q = queue_of(k / 2, k % 2, i);
            if (!is_prepared(q) && !used.exists(q) && model.cells[q] >= 16 && (model.never_deq[q] || model.head_offset[q] == 0)) begin
              int pages;
              pages = model.cells[q] / 16 < want[k] ? model.cells[q] / 16 : want[k];
              queue[k] = q;
              used[q] = 1;
              left[k] = 16 * pages;
              want[k] -= pages;
              found = 1;
            end
          end
          if (!found) begin
            require(0, $sformatf("a queue of slot %0d with whole pages to free", k));
            want[k] = 0;
          end
        end
        if (left[k] > 0) begin
          busy = 1;
          if (offer_deq(k, (queue[k] / 2) % 32))
            left[k]--;
        end
      end
      next_cycle();
    end
    drain();
  endtask

  task automatic release_in_slice0(int pages);
    for (int k = 0; k < 16; k++)
      helper_count[k] = 0;
    helper_count[0] = pages;
    helper(DO_RELEASE);
  endtask

  // Low-total state: every slice full but for the pages that tests free,
  // so the total stays below 256 and class code 0 gives a threshold of 0.
  // The queues of slice 0 that tests use are set up first, while the
  // total is high. Slice 0 then runs at code 0 in every class but 9,
  // which keeps code 15 so that its 32-page queue sees a threshold above 32.
  task automatic build_low_total();
    bit [29:0] frames [$];
    int left [2];
    int index [2];
    int cursor [16];
    start_up();
    plan_slice0();
    if (total_free() != 8 * model.pages || model.count_admitted > 0) begin
      core_reset(12);
      wait_core_ready();
      check_free_counts();
    end
    for (int r = 0; r < 4; r++) begin
      frames.delete();
      for (int n = 1; n <= 8; n++)
        frames.push_back(frame_of(1, n, r, 16'hffff));
      ring_batch(frames);
    end

    // test queues of slice 0
    index = '{-1, -1};
    left = '{0, 0};
    while (1) begin
      bit busy;
      busy = 0;
      for (int lane = 0; lane < 2; lane++) begin
        while (left[lane] == 0 && index[lane] < prepared_queue.size()) begin
          index[lane]++;
          if (index[lane] < prepared_queue.size() && prepared_queue[index[lane]] % 2 == lane)
            left[lane] = prepared_cells[index[lane]];
        end
        if (left[lane] > 0) begin
          busy = 1;
          if (offer_enq(lane, prepared_queue[index[lane]]))
            left[lane]--;
        end
      end
      if (!busy)
        break;
      next_cycle();
    end
    drain();
    foreach (prepared_queue[i]) begin
      int q;
      q = prepared_queue[i];
      require(model.cells[q] == prepared_cells[i] && model.held[q] == (prepared_cells[i] + 15) / 16,
              $sformatf("queue %0d holds %0d cells in %0d pages", q, prepared_cells[i], (prepared_cells[i] + 15) / 16));
    end

    // everything else, one queue of each slot at a time
    for (int l = 0; l < 16; l++)
      cursor[l] = 0;
    for (int n = 0; n < 20000 && total_free() > 0; n++) begin
      next_cycle();
      for (int l = 0; l < 16; l++) begin
        int q;
        if (model.free_count[l / 2] == 0)
          continue;
        q = queue_of(l / 2, l % 2, cursor[l] % 32);
        for (int tries = 0; tries < 32; tries++) begin
          if (!is_prepared(q) && (model.held[q] < 32 || model.tail_offset[q] != 15))
            break;
          cursor[l]++;
          q = queue_of(l / 2, l % 2, cursor[l] % 32);
        end
        void'(offer_enq(l, q));
      end
    end
    drain();
    require(total_free() == 0, "every page of the block held");

    for (int r = 0; r < 4; r++) begin
      bit [15:0] answer;
      ring_access(1, 1, r, r == 2 ? 16'h00f0 : 16'h0000, answer);
    end
    low_total_ready = 1;
  endtask

  task automatic need_low_total();
    start_up();
    if (!low_total_ready)
      build_low_total();
    else
      plan_slice0();
  endtask

  task automatic log_start();
    model.e1_log.delete();
    model.e1_logging = 1;
  endtask

  function automatic int find_record(int queue, int nth);
    int seen;
    seen = 0;
    foreach (model.e1_log[i]) begin
      if (model.e1_log[i].queue == queue) begin
        if (seen == nth)
          return i;
        seen++;
      end
    end
    return -1;
  endfunction

  // R = 0 must change nothing: random traffic with every response as in
  // the base revision. Writes of register 5 in the traffic keep bits 3:0
  // at zero.
  task automatic test_reserve_zero();
    bit [29:0] frames [$];
    helper(DO_START);
    for (int value = 9; value >= 0; value -= 9) begin
      frames.delete();
      for (int n = 1; n <= 8; n++)
        frames.push_back(frame_of(1, n, 5, 16'(value)));
      ring_batch(frames);
      ring_read_all(5);
    end
    require(model.reserve_now(0) == 0 && model.reserve_now(7) == 0, "R back to 0 before the traffic");
    reserve_neutral = 1;
    helper(DO_RANDOM);
    reserve_neutral = 0;
    ring_read_all(5);
    require(model.count_reserve_admit == 0, "no enqueue admitted by R");
    helper(DO_FINISH);
  endtask

  // A queue at R - 1 pages at threshold 0 takes cells until it has opened
  // page R, then drops
  task automatic test_reserve_below();
    int lowest;
    int record;
    helper(DO_LOW_TOTAL);
    set_reserve(6);
    release_in_slice0(1);
    require(model.held[below_queue] == 5 && model.tail_offset[below_queue] == 10, "queue at 5 pages, last offset 10");
    lowest = model.lowest_free(0);
    require(lowest >= 0, "a free page in slice 0");
    log_start();
    for (int i = 0; i < 7; i++)
      script_enq(i, 0, below_queue);
    helper(DO_SCRIPT);
    helper(DO_DRAIN);
    for (int i = 0; i < 7; i++) begin
      record = find_record(below_queue, i);
      require(record >= 0, "decision of every cell");
      if (record < 0)
        continue;
      require(model.e1_log[record].admitted == (i < 6), $sformatf("cell %0d %s", i, i < 6 ? "admitted" : "dropped"));
      if (i < 6)
        require(model.e1_log[record].by_reserve, $sformatf("cell %0d admitted by R, not by its threshold", i));
      if (i == 5)
        require(model.e1_log[record].need && model.e1_log[record].page == lowest, "sixth page from the lowest free page");
    end
    require(model.held[below_queue] == 6, "queue at 6 pages");
    model.e1_logging = 0;
    helper(DO_FINISH);
  endtask

  // Threshold h: at R = h the queue at h pages drops, at R = h - 1 the
  // queue at h - 1 pages gets in by its threshold, at R = h + 1 the queue
  // at h pages gets in by R
  task automatic test_reserve_boundary();
    int count [16];
    int need;
    int deltas [3];
    deltas = '{0, -1, 1};
    helper(DO_LOW_TOTAL);
    need = 200 - total_free();
    require(need >= 0, "total at most 200");
    for (int k = 0; k < 16; k++)
      count[k] = k < 2 ? 0 : need / 14 + (k - 2 < need % 14 ? 1 : 0);
    helper_count = count;
    helper(DO_RELEASE);
    require(total_free() == 200, "free total of 200");
    wait_cycles(8);
    require(model.current_total == 200, "admission sees a total of 200");
    ring_write(1, 1, 16'h0204);
    for (int b = 0; b < 2; b++) begin
      int h;
      int at_h;
      int below_h;
      h = boundary_height[b];
      at_h = boundary_queue[2 * b];
      below_h = boundary_queue[2 * b + 1];
      require(model.held[at_h] == h && model.held[below_h] == h - 1, $sformatf("queues at %0d and %0d pages", h, h - 1));
      foreach (deltas[d]) begin
        int delta;
        int first;
        int second;
        delta = deltas[d];
        set_reserve(h + delta);
        log_start();
        script_enq(0, 0, at_h);
        script_enq(1, 0, below_h);
        helper(DO_SCRIPT);
        helper(DO_DRAIN);
        first = find_record(at_h, 0);
        second = find_record(below_h, 0);
        require(first >= 0 && second >= 0, "both decisions");
        if (first < 0 || second < 0)
          continue;
        require(model.e1_log[first].admitted == (delta == 1),
                $sformatf("R = %0d, threshold %0d: queue at %0d pages %s", h + delta, h, h, delta == 1 ? "admitted" : "dropped"));
        require(model.e1_log[second].admitted && !model.e1_log[second].by_reserve,
                $sformatf("R = %0d, threshold %0d: queue at %0d pages admitted by its threshold", h + delta, h, h - 1));
        if (delta == 1)
          require(model.e1_log[first].by_reserve, "queue at h pages admitted by R = h + 1");
      end
    end
    ring_write(1, 1, 16'h0000);
    model.e1_logging = 0;
    helper(DO_FINISH);
  endtask

  // R = 15 gives no ring room and no page
  task automatic test_reserve_limits();
    int count [16];
    int ring_then;
    int page_then;
    int cells_then [2];
    helper(DO_LOW_TOTAL);
    for (int k = 0; k < 16; k++)
      count[k] = k == 14 ? 1 : 0;
    if (total_free() == 0)
      helper_count = count;
    helper(DO_RELEASE);
    require(model.free_count[0] == 0, "slice 0 full");
    require(model.held[ring_queue] == 32 && model.tail_offset[ring_queue] == 15, "queue at 32 pages with its tail page full");
    require(model.held[need_queue] == 3 && model.tail_offset[need_queue] == 15, "queue at 3 pages with its tail page full");
    set_reserve(15);
    ring_then = model.count_drop_ring;
    page_then = model.count_drop_page;
    cells_then = '{model.cells[ring_queue], model.cells[need_queue]};
    log_start();
    script_enq(0, 1, ring_queue);
    script_enq(0, 0, need_queue);
    helper(DO_SCRIPT);
    helper(DO_DRAIN);
    require(model.count_drop_ring == ring_then + 1, "ring-room drop at 32 pages");
    require(model.count_drop_page == page_then + 1, "no-page drop at 3 pages under R");
    require(model.cells[ring_queue] == cells_then[0] && model.held[ring_queue] == 32, "32-page queue unchanged");
    require(model.cells[need_queue] == cells_then[1] && model.held[need_queue] == 3, "3-page queue unchanged");
    require(model.free_count[0] == 0, "bitmap of slice 0 unchanged");
    model.e1_logging = 0;
    helper(DO_FINISH);
  endtask

  // Both lanes below R and needing a page in one cycle
  task automatic test_reserve_last_page();
    int even_record;
    int odd_record;
    int lowest;
    int last_then;
    helper(DO_LOW_TOTAL);
    set_reserve(4);
    require(model.free_count[0] == 0, "slice 0 full");
    release_in_slice0(1);
    require(model.free_count[0] == 1, "one page free in slice 0");
    last_then = model.count_last_page_even;
    log_start();
    script_enq(0, 0, even_a_queue);
    script_enq(0, 1, odd_queue);
    helper(DO_SCRIPT);
    helper(DO_DRAIN);
    even_record = find_record(even_a_queue, 0);
    odd_record = find_record(odd_queue, 0);
    require(even_record >= 0 && odd_record >= 0, "both decisions");
    if (even_record >= 0 && odd_record >= 0) begin
      require(model.e1_log[even_record].cycle == model.e1_log[odd_record].cycle, "both lanes in E1 in one cycle");
      require(model.e1_log[even_record].admitted && model.e1_log[even_record].by_reserve && model.e1_log[even_record].need,
              "even lane admitted by R with the last page");
      require(!model.e1_log[odd_record].admitted && model.e1_log[odd_record].need, "odd lane dropped");
    end
    require(model.count_last_page_even == last_then + 1, "last page to the even lane");

    release_in_slice0(2);
    require(model.free_count[0] == 2, "two pages free in slice 0");
    lowest = model.lowest_free(0);
    log_start();
    script_enq(0, 0, even_b_queue);
    script_enq(0, 1, odd_queue);
    helper(DO_SCRIPT);
    helper(DO_DRAIN);
    even_record = find_record(even_b_queue, 0);
    odd_record = find_record(odd_queue, 0);
    require(even_record >= 0 && odd_record >= 0, "both decisions");
    if (even_record >= 0 && odd_record >= 0) begin
      require(model.e1_log[even_record].cycle == model.e1_log[odd_record].cycle, "both lanes in E1 in one cycle");
      require(model.e1_log[even_record].admitted && model.e1_log[odd_record].admitted, "both lanes admitted by R");
      require(model.e1_log[even_record].page == lowest && model.e1_log[odd_record].page > lowest, "even lane with the lower page");
    end
    require(model.free_count[0] == 0, "slice 0 full again");
    model.e1_logging = 0;
    helper(DO_FINISH);
  endtask

  // R written 8 during traffic at threshold 0: the switch comes at edge 4
  // of the write, counted from the request synchronizer's first stage
  task automatic test_reserve_write();
    longint edge1;
    longint switch_at;
    longint answered_at;
    bit stop;
    bit [15:0] value;
    longint copy_before;
    bit seen_before;
    bit seen_after;
    bit seen_full;
    helper(DO_LOW_TOTAL);
    set_reserve(0);
    release_in_slice0(8);
    for (int i = 0; i < 7; i++)
      require(model.held[write_queue[i]] == i + 1, $sformatf("queue at %0d pages", i + 1));
    log_start();
    stop = 0;
    switch_at = -1;
    copy_before = model.copy_changed[0];
    fork
      begin
        int turn;
        turn = 0;
        while (!stop) begin
          if (offer_enq(1, write_queue[turn % 7]))
            turn++;
          next_cycle();
          if (switch_at < 0 && model.copy_changed[0] != copy_before)
            switch_at = model.copy_changed[0];
          if (switch_at >= 0 && model.cycle > switch_at + 80)
            stop = 1;
        end
      end
      begin
        wait_cycles(40);
        ring_write(1, 5, 16'hfff8);
        answered_at = model.cycle;
      end
    join
    helper(DO_DRAIN);
    model.e1_logging = 0;
    edge1 = model.link_edge1[0];
    require(edge1 >= 0, "request synchronizer of slice 0 raised");
    require(model.link_landed[0] == edge1 + 2, "register 5 written at edge 3");
    require(switch_at == edge1 + 3, "admission's copy of R switched at edge 4");
    require(answered_at > switch_at, "switch inside the write's window");
    seen_before = 0;
    seen_after = 0;
    seen_full = 0;
    foreach (model.e1_log[i]) begin
      e1_record record;
      record = model.e1_log[i];
      if (record.cycle <= switch_at)
        require(!record.admitted && record.reserve == 0, $sformatf("enqueue in E1 ending at cycle %0d dropped under R = 0", record.cycle));
      else
        require(record.admitted == (record.held < 8) && record.reserve == 8,
                $sformatf("enqueue in E1 ending at cycle %0d, queue at %0d pages, %s under R = 8", record.cycle, record.held, record.held < 8 ? "admitted" : "dropped"));
      if (record.cycle == switch_at)
        seen_before = 1;
      if (record.cycle == switch_at + 1)
        seen_after = 1;
      if (record.cycle > switch_at && record.held == 8)
        seen_full = 1;
    end
    require(seen_before && seen_after, "enqueues in E1 on both sides of the switch");
    require(seen_full, "a queue that reached 8 pages dropped");
    ring_read(1, 5, value);
    require(value == 16'h0008, $sformatf("register 5 reads 0x%04h after a write of 0xfff8", value));
    helper(DO_FINISH);
  endtask

  // rst_n alone in mid-traffic with R = 9, and one enqueue at edge 5
  task automatic test_reserve_core_reset();
    bit [15:0] value;
    int admitted_then;
    int record;
    int read_id;
    int state;
    helper(DO_LOW_TOTAL);
    set_reserve(9);
    release_in_slice0(4);
    admitted_then = model.count_reserve_admit;
    for (int n = 0; n < 120; n++) begin
      void'(offer_enq(0, queue_of(0, 0, 1 + n % 4)));
      void'(offer_enq(1, write_queue[n % 7]));
      next_cycle();
    end
    require(model.count_reserve_admit > admitted_then, "enqueues admitted by R before the reset");

    // The read reaches the node at the first cfg_clk edge after the
    // slice's rst_n falls, so it is carried out after the reset and must
    // return 0. The lanes keep their last requests while it is sent.
    @(negedge cfg_clk);
    ring_send(frame_of(0, 1, 5, 0), read_id);
    rst_n = 0;
    @(negedge clk);
    ing_valid = 0;
    ing_queue = 0;
    wait_cycles(20);
    require(model.link_take_time[0] > model.slice_rst_at && model.link_take_time[0] - model.slice_rst_at < 10.1,
            "read taken at the first cfg_clk edge after the slice's rst_n fell");
    void'(offer_enq(0, queue_of(0, 0, 20)));
    log_start();
    clear_logs();
    logging = 1;
    rst_n = 1;
    wait_core_ready();
    require(ing_valid[0] == 1, "enqueue waiting at the end of the reset");
    next_cycle();
    require(ing_valid[0] == 0, "enqueue taken in the first ready cycle");
    helper(DO_DRAIN);
    logging = 0;
    model.e1_logging = 0;
    require(ing_log[0].size() == 1 && ing_log[0][0] == 0, "cell at page 0, offset 0 of slice 0");
    require(last_latency[0] == 8, $sformatf("response in cycle %0d, expected 8", last_latency[0]));
    record = find_record(queue_of(0, 0, 20), 0);
    require(record >= 0 && model.e1_log[record].reserve == 0, "the enqueue meets R = 0");
    ring_wait(read_id, state);
    require(state == FRAME_ANSWERED && model.frame_answer[read_id][17:2] == 0,
            $sformatf("register 5 read across the core reset returns 0x%04h", model.frame_answer[read_id][17:2]));
    ring_read(1, 5, value);
    require(value == 0, $sformatf("register 5 reads 0x%04h after the core reset", value));

    // the low-total state again, with R never written
    helper(DO_BUILD);
    release_in_slice0(1);
    log_start();
    script_enq(0, 1, write_queue[0]);
    helper(DO_SCRIPT);
    helper(DO_DRAIN);
    record = find_record(write_queue[0], 0);
    require(record >= 0 && !model.e1_log[record].admitted, "queue at 1 page dropped at threshold 0");
    model.e1_logging = 0;
    ring_read(1, 5, value);
    require(value == 0, "register 5 still 0");
    helper(DO_FINISH);
  endtask

  // cfg_rst_n alone in mid-traffic with R = 9: admission and register 5
  // keep R through the ring reset
  task automatic test_reserve_ring_reset();
    int queues [2][$];
    int turn [2];
    bit stop;
    bit [15:0] value;
    longint fall_at;
    longint ready_at;
    int by_reserve [3];
    bit seen_page;
    bit seen_drop;
    helper(DO_LOW_TOTAL);
    set_reserve(9);
    release_in_slice0(40);

    // queues at 1 to 12 pages, class 9 aside since it keeps code 15
    for (int i = 0; i < 32; i++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int q;
        q = queue_of(0, parity, i);
        if (model.held[q] >= 1 && model.held[q] <= 12 && (q & 15) != 9)
          queues[parity].push_back(q);
      end
    end
    require(queues[0].size() > 0 && queues[1].size() > 0, "queues at 1 to 12 pages on both lanes of slice 0");
    if (queues[0].size() == 0 || queues[1].size() == 0) begin
      helper(DO_FINISH);
      return;
    end

    log_start();
    stop = 0;
    turn = '{0, 0};
    fork
      begin
        while (!stop) begin
          for (int lane = 0; lane < 2; lane++)
            if (chance(50) && offer_enq(lane, queues[lane][turn[lane] % queues[lane].size()]))
              turn[lane]++;
          next_cycle();
        end
      end
      begin
        wait_cycles(60);
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        fall_at = model.cycle;
        repeat (8) @(negedge cfg_clk);
        cfg_rst_n = 1;
        while (!model.out_ring_ready)
          @(negedge cfg_clk);
        ready_at = model.cycle;
        ring_read(1, 5, value);
        wait_cycles(60);
        stop = 1;
      end
    join
    helper(DO_DRAIN);
    model.e1_logging = 0;

    // every decision under R = 9, and R at work on both sides of the reset
    by_reserve = '{0, 0, 0};
    seen_page = 0;
    seen_drop = 0;
    foreach (model.e1_log[i]) begin
      e1_record record;
      int part;
      record = model.e1_log[i];
      require(record.reserve == 9, $sformatf("enqueue in E1 ending at cycle %0d decided under R = 9", record.cycle));
      part = record.cycle < fall_at ? 0 : record.cycle < ready_at ? 1 : 2;
      if (record.by_reserve)
        by_reserve[part]++;
      if (part == 2 && record.by_reserve && record.need)
        seen_page = 1;
      if (record.held >= 9 && !record.admitted)
        seen_drop = 1;
    end
    require(by_reserve[0] > 0 && by_reserve[1] > 0 && by_reserve[2] > 0,
            $sformatf("enqueues admitted by R before, during and after the ring reset (%0d, %0d, %0d)", by_reserve[0], by_reserve[1], by_reserve[2]));
    require(seen_page, "a page opened under R after the ring reset");
    require(seen_drop, "a queue at 9 pages or more dropped");
    require(model.free_count[0] > 0, "pages free in slice 0 to the end");
    require(model.reserve_now(0) == 9, "admission's copy of R still 9");
    require(value == 16'h0009, $sformatf("register 5 reads 0x%04h after the ring reset", value));
    helper(DO_FINISH);
  endtask

  // Writes of R = 5 that meet a core reset of 40 cycles
  task automatic test_reserve_write_reset();
    int id;
    int state;
    bit [15:0] value;
    int record;
    longint fall_at;
    helper(DO_START);

    // the ring side reads the core as in reset: retry, then sent again
    @(negedge clk);
    rst_n = 0;
    fall_at = tb_cycle;
    while (model.core_seen2)
      @(negedge cfg_clk);
    ring_send(frame_of(1, 1, 5, 16'h0005), id);
    while (tb_cycle < fall_at + 40)
      next_cycle();
    rst_n = 1;
    ring_wait(id, state);
    require(state == FRAME_RETRIED, "write retried during the core reset");
    wait_core_ready();
    require(model.reserve_now(0) == 0, "R still 0");
    ring_read(1, 5, value);
    require(value == 0, "register 5 reads 0 after the retried write");
    set_reserve(5);

    // taken at the first cfg_clk edge after the slice's rst_n fell
    @(negedge cfg_clk);
    ring_send(frame_of(1, 1, 5, 16'h0005), id);
    rst_n = 0;
    wait_cycles(40);
    require(model.link_take_time[0] > model.slice_rst_at && model.link_take_time[0] - model.slice_rst_at < 10.1,
            "write taken at the first cfg_clk edge after the slice's rst_n fell");
    void'(offer_enq(0, queue_of(0, 0, 9)));
    log_start();
    rst_n = 1;
    wait_core_ready();
    helper(DO_DRAIN);
    model.e1_logging = 0;
    require(model.link_landed[0] == model.pin_high_cycle + 3, "register 5 written at edge 4 after the reset");
    record = find_record(queue_of(0, 0, 9), 0);
    require(record >= 0 && model.e1_log[record].admitted && model.e1_log[record].reserve == 5, "first enqueue after the reset admitted under R = 5");
    ring_wait(id, state);
    require(state == FRAME_ANSWERED && model.frame_answer[id][1], "write answered with ack");
    ring_read(1, 5, value);
    require(value == 16'h0005, $sformatf("register 5 reads 0x%04h after the reset", value));

    // answered before the reset
    ring_write(1, 5, 16'h0005);
    core_reset(40);
    wait_core_ready();
    ring_read(1, 5, value);
    require(value == 0, $sformatf("register 5 reads 0x%04h after a reset that followed the answer", value));

    // carried out just before the reset reaches the slice and not yet
    // answered: whether it is carried out again depends on the request
    // level at the end of the reset, which the model follows
    @(negedge cfg_clk);
    ring_send(frame_of(1, 1, 5, 16'h0007), id);
    while (!(model.link_active[0] && model.link_id[0] == id && model.link_landed[0] >= 0))
      next_cycle();
    rst_n = 0;
    wait_cycles(40);
    rst_n = 1;
    wait_core_ready();
    ring_wait(id, state);
    require(state == FRAME_ANSWERED && model.frame_answer[id][1], "write answered with ack");
    require(model.reserve_now(0) >= 0, "R known after the reset");
    ring_read(1, 5, value);
    $display("write carried out before the reset: register 5 reads 0x%04h after it", value);
    helper(DO_FINISH);
  endtask

  // Run selection. A run may name several tests, separated by commas. Each
  // starts from a reset of both domains with a fresh model, except that a
  // low-total test takes the state that the test before it left.
  bit stopped;

  task automatic restart();
    @(negedge clk);
    rst_n = 0;
    cfg_rst_n = 0;
    scan_mode = 0;
    ing_valid = 0;
    ing_queue = 0;
    deq_valid = 0;
    deq_queue = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    traffic_on = 0;
    logging = 0;
    clear_logs();
    repeat (2) @(negedge cfg_clk);
    @(negedge clk);
    model = new();
    model.eco = eco;
    started = 0;
    low_total_ready = 0;
    test_origin = tb_cycle;
    window_cells = 0;
    window_after_notice = -1;
    window_before_notice = -1;
    notice_same_cycle = 0;
  endtask

  function automatic bit low_total_test(string name);
    return name == "reserve_below" || name == "reserve_boundary" || name == "reserve_limits"
           || name == "reserve_last_page" || name == "reserve_write" || name == "reserve_core_reset"
           || name == "reserve_ring_reset";
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "contention": test_contention();
      "full": test_full();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "first_use": test_first_use();
      "short_queue": test_short_queue();
      "back_to_back": test_back_to_back();
      "same_cycle": test_same_cycle();
      "random": test_random();
      "reserve_zero": test_reserve_zero();
      "reserve_below": test_reserve_below();
      "reserve_boundary": test_reserve_boundary();
      "reserve_limits": test_reserve_limits();
      "reserve_last_page": test_reserve_last_page();
      "reserve_write": test_reserve_write();
      "reserve_core_reset": test_reserve_core_reset();
      "reserve_ring_reset": test_reserve_ring_reset();
      "reserve_write_reset": test_reserve_write_reset();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        stopped = 1;
        $finish;
      end
    endcase
  endtask

  initial begin
    string names [$];
    int from;
    #1;
    stopped = 0;
    if (revision != "base" && revision != "eco") begin
      $display("BENCH FAIL unknown revision %s", revision);
      stopped = 1;
      $finish;
    end
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (stopped)
        break;
      if (i > 0 && !(low_total_test(names[i]) && low_total_ready))
        restart();
      test_name = names[i];
      reseed();
      if (!eco && names[i].len() > 8 && names[i].substr(0, 7) == "reserve_") begin
        $display("BENCH FAIL test %s needs +revision=eco", names[i]);
        stopped = 1;
        $finish;
      end
      else
        run_test(names[i]);
    end
    if (!stopped)
      $display("BENCH PASS");
    $finish;
  end

endmodule
