// Two-entry request buffer of one ingress lane
module qm_skid_buffer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       in_valid,
  output reg        in_ready,
  input  wire [8:0] in_queue,
  output reg        head_valid,
  output reg  [8:0] head_queue,
  input  wire       pop
);

  reg       tail_valid;
  reg [8:0] tail_queue;

  wire push = in_valid & in_ready;
  wire head_free = ~head_valid | pop;
  wire head_load = head_free & (tail_valid | push);
  wire tail_load = push & (head_free ? tail_valid : ~tail_valid);

  wire head_valid_next = head_free ? (tail_valid | push) : 1'b1;
  wire tail_valid_next = head_free ? (tail_valid & push) : (tail_valid | push);

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready <= ~tail_valid_next;
    end
  end

  // entries
  always @(posedge clk) begin
    if (head_load) begin
      head_queue <= tail_valid ? tail_queue : in_queue;
    end
    if (tail_load) begin
      tail_queue <= in_queue;
    end
  end

endmodule
