// Enqueue admission for the even and odd lanes in E1
module qm_admission #(
  parameter PAGES = 1536
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [14:0] free_total,
  input  wire [63:0] class_codes,
  input  wire        even_valid,
  input  wire [2:0]  even_class,
  input  wire [5:0]  even_pages,
  input  wire        even_needs_page,
  input  wire        odd_valid,
  input  wire [2:0]  odd_class,
  input  wire [5:0]  odd_pages,
  input  wire        odd_needs_page,
  input  wire        first_found,
  input  wire        second_found,
  output wire        even_admit,
  output wire        even_request,
  output wire        odd_admit,
  output wire        odd_request
);

  localparam [14:0] TOTAL_RESET = {PAGES[11:0], 3'd0};

  // Free total input register
  reg [14:0] total;

  always @(posedge clk) begin
    if (!rst_n) begin
      total <= TOTAL_RESET;
    end else begin
      total <= free_total;
    end
  end

  // Pages held against the class threshold
  function below_threshold;
    input [5:0]  pages;
    input [14:0] scale_total;
    input [3:0]  code;
    reg   [22:0] threshold;
    begin
      if (code[3]) begin
        threshold = {8'd0, scale_total} << code[2:0];
      end else begin
        threshold = {8'd0, scale_total} >> (4'd8 - code);
      end
      below_threshold = {17'd0, pages} < threshold;
    end
  endfunction

  wire [3:0] even_code;
  wire [3:0] odd_code;
  wire       even_below;
  wire       odd_below;

  assign even_code = class_codes[{even_class, 1'b0}*4 +: 4];
  assign odd_code = class_codes[{odd_class, 1'b1}*4 +: 4];
  assign even_below = below_threshold(even_pages, total, even_code);
  assign odd_below = below_threshold(odd_pages, total, odd_code);

  // Ring room and a free page, even lane first
  wire even_room;
  wire odd_room;
  wire odd_page_free;

  assign even_room = even_pages < 6'd32;
  assign odd_room = odd_pages < 6'd32;

  assign even_admit = even_valid & even_below & (~even_needs_page | (even_room & first_found));
  assign even_request = even_admit & even_needs_page;

  assign odd_page_free = even_request ? second_found : first_found;
  assign odd_admit = odd_valid & odd_below & (~odd_needs_page | (odd_room & odd_page_free));
  assign odd_request = odd_admit & odd_needs_page;

endmodule
