// -----------------------------------------------------------------------------
// memory_mutant_tb.sv   Original and mutated memory wrappers side by side
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module memory_mutant_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam int  ROUNDS        = 6;
  localparam int  TRAFFIC       = 3000;
  localparam int  BIST_TIMEOUT  = 8000;

  // +open_read raises test_en at random, so that the read registers also load
  // after writes. +random_bist replaces the March C- engine by BIST accesses
  // in random order. Each must make one pair differ.
  bit open_read;
  bit random_bist;

  logic clk = 1'b0;
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic        rst_n = 1'b0;
  logic        test_en = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] din = '0;
  logic [63:0] bm = '0;
  logic        go = 1'b0;

  logic        own_bist_en = 1'b0;
  logic        own_bist_men = 1'b0;
  logic        own_bist_wen = 1'b0;
  logic        own_bist_ren = 1'b0;
  logic [8:0]  own_bist_addr = '0;
  logic        own_bist_data_one = 1'b0;

  logic        engine_bist_en;
  logic        engine_bist_men;
  logic        engine_bist_wen;
  logic        engine_bist_ren;
  logic [8:0]  engine_bist_addr;
  logic        engine_bist_data_one;
  logic        engine_busy;
  logic        engine_done;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data_one;

  assign bist_en       = random_bist ? own_bist_en       : engine_bist_en;
  assign bist_men      = random_bist ? own_bist_men      : engine_bist_men;
  assign bist_wen      = random_bist ? own_bist_wen      : engine_bist_wen;
  assign bist_ren      = random_bist ? own_bist_ren      : engine_bist_ren;
  assign bist_addr     = random_bist ? own_bist_addr     : engine_bist_addr;
  assign bist_data_one = random_bist ? own_bist_data_one : engine_bist_data_one;

  // ---------------------------------------------------------------------------
  // Wrappers
  // ---------------------------------------------------------------------------

  logic [63:0] xu_original_rdata;
  logic [63:0] xu_mutant_rdata;
  logic [15:0] ref_original_rdata;
  logic [15:0] ref_mutant_rdata;

  anc_sram_512x64 u_xu_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .men           (men),
    .wen           (wen),
    .addr          (addr),
    .din           (din),
    .bm            (bm),
    .rdata         (xu_original_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x64_mutant u_xu_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .men           (men),
    .wen           (wen),
    .addr          (addr),
    .din           (din),
    .bm            (bm),
    .rdata         (xu_mutant_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x16 u_ref_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .men           (men),
    .wen           (wen),
    .addr          (addr),
    .din           (din[15:0]),
    .rdata         (ref_original_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  anc_sram_512x16_mutant u_ref_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .men           (men),
    .wen           (wen),
    .addr          (addr),
    .din           (din[15:0]),
    .rdata         (ref_mutant_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  // ---------------------------------------------------------------------------
  // March C- engines
  // ---------------------------------------------------------------------------

  // One engine reads the original wrappers and drives the BIST bus of all
  // four. The second reads the mutated wrappers, so that both verdicts can be
  // compared.
  logic [63:0] original_rdata_64 [8];
  logic [63:0] mutant_rdata_64 [8];
  logic [15:0] original_rdata_16 [2];
  logic [15:0] mutant_rdata_16 [2];
  logic [9:0]  original_fail;
  logic [9:0]  mutant_fail;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      original_rdata_64[m] = xu_original_rdata;
      mutant_rdata_64[m]   = xu_mutant_rdata;
    end
    original_rdata_16[0] = ref_original_rdata;
    original_rdata_16[1] = ref_original_rdata;
    mutant_rdata_16[0]   = ref_mutant_rdata;
    mutant_rdata_16[1]   = ref_mutant_rdata;
  end

  anc_bist u_original_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .go            (go),
    .busy          (engine_busy),
    .done          (engine_done),
    .fail          (original_fail),
    .bist_en       (engine_bist_en),
    .bist_men      (engine_bist_men),
    .bist_wen      (engine_bist_wen),
    .bist_ren      (engine_bist_ren),
    .bist_addr     (engine_bist_addr),
    .bist_ph_men   (),
    .bist_data_one (engine_bist_data_one),
    .rdata_64      (original_rdata_64),
    .rdata_16      (original_rdata_16)
  );

  anc_bist u_mutant_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .go            (go),
    .busy          (),
    .done          (),
    .fail          (mutant_fail),
    .bist_en       (),
    .bist_men      (),
    .bist_wen      (),
    .bist_ren      (),
    .bist_addr     (),
    .bist_ph_men   (),
    .bist_data_one (),
    .rdata_64      (mutant_rdata_64),
    .rdata_16      (mutant_rdata_16)
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  int cycles = 0;
  int xu_mismatches = 0;
  int ref_mismatches = 0;
  int fail_mismatches = 0;
  int xu_dout_differs = 0;
  int ref_dout_differs = 0;
  int xu_writes = 0;
  int xu_reads_after_write = 0;
  int bist_runs = 0;
  int resets = 0;
  bit last_was_write = 1'b0;

  // The read registers change on the rising edge only, so the falling edge
  // samples them free of races.
  always @(negedge clk) begin
    cycles++;
    if (xu_original_rdata !== xu_mutant_rdata) begin
      xu_mismatches++;
      if (xu_mismatches <= 5) begin
        $display("XU rdata differs at %0.1f ns: original %h, mutant %h",
                 $realtime, xu_original_rdata, xu_mutant_rdata);
      end
    end
    if (ref_original_rdata !== ref_mutant_rdata) begin
      ref_mismatches++;
      if (ref_mismatches <= 5) begin
        $display("REF rdata differs at %0.1f ns: original %h, mutant %h",
                 $realtime, ref_original_rdata, ref_mutant_rdata);
      end
    end
    if (original_fail !== mutant_fail) begin
      fail_mismatches++;
    end
    if (u_xu_original.dout !== u_xu_mutant.dout) begin
      xu_dout_differs++;
    end
  end

  // The mutated REF macro takes its BIST access on the falling edge, so its
  // output is sampled just after that edge.
  always @(negedge clk) begin
    #1;
    if (u_ref_original.dout !== u_ref_mutant.dout) begin
      ref_dout_differs++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !bist_en && men) begin
      if (wen) begin
        xu_writes++;
      end else if (last_was_write) begin
        xu_reads_after_write++;
      end
      last_was_write = wen;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  // Drive 1 ns after the rising edge, as a register would.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_functional();
    men = 1'b0;
    wen = 1'b0;
    test_en = 1'b0;
  endtask

  // Most accesses fall in 16 words, so that reads often follow writes to the
  // same word.
  task automatic random_access();
    men = ($urandom_range(9) < 7);
    wen = $urandom_range(1);
    addr = ($urandom_range(9) < 7) ? 9'($urandom_range(15)) : 9'($urandom_range(511));
    din = {$urandom, $urandom};
    bm = ($urandom_range(3) == 0) ? {$urandom, $urandom} : '1;
    test_en = open_read && ($urandom_range(3) == 0);
  endtask

  task automatic core_reset(input int length);
    idle_functional();
    rst_n = 1'b0;
    resets++;
    repeat (length) next_cycle();
    rst_n = 1'b1;
  endtask

  task automatic traffic(input int count);
    repeat (count) begin
      next_cycle();
      random_access();
    end
    next_cycle();
    idle_functional();
  endtask

  // The engine holds the functional side idle and guards every change of
  // A_BIST_EN by an idle cycle, as the sequencer and the specification do.
  // abort_at > 0 applies a core reset that many cycles after the start.
  task automatic engine_run(input int abort_at);
    int waited;
    idle_functional();
    next_cycle();
    go = 1'b1;
    next_cycle();
    go = 1'b0;
    waited = 1;
    while (!engine_done && waited < BIST_TIMEOUT) begin
      if (abort_at > 0 && waited == abort_at) begin
        core_reset(3);
        return;
      end
      next_cycle();
      waited++;
    end
    if (!engine_done) begin
      $error("BIST did not end within %0d cycles", BIST_TIMEOUT);
    end
    bist_runs++;
    next_cycle();
  endtask

  // Random accesses on the BIST port, with the same guard cycles. Only the
  // data backgrounds of the BIST port, all zero and all one, can be written.
  task automatic random_bist_run(input int count);
    idle_functional();
    next_cycle();
    own_bist_en = 1'b1;
    next_cycle();
    repeat (count) begin
      next_cycle();
      own_bist_men = ($urandom_range(9) < 8);
      own_bist_wen = $urandom_range(1);
      own_bist_ren = !own_bist_wen;
      own_bist_addr = 9'($urandom_range(15));
      own_bist_data_one = $urandom_range(1);
    end
    next_cycle();
    own_bist_men = 1'b0;
    own_bist_wen = 1'b0;
    own_bist_ren = 1'b0;
    next_cycle();
    own_bist_en = 1'b0;
    next_cycle();
    bist_runs++;
  endtask

  task automatic bist_round(input int abort_at);
    if (random_bist) begin
      random_bist_run(5000);
    end else begin
      engine_run(abort_at);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    open_read = $test$plusargs("open_read");
    random_bist = $test$plusargs("random_bist");

    core_reset(4);

    // The first round starts with a full march, which writes every word.
    for (int round = 0; round < ROUNDS; round++) begin
      bist_round(0);
      traffic(TRAFFIC);
      case (round)
        1: begin
          bist_round($urandom_range(2000, 5000));
          traffic(TRAFFIC / 2);
        end
        3: begin
          traffic($urandom_range(1, 200));
          core_reset($urandom_range(1, 5));
          traffic(TRAFFIC / 2);
        end
        default: ;
      endcase
    end

    repeat (4) next_cycle();

    $display("cycles %0d, core resets %0d, BIST runs %0d", cycles, resets, bist_runs);
    $display("XU: %0d writes, %0d reads just after a write, macro outputs differ in %0d cycles, rdata in %0d",
             xu_writes, xu_reads_after_write, xu_dout_differs, xu_mismatches);
    $display("REF: macro outputs differ in %0d cycles, rdata in %0d",
             ref_dout_differs, ref_mismatches);
    $display("BIST verdicts differ in %0d cycles, final original %b, mutant %b",
             fail_mismatches, original_fail, mutant_fail);

    if (xu_mismatches == 0 && ref_mismatches == 0 && fail_mismatches == 0) begin
      $display("MEMORY MUTANTS PASS");
    end else begin
      $error("the mutated wrappers differ at their ports");
      $display("MEMORY MUTANTS FAIL");
    end
    $finish;
  end

endmodule
