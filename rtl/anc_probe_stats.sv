// -----------------------------------------------------------------------------
// anc_probe_stats.sv   Smoothed powers, probe gains and next probe samples
// -----------------------------------------------------------------------------

module anc_probe_stats (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               restart,
  input  logic               stats_update,
  input  logic signed [15:0] e [4],
  input  logic signed [15:0] fs [4],
  input  logic [14:0]        g_min,
  input  logic [14:0]        g_max,
  input  logic [14:0]        g_step,
  input  logic [2:0]         lambda,
  input  logic signed [15:0] rnd_next [4],
  output logic signed [15:0] probe_next [4],
  output logic [15:0]        pe [4],
  output logic [15:0]        pf [4],
  output logic [14:0]        gain [4],
  output logic               gain_held,
  output logic               busy
);

  // ---------------------------------------------------------------------------
  // Update sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    LOAD_E,
    SQUARE_E,
    POWER_E,
    SQUARE_F,
    POWER_F,
    OPERANDS,
    GAIN,
    LOAD_P,
    PRODUCT,
    PROBE
  } phase_t;

  phase_t     phase_q;
  phase_t     phase_next;
  logic [1:0] channel_q;
  logic [3:0] bit_q;
  logic       start;
  logic       bit_last;
  logic       load_e_q;
  logic       write_pe_q;
  logic       write_pf_q;
  logic       load_operands_q;
  logic       write_gain_q;
  logic       load_p_q;
  logic       write_probe_q;

  assign start    = stats_update && !busy;
  assign bit_last = (bit_q == 4'd15);

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE: begin
        if (start) begin
          phase_next = LOAD_E;
        end
      end
      LOAD_E: begin
        phase_next = SQUARE_E;
      end
      SQUARE_E: begin
        if (bit_last) begin
          phase_next = POWER_E;
        end
      end
      POWER_E: begin
        phase_next = SQUARE_F;
      end
      SQUARE_F: begin
        if (bit_last) begin
          phase_next = POWER_F;
        end
      end
      POWER_F: begin
        phase_next = OPERANDS;
      end
      OPERANDS: begin
        phase_next = GAIN;
      end
      GAIN: begin
        phase_next = LOAD_P;
      end
      LOAD_P: begin
        phase_next = PRODUCT;
      end
      PRODUCT: begin
        if (bit_last) begin
          phase_next = PROBE;
        end
      end
      PROBE: begin
        phase_next = (channel_q == 2'd3) ? IDLE : LOAD_E;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // The strobes are decoded one cycle early to keep the decode out of the
  // arithmetic paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q         <= IDLE;
      channel_q       <= '0;
      bit_q           <= '0;
      busy            <= 1'b0;
      load_e_q        <= 1'b0;
      write_pe_q      <= 1'b0;
      write_pf_q      <= 1'b0;
      load_operands_q <= 1'b0;
      write_gain_q    <= 1'b0;
      load_p_q        <= 1'b0;
      write_probe_q   <= 1'b0;
    end else if (restart) begin
      phase_q         <= IDLE;
      channel_q       <= '0;
      bit_q           <= '0;
      busy            <= 1'b0;
      load_e_q        <= 1'b0;
      write_pe_q      <= 1'b0;
      write_pf_q      <= 1'b0;
      load_operands_q <= 1'b0;
      write_gain_q    <= 1'b0;
      load_p_q        <= 1'b0;
      write_probe_q   <= 1'b0;
    end else begin
      phase_q         <= phase_next;
      busy            <= (phase_next != IDLE);
      load_e_q        <= (phase_next == LOAD_E);
      write_pe_q      <= (phase_next == POWER_E);
      write_pf_q      <= (phase_next == POWER_F);
      load_operands_q <= (phase_next == OPERANDS);
      write_gain_q    <= (phase_next == GAIN);
      load_p_q        <= (phase_next == LOAD_P);
      write_probe_q   <= (phase_next == PROBE);
      if ((phase_q == SQUARE_E) || (phase_q == SQUARE_F) || (phase_q == PRODUCT)) begin
        bit_q <= bit_q + 4'd1;
      end
      if ((phase_q == PROBE) || (phase_q == IDLE)) begin
        channel_q <= (phase_q == PROBE) ? channel_q + 2'd1 : 2'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic capture_clk;
  logic work_clk;

  // Both gates are open during reset, for the reason given in anc_probe.
  anc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (start || !rst_n),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  anc_clock_gate u_work_gate (
    .clk     (clk),
    .enable  (busy || restart || !rst_n),
    .test_en (test_en),
    .gclk    (work_clk)
  );

  // ---------------------------------------------------------------------------
  // Captured errors
  // ---------------------------------------------------------------------------

  logic signed [15:0] e_q [4];
  logic signed [15:0] fs_q [4];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        e_q[s]  <= '0;
        fs_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        e_q[s]  <= e[s];
        fs_q[s] <= fs[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Serial multiplier
  // ---------------------------------------------------------------------------

  logic signed [15:0] multiplicand_q;
  logic [15:0]        high_q;
  logic [15:0]        low_q;
  logic [16:0]        addend;
  logic [16:0]        partial_sum;
  logic [15:0]        product_scaled;

  // The last step takes the multiplier's sign bit, which weighs -2^15.
  always_comb begin
    addend = '0;
    if (low_q[0]) begin
      addend = bit_last ? -{multiplicand_q[15], multiplicand_q} : {multiplicand_q[15], multiplicand_q};
    end
  end

  assign partial_sum    = {high_q[15], high_q} + addend;
  assign product_scaled = {high_q[14:0], low_q[15]};

  // The multiplier shifts in every cycle that loads nothing, so it needs no
  // hold path. Its value between loads is never used.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand_q <= '0;
      high_q         <= '0;
      low_q          <= '0;
    end else if (load_e_q) begin
      multiplicand_q <= e_q[channel_q];
      high_q         <= '0;
      low_q          <= e_q[channel_q];
    end else if (write_pe_q) begin
      multiplicand_q <= fs_q[channel_q];
      high_q         <= '0;
      low_q          <= fs_q[channel_q];
    end else if (load_p_q) begin
      multiplicand_q <= rnd_next[channel_q];
      high_q         <= '0;
      low_q          <= {1'b0, gain[channel_q]};
    end else begin
      high_q <= partial_sum[16:1];
      low_q  <= {partial_sum[0], low_q[15:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Smoothed powers
  // ---------------------------------------------------------------------------

  logic [15:0]        power_old;
  logic signed [16:0] power_diff;
  logic [15:0]        power_move;
  logic [15:0]        power_new;

  // The old power comes from a register, which keeps the channel multiplexers
  // out of the update. It loads Pe with the error and Pf with the filtered
  // probe, and neither is written before its own update.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_old <= '0;
    end else if (restart) begin
      power_old <= '0;
    end else if (load_e_q) begin
      power_old <= pe[channel_q];
    end else if (write_pe_q) begin
      power_old <= pf[channel_q];
    end
  end

  assign power_diff = $signed({1'b0, product_scaled}) - $signed({1'b0, power_old});
  assign power_move = 16'(power_diff >>> lambda);

  // The result lies between the old power and the new square, so 16 bits hold it.
  assign power_new = power_old + power_move;

  // ---------------------------------------------------------------------------
  // Probe gain
  // ---------------------------------------------------------------------------

  logic [15:0]        pe_operand_q;
  logic [15:0]        pf_operand_q;
  logic [14:0]        gain_operand_q;
  logic               gain_raise;
  logic signed [16:0] gain_up;
  logic signed [16:0] gain_down;
  logic               up_below;
  logic               up_above;
  logic               down_below;
  logic               down_above;
  logic               bounds_crossed;
  logic signed [16:0] gain_moved;
  logic               gain_below;
  logic               gain_above;
  logic               gain_limit;
  logic [14:0]        gain_next;

  // The gain update starts from registers, which keeps the channel
  // multiplexers out of its path. They load one phase after POWER_F, because
  // Pf is written at the end of POWER_F and a load there takes the previous
  // frame's value.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_operand_q   <= '0;
      pf_operand_q   <= '0;
      gain_operand_q <= '0;
    end else if (restart) begin
      pe_operand_q   <= '0;
      pf_operand_q   <= '0;
      gain_operand_q <= '0;
    end else if (load_operands_q) begin
      pe_operand_q   <= pe[channel_q];
      pf_operand_q   <= pf[channel_q];
      gain_operand_q <= gain[channel_q];
    end
  end

  assign gain_raise = {pf_operand_q, 1'b0} >= {1'b0, pe_operand_q};

  // Both steps are formed with their bounds at once, and the compare of the
  // powers only selects among them, so that the compare, the step and the
  // bounds do not follow one another.
  assign gain_up        = $signed({2'b00, gain_operand_q}) + $signed({2'b00, g_step});
  assign gain_down      = $signed({2'b00, gain_operand_q}) - $signed({2'b00, g_step});
  assign up_below       = gain_up < $signed({2'b00, g_min});
  assign up_above       = gain_up > $signed({2'b00, g_max});
  assign down_below     = gain_down < $signed({2'b00, g_min});
  assign down_above     = gain_down > $signed({2'b00, g_max});
  assign bounds_crossed = g_min > g_max;

  assign gain_moved = gain_raise ? gain_up : gain_down;
  assign gain_below = gain_raise ? up_below : down_below;
  assign gain_above = gain_raise ? up_above : down_above;

  // A step below G_MIN gives G_MIN, which is itself held at G_MAX where the
  // bounds cross.
  assign gain_limit = gain_below ? bounds_crossed : gain_above;
  assign gain_next  = gain_limit ? g_max : (gain_below ? g_min : gain_moved[14:0]);

  // A restart in the cycle of the update clears the gain instead.
  assign gain_held = write_gain_q && !restart && gain_limit;

  // ---------------------------------------------------------------------------
  // Statistics registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        pe[s]         <= '0;
        pf[s]         <= '0;
        gain[s]       <= '0;
        probe_next[s] <= '0;
      end
    end else if (restart) begin
      for (int s = 0; s < 4; s++) begin
        pe[s]         <= '0;
        pf[s]         <= '0;
        gain[s]       <= '0;
        probe_next[s] <= '0;
      end
    end else begin
      if (write_pe_q) begin
        pe[channel_q] <= power_new;
      end
      if (write_pf_q) begin
        pf[channel_q] <= power_new;
      end
      if (write_gain_q) begin
        gain[channel_q] <= gain_next;
      end
      if (write_probe_q) begin
        probe_next[channel_q] <= product_scaled;
      end
    end
  end

endmodule
