// -----------------------------------------------------------------------------
// anc_reset_sync.sv   Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module anc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_q;

  // asynchronous assertion, release after two edges
  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (release_q)
  );

  // In test mode the pin drives the reset directly, so scan can control it.
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule
