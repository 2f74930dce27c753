// Reset synchronizer for an active-low pin reset. Assertion and release both
// pass the two stages, since the kit's scan flops have no asynchronous reset.
// In scan mode the pin drives the reset directly so that testers control it.
module qm_reset_sync (
  input  wire clk,
  input  wire rst_n_pin,
  input  wire scan_mode,
  output wire rst_n_sync
);

  wire rst_n_stage2;

  qm_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n_pin),
    .sync_out (rst_n_stage2)
  );

  assign rst_n_sync = scan_mode ? rst_n_pin : rst_n_stage2;

endmodule
