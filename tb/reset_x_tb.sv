// -----------------------------------------------------------------------------
// reset_x_tb.sv   Four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS  = 8.695;
  localparam real SMP_PERIOD_NS  = 40.69;
  localparam real RING_PERIOD_NS = 100.0;

  // The specification's shortest reset.
  localparam real RESET_NS = 500.0;

  // Release synchronizer, clear sweep of 512 cycles, and margin.
  localparam int SETTLE_CYCLES = 1000;
  localparam int CHECK_CYCLES  = 3000;

  logic        clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        smp_in_frame = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [15:0] smp_in_data = '0;
  logic        ring_sel_n = 1'b1;
  logic        ring_din = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;

  logic        smp_out_valid;
  logic [15:0] smp_out_data;
  logic        ring_dout;
  logic        ring_irq;
  logic [3:0]  scan_out;

  int unknown_count = 0;
  bit checking = 1'b0;

  busia_anc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_in_frame  (smp_in_frame),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_sel_n    (ring_sel_n),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .ring_irq      (ring_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  task automatic check_known(input string name, input logic [15:0] value);
    if (^value === 1'bx) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $error("%s is unknown (%b) at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("smp_out_valid", {15'b0, smp_out_valid});
      check_known("smp_out_data", smp_out_data);
      check_known("ring_dout", {15'b0, ring_dout});
      check_known("ring_irq", {15'b0, ring_irq});
      check_known("scan_out", {12'b0, scan_out});
    end
  end

  // ---------------------------------------------------------------------------
  // Ring frame
  // ---------------------------------------------------------------------------

  // One 32-bit frame, MSB first, changed on the falling edge. The previous
  // frame's answer is read from ring_dout before each shift.
  task automatic ring_frame(input logic [31:0] frame, output logic [31:0] answer);
    @(negedge ring_clk);
    ring_sel_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      ring_din = frame[bit_index];
      answer[bit_index] = ring_dout;
      @(negedge ring_clk);
    end
    ring_sel_n = 1'b1;
    ring_din = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] answer;

    #(RING_PERIOD_NS);

    // RESET_X_SKIP_RESET leaves the resets high, which the check must catch.
`ifndef RESET_X_SKIP_RESET
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
`endif
    #(RESET_NS);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;

    // A read of ID, then a frame that shifts its answer out on ring_dout.
    ring_frame(32'h0000_0000, answer);
    repeat (20) @(posedge ring_clk);
    ring_frame(32'h0000_0000, answer);
    $display("ring answer to the ID read: %h", answer);

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    if (unknown_count != 0) begin
      $fatal(1, "RESET X FAIL: %0d unknown output samples after reset", unknown_count);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
