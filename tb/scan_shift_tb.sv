// -----------------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift and capture through the routed netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS          = 4;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Bits shifted past the longest chain in each part of the pattern.
  localparam int MARGIN = 64;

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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;

  logic        smp_out_valid;
  logic [15:0] smp_out_data;
  logic        ring_dout;
  logic        ring_irq;
  logic [3:0]  scan_out;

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
  // Chain lengths
  // ---------------------------------------------------------------------------

  int registers [CHAINS];
  int lockups [CHAINS];
  int longest = 0;
  int failures = 0;

  initial begin
    int count;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_registers=%%d", chain), count)) begin
        $fatal(1, "SCAN SHIFT FAIL: no +chain%0d_registers given", chain);
      end
      registers[chain] = count;
      if (!$value$plusargs($sformatf("chain%0d_lockups=%%d", chain), count)) begin
        $fatal(1, "SCAN SHIFT FAIL: no +chain%0d_lockups given", chain);
      end
      lockups[chain] = count;
      longest = registers[chain] > longest ? registers[chain] : longest;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift cycle
  // ---------------------------------------------------------------------------

  // Inputs change with the falling edge and scan_out is read 1 ns before the
  // rising edge, so each read shows the chain state of the cycle before.
  task automatic clock_cycle(input logic [3:0] data, input logic enable, output logic [3:0] observed);
    scan_in = data;
    scan_en = enable;
    #(SHIFT_PERIOD_NS / 2.0 - 1.0);
    observed = scan_out;
    #1.0 clk = 1'b1;
    #(SHIFT_PERIOD_NS / 2.0) clk = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // 16-bit Fibonacci LFSR (x^16 + x^14 + x^13 + x^11 + 1), one per chain.
  logic [15:0] lfsr [CHAINS] = '{16'hACE1, 16'h1D2B, 16'h7F35, 16'hC0DE};

  function automatic logic next_random(int chain);
    logic feedback;
    feedback = lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5];
    lfsr[chain] = {feedback, lfsr[chain][15:1]};
    return feedback;
  endfunction

  // Alternating 0011 gives every register all four transitions.
  function automatic logic pair_pattern(int cycle);
    return cycle[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // Bits sent and seen in one run, each run starting at index 0.
  localparam int MAX_CYCLES = 16384;

  logic sent [CHAINS][MAX_CYCLES];
  logic expected [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   cycles = 0;

  // Shortest delay, in cycles, at which the output repeats the input for the
  // whole run, or -1 if there is none.
  function automatic int measured_length(int chain);
    int cycle;
    for (int delay = 0; delay < cycles - MARGIN; delay++) begin
      cycle = delay;
      while (cycle < cycles && seen[chain][cycle] === expected[chain][cycle - delay]) begin
        cycle++;
      end
      if (cycle == cycles) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Output of every cycle from `length` on against the input `length` cycles
  // earlier. The first few differences are printed.
  function automatic int mismatches(string run, int chain, int length);
    int count = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== expected[chain][cycle - length]) begin
        count++;
        if (count <= 5) begin
          $display("%s chain %0d: cycle %0d shows %b, expected bit %0d (%b)",
                   run, chain, cycle, seen[chain][cycle], cycle - length, expected[chain][cycle - length]);
        end
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic shift(input int count, input int pair_start, input int pair_cycles);
    logic [3:0] data;
    logic [3:0] observed;
    if (count > MAX_CYCLES) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d cycles do not fit in MAX_CYCLES", count);
    end
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= pair_start && cycle < pair_start + pair_cycles) begin
          data[chain] = pair_pattern(cycle - pair_start);
        end else begin
          data[chain] = next_random(chain);
        end
      end
      clock_cycle(data, 1'b1, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = data[chain];
        seen[chain][cycle] = observed[chain];
      end
    end
    cycles = count;
  endtask

  // A fault given on the command line flips one expected bit of a chain
  // (+flip_chain) or adds a cycle to its expected length (+late_chain), so
  // that a run shows the check failing.
  int flip_chain = -1;
  int late_chain = -1;

  task automatic check_run(string run);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        expected[chain][cycle] = sent[chain][cycle];
      end
      if (chain == flip_chain) begin
        expected[chain][longest + MARGIN] = ~expected[chain][longest + MARGIN];
      end
      length = registers[chain] + (chain == late_chain);
      errors = mismatches(run, chain, length);
      $display("%s chain %0d: %0d registers, %0d lock-up latches, expected %0d cycles, measured %0d, %0d of %0d bits wrong",
               run, chain, registers[chain], lockups[chain], length, measured_length(chain), errors, cycles - length);
      if (errors != 0 || cycles - length < longest) begin
        failures++;
      end
    end
  endtask

  initial begin
    int pattern_cycles;
    int loaded;
    int zeros;
    int ones;
    int changed;
    logic [3:0] observed;
    time start;

    void'($value$plusargs("flip_chain=%d", flip_chain));
    void'($value$plusargs("late_chain=%d", late_chain));
    #1;
    pattern_cycles = longest + MARGIN;

    // Shift: random, then 0011, then random again, which is left in the
    // chains as the load for the capture.
    start = $time;
    shift(2 * pattern_cycles + longest, pattern_cycles, pattern_cycles);
    check_run("shift");

    // Capture: one clock with scan_en low.
    clock_cycle(4'b0000, 1'b0, observed);
    loaded = cycles;

    // Unload behind a new random load. The first bits out are the captured
    // state, which is only counted, and the rest must repeat the load.
    shift(pattern_cycles + longest, 0, 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      zeros = 0;
      ones = 0;
      changed = 0;
      for (int cycle = 0; cycle < registers[chain]; cycle++) begin
        zeros += seen[chain][cycle] === 1'b0;
        ones += seen[chain][cycle] === 1'b1;
        changed += seen[chain][cycle] !== expected[chain][loaded - registers[chain] + cycle];
      end
      $display("capture chain %0d: %0d zeros, %0d ones, %0d unknown, %0d registers changed",
               chain, zeros, ones, registers[chain] - zeros - ones, changed);
    end
    check_run("unload");

    $display("%0d clock cycles of %0.0f ns", int'(($time - start) / SHIFT_PERIOD_NS), SHIFT_PERIOD_NS);
    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d chain checks failed", failures);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
