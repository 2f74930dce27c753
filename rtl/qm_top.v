// Impatiens-QM top level. Ingress lanes are buffered and steered by the
// crossbar to the enqueue lanes of eight slices, egress links reach their own
// slice through boundary registers, and the free-page total is summed here
// and broadcast back. The top also holds ring node 0 and the reset synchronizers.

// Pages per slice, 1,536 unless the build defines QM_PAGES
`ifndef QM_PAGES
`define QM_PAGES 1536
`endif

module qm_top #(
  parameter PAGES = `QM_PAGES
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         scan_en,
  input  wire         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [59:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [59:0]  scan_out,
  input  wire [3:0]   ing0_req_valid,
  output wire [3:0]   ing0_req_ready,
  input  wire [35:0]  ing0_req_queue,
  output wire [3:0]   ing0_rsp_valid,
  output wire [3:0]   ing0_rsp_drop,
  output wire [75:0]  ing0_rsp_addr,
  input  wire [3:0]   ing1_req_valid,
  output wire [3:0]   ing1_req_ready,
  input  wire [35:0]  ing1_req_queue,
  output wire [3:0]   ing1_rsp_valid,
  output wire [3:0]   ing1_rsp_drop,
  output wire [75:0]  ing1_rsp_addr,
  input  wire [3:0]   ing2_req_valid,
  output wire [3:0]   ing2_req_ready,
  input  wire [35:0]  ing2_req_queue,
  output wire [3:0]   ing2_rsp_valid,
  output wire [3:0]   ing2_rsp_drop,
  output wire [75:0]  ing2_rsp_addr,
  input  wire [3:0]   ing3_req_valid,
  output wire [3:0]   ing3_req_ready,
  input  wire [35:0]  ing3_req_queue,
  output wire [3:0]   ing3_rsp_valid,
  output wire [3:0]   ing3_rsp_drop,
  output wire [75:0]  ing3_rsp_addr,
  input  wire [1:0]   egr0_deq_valid,
  output wire [1:0]   egr0_deq_ready,
  input  wire [9:0]   egr0_deq_queue,
  output wire [1:0]   egr0_rsp_valid,
  output wire [1:0]   egr0_rsp_empty,
  output wire [37:0]  egr0_rsp_addr,
  output wire [1:0]   egr0_enq_valid,
  output wire [9:0]   egr0_enq_queue,
  input  wire [1:0]   egr1_deq_valid,
  output wire [1:0]   egr1_deq_ready,
  input  wire [9:0]   egr1_deq_queue,
  output wire [1:0]   egr1_rsp_valid,
  output wire [1:0]   egr1_rsp_empty,
  output wire [37:0]  egr1_rsp_addr,
  output wire [1:0]   egr1_enq_valid,
  output wire [9:0]   egr1_enq_queue,
  input  wire [1:0]   egr2_deq_valid,
  output wire [1:0]   egr2_deq_ready,
  input  wire [9:0]   egr2_deq_queue,
  output wire [1:0]   egr2_rsp_valid,
  output wire [1:0]   egr2_rsp_empty,
  output wire [37:0]  egr2_rsp_addr,
  output wire [1:0]   egr2_enq_valid,
  output wire [9:0]   egr2_enq_queue,
  input  wire [1:0]   egr3_deq_valid,
  output wire [1:0]   egr3_deq_ready,
  input  wire [9:0]   egr3_deq_queue,
  output wire [1:0]   egr3_rsp_valid,
  output wire [1:0]   egr3_rsp_empty,
  output wire [37:0]  egr3_rsp_addr,
  output wire [1:0]   egr3_enq_valid,
  output wire [9:0]   egr3_enq_queue,
  input  wire [1:0]   egr4_deq_valid,
  output wire [1:0]   egr4_deq_ready,
  input  wire [9:0]   egr4_deq_queue,
  output wire [1:0]   egr4_rsp_valid,
  output wire [1:0]   egr4_rsp_empty,
  output wire [37:0]  egr4_rsp_addr,
  output wire [1:0]   egr4_enq_valid,
  output wire [9:0]   egr4_enq_queue,
  input  wire [1:0]   egr5_deq_valid,
  output wire [1:0]   egr5_deq_ready,
  input  wire [9:0]   egr5_deq_queue,
  output wire [1:0]   egr5_rsp_valid,
  output wire [1:0]   egr5_rsp_empty,
  output wire [37:0]  egr5_rsp_addr,
  output wire [1:0]   egr5_enq_valid,
  output wire [9:0]   egr5_enq_queue,
  input  wire [1:0]   egr6_deq_valid,
  output wire [1:0]   egr6_deq_ready,
  input  wire [9:0]   egr6_deq_queue,
  output wire [1:0]   egr6_rsp_valid,
  output wire [1:0]   egr6_rsp_empty,
  output wire [37:0]  egr6_rsp_addr,
  output wire [1:0]   egr6_enq_valid,
  output wire [9:0]   egr6_enq_queue,
  input  wire [1:0]   egr7_deq_valid,
  output wire [1:0]   egr7_deq_ready,
  input  wire [9:0]   egr7_deq_queue,
  output wire [1:0]   egr7_rsp_valid,
  output wire [1:0]   egr7_rsp_empty,
  output wire [37:0]  egr7_rsp_addr,
  output wire [1:0]   egr7_enq_valid,
  output wire [9:0]   egr7_enq_queue,
  input  wire         ring_in_valid,
  output reg          ring_in_ready,
  input  wire [29:0]  ring_in_data,
  output reg          ring_out_valid,
  output reg  [29:0]  ring_out_data
);

  // reset synchronizers and distribution registers
  wire core_rst_n_sync;
  wire ring_rst_n_sync;
  reg  core_rst_n;
  reg  ring_rst_n;

  qm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  qm_reset_sync u_ring_reset_sync (
    .clk        (cfg_clk),
    .rst_n_pin  (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  always @(posedge clk) begin
    core_rst_n <= core_rst_n_sync;
  end

  always @(posedge cfg_clk) begin
    ring_rst_n <= ring_rst_n_sync;
  end

  // ingress lanes, lane 4K+i is lane i of link K
  wire [15:0]  lane_req_valid = {ing3_req_valid, ing2_req_valid, ing1_req_valid, ing0_req_valid};
  wire [143:0] lane_req_queue = {ing3_req_queue, ing2_req_queue, ing1_req_queue, ing0_req_queue};
  wire [15:0]  lane_req_ready;
  wire [15:0]  lane_rsp_valid;
  wire [15:0]  lane_rsp_drop;
  wire [303:0] lane_rsp_addr;

  assign ing0_req_ready = lane_req_ready[3:0];
  assign ing0_rsp_valid = lane_rsp_valid[3:0];
  assign ing0_rsp_drop = lane_rsp_drop[3:0];
  assign ing0_rsp_addr = lane_rsp_addr[75:0];
  assign ing1_req_ready = lane_req_ready[7:4];
  assign ing1_rsp_valid = lane_rsp_valid[7:4];
  assign ing1_rsp_drop = lane_rsp_drop[7:4];
  assign ing1_rsp_addr = lane_rsp_addr[151:76];
  assign ing2_req_ready = lane_req_ready[11:8];
  assign ing2_rsp_valid = lane_rsp_valid[11:8];
  assign ing2_rsp_drop = lane_rsp_drop[11:8];
  assign ing2_rsp_addr = lane_rsp_addr[227:152];
  assign ing3_req_ready = lane_req_ready[15:12];
  assign ing3_rsp_valid = lane_rsp_valid[15:12];
  assign ing3_rsp_drop = lane_rsp_drop[15:12];
  assign ing3_rsp_addr = lane_rsp_addr[303:228];

  // lane buffers
  wire [15:0]  head_valid;
  wire [143:0] head_queue;
  wire [15:0]  head_pop;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : lane_buffer
      qm_skid_buffer u_buffer (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (lane_req_valid[lane]),
        .in_ready   (lane_req_ready[lane]),
        .in_queue   (lane_req_queue[9*lane +: 9]),
        .head_valid (head_valid[lane]),
        .head_queue (head_queue[9*lane +: 9]),
        .pop        (head_pop[lane])
      );
    end
  endgenerate

  // crossbar
  wire [15:0] slot_valid;
  wire [79:0] slot_queue;
  wire [63:0] slot_lane;

  qm_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .head_valid (head_valid),
    .head_queue (head_queue),
    .pop        (head_pop),
    .slot_valid (slot_valid),
    .slot_queue (slot_queue),
    .slot_lane  (slot_lane)
  );

  // slot transport, slot 2s+p is parity p of slice s
  wire [15:0]  slice_enq_valid;
  wire [79:0]  slice_enq_queue;
  wire [15:0]  slice_enq_rsp_valid;
  wire [15:0]  slice_enq_rsp_drop;
  wire [255:0] slice_enq_rsp_addr;
  wire [15:0]  return_valid;
  wire [15:0]  return_drop;
  wire [303:0] return_addr;
  wire [63:0]  return_lane;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : slot_transport
      localparam [18:0] BASE = (slot / 2) * PAGES * 16;

      qm_slot_transport #(
        .BASE (BASE)
      ) u_transport (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .slot_valid    (slot_valid[slot]),
        .slot_queue    (slot_queue[5*slot +: 5]),
        .slot_lane     (slot_lane[4*slot +: 4]),
        .enq_valid     (slice_enq_valid[slot]),
        .enq_queue     (slice_enq_queue[5*slot +: 5]),
        .enq_rsp_valid (slice_enq_rsp_valid[slot]),
        .enq_rsp_drop  (slice_enq_rsp_drop[slot]),
        .enq_rsp_addr  (slice_enq_rsp_addr[16*slot +: 16]),
        .return_valid  (return_valid[slot]),
        .return_drop   (return_drop[slot]),
        .return_addr   (return_addr[19*slot +: 19]),
        .return_lane   (return_lane[4*slot +: 4])
      );
    end
  endgenerate

  // lane responses
  qm_response_return u_response_return (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .return_valid (return_valid),
    .return_drop  (return_drop),
    .return_addr  (return_addr),
    .return_lane  (return_lane),
    .rsp_valid    (lane_rsp_valid),
    .rsp_drop     (lane_rsp_drop),
    .rsp_addr     (lane_rsp_addr)
  );

  // egress links, link J serves slice J
  wire [15:0]  egress_deq_valid = {egr7_deq_valid, egr6_deq_valid, egr5_deq_valid, egr4_deq_valid, egr3_deq_valid, egr2_deq_valid, egr1_deq_valid, egr0_deq_valid};
  wire [79:0]  egress_deq_queue = {egr7_deq_queue, egr6_deq_queue, egr5_deq_queue, egr4_deq_queue, egr3_deq_queue, egr2_deq_queue, egr1_deq_queue, egr0_deq_queue};
  wire [15:0]  egress_deq_ready;
  wire [15:0]  egress_rsp_valid;
  wire [15:0]  egress_rsp_empty;
  wire [303:0] egress_rsp_addr;
  wire [15:0]  egress_enq_valid;
  wire [79:0]  egress_enq_queue;

  assign egr0_deq_ready = egress_deq_ready[1:0];
  assign egr0_rsp_valid = egress_rsp_valid[1:0];
  assign egr0_rsp_empty = egress_rsp_empty[1:0];
  assign egr0_rsp_addr = egress_rsp_addr[37:0];
  assign egr0_enq_valid = egress_enq_valid[1:0];
  assign egr0_enq_queue = egress_enq_queue[9:0];
  assign egr1_deq_ready = egress_deq_ready[3:2];
  assign egr1_rsp_valid = egress_rsp_valid[3:2];
  assign egr1_rsp_empty = egress_rsp_empty[3:2];
  assign egr1_rsp_addr = egress_rsp_addr[75:38];
  assign egr1_enq_valid = egress_enq_valid[3:2];
  assign egr1_enq_queue = egress_enq_queue[19:10];
  assign egr2_deq_ready = egress_deq_ready[5:4];
  assign egr2_rsp_valid = egress_rsp_valid[5:4];
  assign egr2_rsp_empty = egress_rsp_empty[5:4];
  assign egr2_rsp_addr = egress_rsp_addr[113:76];
  assign egr2_enq_valid = egress_enq_valid[5:4];
  assign egr2_enq_queue = egress_enq_queue[29:20];
  assign egr3_deq_ready = egress_deq_ready[7:6];
  assign egr3_rsp_valid = egress_rsp_valid[7:6];
  assign egr3_rsp_empty = egress_rsp_empty[7:6];
  assign egr3_rsp_addr = egress_rsp_addr[151:114];
  assign egr3_enq_valid = egress_enq_valid[7:6];
  assign egr3_enq_queue = egress_enq_queue[39:30];
  assign egr4_deq_ready = egress_deq_ready[9:8];
  assign egr4_rsp_valid = egress_rsp_valid[9:8];
  assign egr4_rsp_empty = egress_rsp_empty[9:8];
  assign egr4_rsp_addr = egress_rsp_addr[189:152];
  assign egr4_enq_valid = egress_enq_valid[9:8];
  assign egr4_enq_queue = egress_enq_queue[49:40];
  assign egr5_deq_ready = egress_deq_ready[11:10];
  assign egr5_rsp_valid = egress_rsp_valid[11:10];
  assign egr5_rsp_empty = egress_rsp_empty[11:10];
  assign egr5_rsp_addr = egress_rsp_addr[227:190];
  assign egr5_enq_valid = egress_enq_valid[11:10];
  assign egr5_enq_queue = egress_enq_queue[59:50];
  assign egr6_deq_ready = egress_deq_ready[13:12];
  assign egr6_rsp_valid = egress_rsp_valid[13:12];
  assign egr6_rsp_empty = egress_rsp_empty[13:12];
  assign egr6_rsp_addr = egress_rsp_addr[265:228];
  assign egr6_enq_valid = egress_enq_valid[13:12];
  assign egr6_enq_queue = egress_enq_queue[69:60];
  assign egr7_deq_ready = egress_deq_ready[15:14];
  assign egr7_rsp_valid = egress_rsp_valid[15:14];
  assign egr7_rsp_empty = egress_rsp_empty[15:14];
  assign egr7_rsp_addr = egress_rsp_addr[303:266];
  assign egr7_enq_valid = egress_enq_valid[15:14];
  assign egr7_enq_queue = egress_enq_queue[79:70];

  wire [15:0]  slice_deq_valid;
  wire [79:0]  slice_deq_queue;
  wire [15:0]  slice_deq_rsp_valid;
  wire [15:0]  slice_deq_rsp_empty;
  wire [255:0] slice_deq_rsp_addr;
  wire [15:0]  slice_enq_note_valid;
  wire [79:0]  slice_enq_note_queue;

  genvar link;
  generate
    for (link = 0; link < 8; link = link + 1) begin : egress
      localparam [18:0] BASE = link * PAGES * 16;

      qm_egress_port #(
        .BASE (BASE)
      ) u_port (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .deq_valid            (egress_deq_valid[2*link +: 2]),
        .deq_ready            (egress_deq_ready[2*link +: 2]),
        .deq_queue            (egress_deq_queue[10*link +: 10]),
        .rsp_valid            (egress_rsp_valid[2*link +: 2]),
        .rsp_empty            (egress_rsp_empty[2*link +: 2]),
        .rsp_addr             (egress_rsp_addr[38*link +: 38]),
        .enq_valid            (egress_enq_valid[2*link +: 2]),
        .enq_queue            (egress_enq_queue[10*link +: 10]),
        .slice_deq_valid      (slice_deq_valid[2*link +: 2]),
        .slice_deq_queue      (slice_deq_queue[10*link +: 10]),
        .slice_deq_rsp_valid  (slice_deq_rsp_valid[2*link +: 2]),
        .slice_deq_rsp_empty  (slice_deq_rsp_empty[2*link +: 2]),
        .slice_deq_rsp_addr   (slice_deq_rsp_addr[32*link +: 32]),
        .slice_enq_note_valid (slice_enq_note_valid[2*link +: 2]),
        .slice_enq_note_queue (slice_enq_note_queue[10*link +: 10])
      );
    end
  endgenerate

  // free-page total
  wire [95:0] slice_free_count;
  wire [14:0] free_total;

  qm_free_sum #(
    .PAGES (PAGES)
  ) u_free_sum (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .free_count (slice_free_count),
    .free_total (free_total)
  );

  // ring node 0
  // Write strobes are not used because both top registers are read only.
  wire [269:0] ring_data;
  wire [8:0]   ring_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         reg_valid;
  wire         reg_write;
  wire [15:0]  reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [6:0]   reg_addr;
  wire [15:0]  reg_rdata;

  qm_ring_node u_ring_node (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .node_id        (4'd0),
    .ring_in_valid  (ring_in_valid & ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[29:0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  qm_top_config #(
    .PAGES (PAGES)
  ) u_config (
    .reg_addr   (reg_addr),
    .free_total (free_total),
    .reg_rdata  (reg_rdata)
  );

  // ring ready and exit register
  always @(posedge cfg_clk) begin
    if (!ring_rst_n) begin
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 30'd0;
    end else begin
      ring_in_ready <= 1'b1;
      ring_out_valid <= ring_valid[8];
      ring_out_data <= ring_valid[8] ? ring_data[269:240] : 30'd0;
    end
  end

  // top chains are stitched in the flow
  assign scan_out[3:0] = 4'd0;

  // slices
  qm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd0),
    .enq_valid      (slice_enq_valid[1:0]),
    .enq_queue      (slice_enq_queue[9:0]),
    .enq_rsp_valid  (slice_enq_rsp_valid[1:0]),
    .enq_rsp_drop   (slice_enq_rsp_drop[1:0]),
    .enq_rsp_addr   (slice_enq_rsp_addr[31:0]),
    .enq_note_valid (slice_enq_note_valid[1:0]),
    .enq_note_queue (slice_enq_note_queue[9:0]),
    .deq_valid      (slice_deq_valid[1:0]),
    .deq_queue      (slice_deq_queue[9:0]),
    .deq_rsp_valid  (slice_deq_rsp_valid[1:0]),
    .deq_rsp_empty  (slice_deq_rsp_empty[1:0]),
    .deq_rsp_addr   (slice_deq_rsp_addr[31:0]),
    .free_count     (slice_free_count[11:0]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[29:0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[59:30]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10:4]),
    .scan_out       (scan_out[10:4])
  );

  qm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd1),
    .enq_valid      (slice_enq_valid[3:2]),
    .enq_queue      (slice_enq_queue[19:10]),
    .enq_rsp_valid  (slice_enq_rsp_valid[3:2]),
    .enq_rsp_drop   (slice_enq_rsp_drop[3:2]),
    .enq_rsp_addr   (slice_enq_rsp_addr[63:32]),
    .enq_note_valid (slice_enq_note_valid[3:2]),
    .enq_note_queue (slice_enq_note_queue[19:10]),
    .deq_valid      (slice_deq_valid[3:2]),
    .deq_queue      (slice_deq_queue[19:10]),
    .deq_rsp_valid  (slice_deq_rsp_valid[3:2]),
    .deq_rsp_empty  (slice_deq_rsp_empty[3:2]),
    .deq_rsp_addr   (slice_deq_rsp_addr[63:32]),
    .free_count     (slice_free_count[23:12]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[59:30]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[89:60]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:11]),
    .scan_out       (scan_out[17:11])
  );

  qm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd2),
    .enq_valid      (slice_enq_valid[5:4]),
    .enq_queue      (slice_enq_queue[29:20]),
    .enq_rsp_valid  (slice_enq_rsp_valid[5:4]),
    .enq_rsp_drop   (slice_enq_rsp_drop[5:4]),
    .enq_rsp_addr   (slice_enq_rsp_addr[95:64]),
    .enq_note_valid (slice_enq_note_valid[5:4]),
    .enq_note_queue (slice_enq_note_queue[29:20]),
    .deq_valid      (slice_deq_valid[5:4]),
    .deq_queue      (slice_deq_queue[29:20]),
    .deq_rsp_valid  (slice_deq_rsp_valid[5:4]),
    .deq_rsp_empty  (slice_deq_rsp_empty[5:4]),
    .deq_rsp_addr   (slice_deq_rsp_addr[95:64]),
    .free_count     (slice_free_count[35:24]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[89:60]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[119:90]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24:18]),
    .scan_out       (scan_out[24:18])
  );

  qm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd3),
    .enq_valid      (slice_enq_valid[7:6]),
    .enq_queue      (slice_enq_queue[39:30]),
    .enq_rsp_valid  (slice_enq_rsp_valid[7:6]),
    .enq_rsp_drop   (slice_enq_rsp_drop[7:6]),
    .enq_rsp_addr   (slice_enq_rsp_addr[127:96]),
    .enq_note_valid (slice_enq_note_valid[7:6]),
    .enq_note_queue (slice_enq_note_queue[39:30]),
    .deq_valid      (slice_deq_valid[7:6]),
    .deq_queue      (slice_deq_queue[39:30]),
    .deq_rsp_valid  (slice_deq_rsp_valid[7:6]),
    .deq_rsp_empty  (slice_deq_rsp_empty[7:6]),
    .deq_rsp_addr   (slice_deq_rsp_addr[127:96]),
    .free_count     (slice_free_count[47:36]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[119:90]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[149:120]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:25]),
    .scan_out       (scan_out[31:25])
  );

  qm_slice u_slice4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd4),
    .enq_valid      (slice_enq_valid[9:8]),
    .enq_queue      (slice_enq_queue[49:40]),
    .enq_rsp_valid  (slice_enq_rsp_valid[9:8]),
    .enq_rsp_drop   (slice_enq_rsp_drop[9:8]),
    .enq_rsp_addr   (slice_enq_rsp_addr[159:128]),
    .enq_note_valid (slice_enq_note_valid[9:8]),
    .enq_note_queue (slice_enq_note_queue[49:40]),
    .deq_valid      (slice_deq_valid[9:8]),
    .deq_queue      (slice_deq_queue[49:40]),
    .deq_rsp_valid  (slice_deq_rsp_valid[9:8]),
    .deq_rsp_empty  (slice_deq_rsp_empty[9:8]),
    .deq_rsp_addr   (slice_deq_rsp_addr[159:128]),
    .free_count     (slice_free_count[59:48]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[149:120]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[179:150]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[38:32]),
    .scan_out       (scan_out[38:32])
  );

  qm_slice u_slice5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd5),
    .enq_valid      (slice_enq_valid[11:10]),
    .enq_queue      (slice_enq_queue[59:50]),
    .enq_rsp_valid  (slice_enq_rsp_valid[11:10]),
    .enq_rsp_drop   (slice_enq_rsp_drop[11:10]),
    .enq_rsp_addr   (slice_enq_rsp_addr[191:160]),
    .enq_note_valid (slice_enq_note_valid[11:10]),
    .enq_note_queue (slice_enq_note_queue[59:50]),
    .deq_valid      (slice_deq_valid[11:10]),
    .deq_queue      (slice_deq_queue[59:50]),
    .deq_rsp_valid  (slice_deq_rsp_valid[11:10]),
    .deq_rsp_empty  (slice_deq_rsp_empty[11:10]),
    .deq_rsp_addr   (slice_deq_rsp_addr[191:160]),
    .free_count     (slice_free_count[71:60]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[179:150]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[209:180]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[45:39]),
    .scan_out       (scan_out[45:39])
  );

  qm_slice u_slice6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd6),
    .enq_valid      (slice_enq_valid[13:12]),
    .enq_queue      (slice_enq_queue[69:60]),
    .enq_rsp_valid  (slice_enq_rsp_valid[13:12]),
    .enq_rsp_drop   (slice_enq_rsp_drop[13:12]),
    .enq_rsp_addr   (slice_enq_rsp_addr[223:192]),
    .enq_note_valid (slice_enq_note_valid[13:12]),
    .enq_note_queue (slice_enq_note_queue[69:60]),
    .deq_valid      (slice_deq_valid[13:12]),
    .deq_queue      (slice_deq_queue[69:60]),
    .deq_rsp_valid  (slice_deq_rsp_valid[13:12]),
    .deq_rsp_empty  (slice_deq_rsp_empty[13:12]),
    .deq_rsp_addr   (slice_deq_rsp_addr[223:192]),
    .free_count     (slice_free_count[83:72]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[209:180]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[239:210]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[52:46]),
    .scan_out       (scan_out[52:46])
  );

  qm_slice u_slice7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (ring_rst_n),
    .slice_id       (3'd7),
    .enq_valid      (slice_enq_valid[15:14]),
    .enq_queue      (slice_enq_queue[79:70]),
    .enq_rsp_valid  (slice_enq_rsp_valid[15:14]),
    .enq_rsp_drop   (slice_enq_rsp_drop[15:14]),
    .enq_rsp_addr   (slice_enq_rsp_addr[255:224]),
    .enq_note_valid (slice_enq_note_valid[15:14]),
    .enq_note_queue (slice_enq_note_queue[79:70]),
    .deq_valid      (slice_deq_valid[15:14]),
    .deq_queue      (slice_deq_queue[79:70]),
    .deq_rsp_valid  (slice_deq_rsp_valid[15:14]),
    .deq_rsp_empty  (slice_deq_rsp_empty[15:14]),
    .deq_rsp_addr   (slice_deq_rsp_addr[255:224]),
    .free_count     (slice_free_count[95:84]),
    .free_total     (free_total),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[239:210]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[269:240]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:53]),
    .scan_out       (scan_out[59:53])
  );

endmodule
