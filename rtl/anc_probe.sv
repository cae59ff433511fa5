// -----------------------------------------------------------------------------
// anc_probe.sv   Probe generators, error statistics and probe gains
// -----------------------------------------------------------------------------

module anc_probe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               restart,
  input  logic               frame_start,
  input  logic               probe_en,
  output logic signed [15:0] v_now [4],
  output logic signed [15:0] v_prev1 [4],
  output logic signed [15:0] v_prev2 [4],
  input  logic               stats_update,
  input  logic signed [15:0] e [4],
  input  logic signed [15:0] fs [4],
  input  logic [14:0]        g_min,
  input  logic [14:0]        g_max,
  input  logic [14:0]        g_step,
  input  logic [2:0]         lambda,
  output logic [15:0]        pe [4],
  output logic [15:0]        pf [4],
  output logic [14:0]        gain [4],
  output logic               gain_held,
  output logic               stats_busy
);

  localparam logic [30:0] SEEDS [4] = '{
    31'h12345678,
    31'h2468ACE1,
    31'h3C3C3C3D,
    31'h5A5A5A5B
  };

  // ---------------------------------------------------------------------------
  // Frame clock
  // ---------------------------------------------------------------------------

  logic frame_clk;

  // The gate is open during reset, so the seeds load even when the reset
  // never falls, as in a simulation that starts with every node at zero.
  anc_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_start || restart || !rst_n),
    .test_en (test_en),
    .gclk    (frame_clk)
  );

  // ---------------------------------------------------------------------------
  // Settings of the step
  // ---------------------------------------------------------------------------

  logic [14:0] g_min_q;
  logic [14:0] g_max_q;
  logic [14:0] g_step_q;
  logic [2:0]  lambda_q;

  // The limits are taken at frame start, so a register write during the step
  // reaches the gains only at the next step.
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_min_q  <= '0;
      g_max_q  <= '0;
      g_step_q <= '0;
      lambda_q <= '0;
    end else if (restart) begin
      g_min_q  <= '0;
      g_max_q  <= '0;
      g_step_q <= '0;
      lambda_q <= '0;
    end else begin
      g_min_q  <= g_min;
      g_max_q  <= g_max;
      g_step_q <= g_step;
      lambda_q <= lambda;
    end
  end

  // ---------------------------------------------------------------------------
  // Speaker channels
  // ---------------------------------------------------------------------------

  logic signed [15:0] rnd_next [4];
  logic signed [15:0] probe_next [4];

  for (genvar s = 0; s < 4; s++) begin : g_channel
    anc_probe_channel #(
      .SEED (SEEDS[s])
    ) u_channel (
      .rst_n      (rst_n),
      .frame_clk  (frame_clk),
      .restart    (restart),
      .probe_en   (probe_en),
      .probe_next (probe_next[s]),
      .rnd_next   (rnd_next[s]),
      .v_now      (v_now[s]),
      .v_prev1    (v_prev1[s]),
      .v_prev2    (v_prev2[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Statistics and gains
  // ---------------------------------------------------------------------------

  anc_probe_stats u_stats (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .restart      (restart),
    .stats_update (stats_update),
    .e            (e),
    .fs           (fs),
    .g_min        (g_min_q),
    .g_max        (g_max_q),
    .g_step       (g_step_q),
    .lambda       (lambda_q),
    .rnd_next     (rnd_next),
    .probe_next   (probe_next),
    .pe           (pe),
    .pf           (pf),
    .gain         (gain),
    .gain_held    (gain_held),
    .busy         (stats_busy)
  );

  // ---------------------------------------------------------------------------
  // Handshake checks
  // ---------------------------------------------------------------------------

  // Frame start must wait for the update to end, because the next probe
  // samples are formed last.
  a_frame_while_busy : assert property (@(posedge clk) disable iff (!rst_n)
                                        frame_start |-> !(stats_busy || stats_update));

endmodule
