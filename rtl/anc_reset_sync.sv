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
  // The mux is a kit cell, because synthesis would otherwise add a consensus
  // gate that leaves a path from the raw pin to the registers in every mode.
  sg13g2_mux2_2 u_bypass (
    .A0 (release_q),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
