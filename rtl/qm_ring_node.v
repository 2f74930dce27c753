// Configuration ring node. Each node is one cfg_clk stage of the ring. A frame
// for this node is taken off the ring, its access is handed to the clk domain
// by a request level and confirmed by an acknowledge level, and the answer is
// put back on the ring at the first cycle with no frame arriving. While the
// node is busy, or the core is in reset, frames for it pass with retry set.
module qm_ring_node (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  node_id,
  input  wire        ring_in_valid,
  input  wire [29:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [29:0] ring_out_data,
  output wire        reg_valid,
  output wire        reg_write,
  output wire [6:0]  reg_addr,
  output wire [15:0] reg_wdata,
  input  wire [15:0] reg_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] RELEASE = 2'd2;
  localparam [1:0] ANSWER = 2'd3;

  // Crossings
  reg         request;
  reg         acknowledge;
  reg  [15:0] read_hold;
  wire        request_sync;
  wire        acknowledge_sync;
  wire        core_running;

  qm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  qm_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  qm_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (cfg_clk),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  // Frame fields
  wire        frame_write;
  wire [3:0]  frame_node;
  wire [6:0]  frame_register;
  wire [15:0] frame_data;
  wire        frame_ack;
  wire        frame_retry;

  assign frame_write = ring_in_data[29];
  assign frame_node = ring_in_data[28:25];
  assign frame_register = ring_in_data[24:18];
  assign frame_data = ring_in_data[17:2];
  assign frame_ack = ring_in_data[1];
  assign frame_retry = ring_in_data[0];

  // Take, bounce or pass
  reg  [1:0]  phase;
  reg         access_write;
  reg  [6:0]  access_register;
  reg  [15:0] access_data;
  wire        addressed;
  wire        can_take;
  wire        take;
  wire        bounce;
  wire        insert;
  wire [29:0] answer;

  assign addressed = ring_in_valid & (frame_node == node_id) & ~frame_ack & ~frame_retry;
  assign can_take = (phase == IDLE) & ~acknowledge_sync & core_running;
  assign take = addressed & can_take;
  assign bounce = addressed & ~can_take;
  assign insert = (phase == ANSWER) & ~ring_in_valid;
  assign answer = {access_write, node_id, access_register, access_data, 2'b10};

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 30'd0;
    end else if (take) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 30'd0;
    end else if (bounce) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {ring_in_data[29:1], 1'b1};
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (insert) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 30'd0;
    end
  end

  // Handshake, ring side
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      phase <= IDLE;
      request <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (take) begin
            phase <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            phase <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            phase <= ANSWER;
          end
        end
        default: begin
          if (insert) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // The held fields change only while no request is raised, and the read
  // data only after the clk side has raised its acknowledge.
  always @(posedge cfg_clk) begin
    if (take) begin
      access_write <= frame_write;
      access_register <= frame_register;
      access_data <= frame_data;
    end else if ((phase == REQUEST) & acknowledge_sync & ~access_write) begin
      access_data <= read_hold;
    end
  end

  // Handshake, core side
  assign reg_valid = rst_n & request_sync & ~acknowledge;
  assign reg_write = access_write;
  assign reg_addr = access_register;
  assign reg_wdata = access_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always @(posedge clk) begin
    if (reg_valid) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
