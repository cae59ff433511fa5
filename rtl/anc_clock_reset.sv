// -----------------------------------------------------------------------------
// anc_clock_reset.sv   Test clock muxes and reset synchronizers
// -----------------------------------------------------------------------------

module anc_clock_reset (
  input  logic clk,
  input  logic smp_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic smp_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic smp_clk_out,
  output logic ring_clk_out,
  output logic core_rst_n,
  output logic smp_side_rst_n,
  output logic ring_side_rst_n
);

  // ---------------------------------------------------------------------------
  // Test clock muxes
  // ---------------------------------------------------------------------------

  anc_clock_mux u_smp_clk_mux (
    .clk0    (smp_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (smp_clk_out)
  );

  anc_clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (ring_clk_out)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  anc_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  anc_reset_sync u_smp_rst_sync (
    .clk       (smp_clk_out),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_side_rst_n)
  );

  anc_reset_sync u_ring_rst_sync (
    .clk       (ring_clk_out),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

endmodule
