// -----------------------------------------------------------------------------
// anc_sample_rx.sv   Sample bus receiver and frame checks
// -----------------------------------------------------------------------------

module anc_sample_rx (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_clear,
  input  logic        core_ready,
  input  logic        smp_in_frame,
  input  logic        smp_in_valid,
  input  logic [15:0] smp_in_data,
  input  logic        has_room,
  output logic        wr_en,
  output logic [2:0]  wr_index,
  output logic [15:0] wr_data,
  output logic [3:0]  wr_tag,
  output logic        wr_commit,
  output logic        mark,
  output logic [3:0]  mark_tag,
  output logic        prev_passed,
  output logic        overrun_toggle,
  output logic        frame_err_toggle
);

  logic       frame_q;
  logic       valid_q;
  logic [3:0] next_tag;
  logic       collecting;
  logic [3:0] word_count;
  logic       late_flagged;
  logic       passed;
  logic       accept;
  logic       word;
  logic       take_word;
  logic       early_mark;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_q <= 1'b0;
      valid_q <= 1'b0;
      wr_data <= '0;
    end else begin
      frame_q <= smp_in_frame;
      valid_q <= smp_in_valid;
      wr_data <= smp_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame assembly
  // ---------------------------------------------------------------------------

  assign accept      = core_ready && !smp_clear;
  assign mark        = valid_q && frame_q;
  assign word        = valid_q && !frame_q;
  assign take_word   = word && collecting && accept && word_count < 4'd8;
  assign early_mark  = mark && collecting && word_count < 4'd8;
  assign mark_tag    = next_tag;
  assign prev_passed = passed;

  assign wr_en     = (mark && accept && has_room) || take_word;
  assign wr_index  = mark ? 3'd0 : word_count[2:0];
  assign wr_tag    = next_tag;
  assign wr_commit = take_word && word_count == 4'd7;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      next_tag         <= '0;
      collecting       <= 1'b0;
      word_count       <= '0;
      late_flagged     <= 1'b0;
      passed           <= 1'b0;
      overrun_toggle   <= 1'b0;
      frame_err_toggle <= 1'b0;
    end else if (smp_clear) begin
      collecting       <= 1'b0;
      word_count       <= '0;
      late_flagged     <= 1'b0;
      passed           <= 1'b0;
      overrun_toggle   <= 1'b0;
      frame_err_toggle <= 1'b0;
    end else if (mark) begin
      next_tag     <= next_tag + 4'd1;
      late_flagged <= 1'b0;
      passed       <= 1'b0;
      collecting   <= accept && has_room;
      word_count   <= 4'd1;
      if (early_mark) begin
        frame_err_toggle <= !frame_err_toggle;
      end
      if (accept && !has_room) begin
        overrun_toggle <= !overrun_toggle;
      end
    end else if (!accept) begin
      collecting <= 1'b0;
    end else if (take_word) begin
      word_count <= word_count + 4'd1;
      if (word_count == 4'd7) begin
        passed <= 1'b1;
      end
    end else if (word && collecting && !late_flagged) begin
      late_flagged     <= 1'b1;
      frame_err_toggle <= !frame_err_toggle;
    end
  end

endmodule
