// -----------------------------------------------------------------------------
// anc_sample_port.sv   Sample port with clock-crossing FIFOs
// -----------------------------------------------------------------------------

module anc_sample_port (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        test_en,
  input  logic        smp_in_frame,
  input  logic        smp_in_valid,
  input  logic [15:0] smp_in_data,
  output logic        smp_out_valid,
  output logic [15:0] smp_out_data,
  input  logic        core_ready,
  output logic        in_frame_avail,
  input  logic        in_claim,
  input  logic        in_pop,
  output logic [15:0] in_data,
  output logic [3:0]  in_tag,
  input  logic        in_flush,
  input  logic        out_push,
  input  logic [15:0] out_data,
  input  logic        out_first,
  input  logic        out_last,
  input  logic [3:0]  out_tag,
  output logic        ev_underrun,
  output logic        ev_overrun,
  output logic        ev_frame_err
);

  logic        core_running;
  logic        smp_running;
  logic        smp_clear;
  logic        core_clear;
  logic        ready_seen;
  logic        wr_en;
  logic [2:0]  wr_index;
  logic [15:0] wr_data;
  logic [3:0]  wr_tag;
  logic        wr_commit;
  logic        has_room;
  logic        mark;
  logic [3:0]  mark_tag;
  logic        prev_passed;
  logic        overrun_toggle;
  logic        frame_err_toggle;
  logic        underrun_toggle;
  logic        pop_first;
  logic        step_valid;
  logic [1:0]  frames;
  logic        slot_first [2];
  logic [3:0]  slot_tag [2];
  logic        read_slot;
  logic [1:0]  read_word;
  logic [15:0] read_data;
  logic        release_frame;
  logic [2:0]  event_seen;
  logic [2:0]  event_last;

  // ---------------------------------------------------------------------------
  // Reset views and levels across the clocks
  // ---------------------------------------------------------------------------

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_rst_seen (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_smp_rst_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (smp_rst_n),
    .q     (smp_running)
  );

  assign smp_clear  = !core_running;
  assign core_clear = !smp_running;

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ready_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // ---------------------------------------------------------------------------
  // Input path
  // ---------------------------------------------------------------------------

  anc_sample_rx u_rx (
    .smp_clk          (smp_clk),
    .smp_rst_n        (smp_rst_n),
    .smp_clear        (smp_clear),
    .core_ready       (ready_seen),
    .smp_in_frame     (smp_in_frame),
    .smp_in_valid     (smp_in_valid),
    .smp_in_data      (smp_in_data),
    .has_room         (has_room),
    .wr_en            (wr_en),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_tag           (wr_tag),
    .wr_commit        (wr_commit),
    .mark             (mark),
    .mark_tag         (mark_tag),
    .prev_passed      (prev_passed),
    .overrun_toggle   (overrun_toggle),
    .frame_err_toggle (frame_err_toggle)
  );

  anc_in_fifo u_in_fifo (
    .smp_clk     (smp_clk),
    .smp_rst_n   (smp_rst_n),
    .smp_clear   (smp_clear),
    .test_en     (test_en),
    .wr_en       (wr_en),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .wr_tag      (wr_tag),
    .wr_commit   (wr_commit),
    .has_room    (has_room),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .core_clear  (core_clear),
    .frame_avail (in_frame_avail),
    .claim       (in_claim),
    .pop         (in_pop),
    .pop_first   (pop_first),
    .rd_data     (in_data),
    .rd_tag      (in_tag),
    .flush       (in_flush)
  );

  // ---------------------------------------------------------------------------
  // Output path
  // ---------------------------------------------------------------------------

  // A step whose first word was popped before a sample reset pushes into a
  // FIFO that has since been cleared, so its output is dropped here.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_valid <= 1'b0;
    end else if (core_clear) begin
      step_valid <= 1'b0;
    end else if (pop_first) begin
      step_valid <= 1'b1;
    end
  end

  anc_out_fifo u_out_fifo (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_clear    (core_clear),
    .test_en       (test_en),
    .push          (out_push && step_valid),
    .push_data     (out_data),
    .push_first    (out_first),
    .push_last     (out_last),
    .push_tag      (out_tag),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_clear     (smp_clear),
    .frames        (frames),
    .slot_first    (slot_first),
    .slot_tag      (slot_tag),
    .read_slot     (read_slot),
    .read_word     (read_word),
    .read_data     (read_data),
    .release_frame (release_frame)
  );

  anc_sample_tx u_tx (
    .smp_clk         (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .smp_clear       (smp_clear),
    .mark            (mark),
    .mark_tag        (mark_tag),
    .prev_passed     (prev_passed),
    .frames          (frames),
    .slot_first      (slot_first),
    .slot_tag        (slot_tag),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_data       (read_data),
    .release_frame   (release_frame),
    .smp_out_valid   (smp_out_valid),
    .smp_out_data    (smp_out_data),
    .underrun_toggle (underrun_toggle)
  );

  // ---------------------------------------------------------------------------
  // Event toggles to core pulses
  // ---------------------------------------------------------------------------

  anc_sync #(
    .STAGES (3),
    .WIDTH  (3)
  ) u_event_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({underrun_toggle, overrun_toggle, frame_err_toggle}),
    .q     (event_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_last <= '0;
    end else begin
      event_last <= event_seen;
    end
  end

  assign ev_underrun  = event_seen[2] != event_last[2] && !core_clear;
  assign ev_overrun   = event_seen[1] != event_last[1] && !core_clear;
  assign ev_frame_err = event_seen[0] != event_last[0] && !core_clear;

endmodule
