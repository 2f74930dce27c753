// Enqueue admission for the even and odd lanes. The class threshold of each
// lane is prepared in E0 from the free total at the port, which is the total
// admission uses in the next cycle, and from the class code of the queue in
// E0, capped to what a pages-held count can reach. E1 is then left with one
// compare of two registers and the page and room terms.
module qm_admission #(
  parameter PAGES = 1536
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [14:0] free_total,
  input  wire [63:0] class_codes,
  input  wire [2:0]  even_next_class,
  input  wire [2:0]  odd_next_class,
  input  wire        even_valid,
  input  wire [5:0]  even_pages,
  input  wire        even_needs_page,
  input  wire        odd_valid,
  input  wire [5:0]  odd_pages,
  input  wire        odd_needs_page,
  input  wire        first_found,
  input  wire        second_found,
  output wire        even_admit,
  output wire        even_request,
  output wire        odd_admit,
  output wire        odd_request
);

  // Class threshold capped at 63
  // Pages held never exceed 32, and any threshold above 63 compares the
  // same as 63.
  function [5:0] capped_threshold;
    input [14:0] total;
    input [3:0]  code;
    reg   [22:0] threshold;
    begin
      if (code[3]) begin
        threshold = {8'd0, total} << code[2:0];
      end else begin
        threshold = {8'd0, total} >> (4'd8 - code);
      end
      capped_threshold = (|threshold[22:6]) ? 6'd63 : threshold[5:0];
    end
  endfunction

  // Reset threshold from 8 * PAGES at code 8
  localparam [14:0] TOTAL_RESET = {PAGES[11:0], 3'd0};
  localparam [5:0]  THRESHOLD_RESET = (TOTAL_RESET > 15'd63) ? 6'd63 : TOTAL_RESET[5:0];

  // Thresholds for E1
  // A class code written at one edge is used from the following edge on.
  // That is one cycle later than a direct read and still inside the
  // configuration window.
  wire [3:0] even_next_code;
  wire [3:0] odd_next_code;
  reg  [5:0] even_threshold;
  reg  [5:0] odd_threshold;

  assign even_next_code = class_codes[{even_next_class, 1'b0}*4 +: 4];
  assign odd_next_code = class_codes[{odd_next_class, 1'b1}*4 +: 4];

  always @(posedge clk) begin
    if (!rst_n) begin
      even_threshold <= THRESHOLD_RESET;
      odd_threshold <= THRESHOLD_RESET;
    end else begin
      even_threshold <= capped_threshold(free_total, even_next_code);
      odd_threshold <= capped_threshold(free_total, odd_next_code);
    end
  end

  // Threshold test
  wire even_below;
  wire odd_below;

  assign even_below = even_pages < even_threshold;
  assign odd_below = odd_pages < odd_threshold;

  // Ring room and a free page, even lane first
  wire even_room;
  wire odd_room;
  wire odd_page_free;

  assign even_room = ~even_pages[5];
  assign odd_room = ~odd_pages[5];

  assign even_admit = even_valid & even_below & (~even_needs_page | (even_room & first_found));
  assign even_request = even_admit & even_needs_page;

  assign odd_page_free = second_found | (first_found & ~even_request);
  assign odd_admit = odd_valid & odd_below & (~odd_needs_page | (odd_room & odd_page_free));
  assign odd_request = odd_admit & odd_needs_page;

endmodule
