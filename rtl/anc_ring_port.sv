// -----------------------------------------------------------------------------
// anc_ring_port.sv   Register ring shift register and handshake
// -----------------------------------------------------------------------------

module anc_ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        ring_sel_n,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        ring_irq,
  output logic        req_toggle,
  output logic [31:0] command,
  input  logic        ack_toggle,
  input  logic [26:0] answer,
  input  logic        ready_level,
  input  logic        irq
);

  localparam logic [31:0] BusyWord = 32'h4000_0000;
  localparam logic [31:0] NrdyWord = 32'h2000_0000;

  logic        core_running;
  logic        core_clear;
  logic        ready_seen;
  logic        ack_seen;
  logic        ack_last;
  logic [31:0] shift;
  logic        sel_high;
  logic        in_frame;
  logic        busy_frame;
  logic        pending;
  logic        answer_ready;
  logic        frame_start;
  logic        frame_end;
  logic        not_ready;
  logic        ack_event;
  logic        start_command;
  logic [31:0] answer_word;

  // ---------------------------------------------------------------------------
  // Levels and toggles from the core clock
  // ---------------------------------------------------------------------------

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_rst_seen (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  anc_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ready_level),
    .q     (ready_seen)
  );

  anc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_irq_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (irq),
    .q     (ring_irq)
  );

  // ---------------------------------------------------------------------------
  // Frame detection and handshake
  // ---------------------------------------------------------------------------

  assign core_clear    = !core_running;
  assign not_ready     = core_clear || !ready_seen;
  assign ack_event     = ack_seen != ack_last && pending && !core_clear;
  assign frame_start   = !ring_sel_n && sel_high;
  assign frame_end     = ring_sel_n && in_frame;
  assign start_command = frame_end && !busy_frame && !not_ready;
  assign answer_word   = {answer[26], 1'b0, answer[25:24], 4'd0, answer[23:0]};
  assign ring_dout     = shift[31];

  // After a ring reset, sel_high starts low, so a frame already being
  // shifted is ignored up to its end.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sel_high     <= 1'b0;
      in_frame     <= 1'b0;
      busy_frame   <= 1'b0;
      ack_last     <= 1'b0;
      pending      <= 1'b0;
      answer_ready <= 1'b0;
      req_toggle   <= 1'b0;
    end else begin
      sel_high <= ring_sel_n;
      ack_last <= ack_seen;

      if (frame_start) begin
        in_frame   <= 1'b1;
        busy_frame <= pending;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end

      if (core_clear) begin
        pending    <= 1'b0;
        req_toggle <= 1'b0;
      end else if (start_command) begin
        pending    <= 1'b1;
        req_toggle <= !req_toggle;
      end else if (ack_event) begin
        pending <= 1'b0;
      end

      if (frame_end) begin
        answer_ready <= 1'b0;
      end else if (ack_event && !ring_sel_n) begin
        answer_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift register and command hold
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (!ring_sel_n) begin
      shift <= {shift[30:0], ring_din};
    end else if (frame_end) begin
      if (busy_frame && (answer_ready || ack_event)) begin
        shift <= answer_word;
      end else if (busy_frame) begin
        shift <= pending && !core_clear ? BusyWord : NrdyWord;
      end else if (not_ready) begin
        shift <= NrdyWord;
      end else begin
        shift <= BusyWord;
      end
    end else if (ack_event) begin
      shift <= answer_word;
    end else if (core_clear && pending) begin
      shift <= NrdyWord;
    end
  end

  // The command is held without reset, so a reset of either side can never
  // leave a half-cleared command that looks valid.
  always_ff @(posedge ring_clk) begin
    if (start_command) begin
      command <= shift;
    end
  end

endmodule
