// -----------------------------------------------------------------------------
// anc_probe_channel.sv   Probe LFSR and sample history of one speaker
// -----------------------------------------------------------------------------

module anc_probe_channel #(
  parameter logic [30:0] SEED = 31'h12345678
) (
  input  logic               rst_n,
  input  logic               frame_clk,
  input  logic               restart,
  input  logic               probe_en,
  input  logic signed [15:0] probe_next,
  output logic signed [15:0] rnd_next,
  output logic signed [15:0] v_now,
  output logic signed [15:0] v_prev1,
  output logic signed [15:0] v_prev2
);

  logic [30:0] lfsr_q;

  // Sixteen steps of x^31 + x^28 + 1 at once. Every new bit is the XOR of two
  // bits of the present state, because the taps lie at least 16 bits apart.
  assign rnd_next = lfsr_q[30:15] ^ lfsr_q[27:12];

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q  <= SEED;
      v_now   <= '0;
      v_prev1 <= '0;
      v_prev2 <= '0;
    end else if (restart) begin
      lfsr_q  <= SEED;
      v_now   <= '0;
      v_prev1 <= '0;
      v_prev2 <= '0;
    end else begin
      lfsr_q  <= {lfsr_q[14:0], rnd_next};
      v_now   <= probe_en ? probe_next : '0;
      v_prev1 <= v_now;
      v_prev2 <= v_prev1;
    end
  end

endmodule
