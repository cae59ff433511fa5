// ============================================================================
// bist_fault_tb.sv   Memory faults planted under the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package bist_fault_pkg;

  // macros in the bit order of the BIST register
  localparam int REF = 0;
  localparam int XU  = 8;
  localparam int PH  = 9;

  localparam int STUCK_0   = 0;
  localparam int STUCK_1   = 1;
  localparam int RETENTION = 2;

  localparam int PLANTS = 4;

endpackage

module bist_fault_tb;

  import bist_fault_pkg::*;

  busia_anc_tb bench ();

  // ==========================================================================
  // Fault plan
  // ==========================================================================

  int round     [PLANTS];
  int macro     [PLANTS];
  int word      [PLANTS];
  int bit_index [PLANTS];
  int kind      [PLANTS];

  task automatic plan(input int number, input int in_round, input int in_macro, input int in_word,
                      input int in_bit, input int in_kind);
    round[number]     = in_round;
    macro[number]     = in_macro;
    word[number]      = in_word;
    bit_index[number] = in_bit;
    kind[number]      = in_kind;
    bench.fault_expected[in_round][in_macro] = 1'b1;
    bench.fault_planned[in_round]++;
  endtask

  // March C- leaves the final element M5 free to run in either order, so the
  // retention fault is placed at word 511 in one round and at word 0 in the
  // next. One of them is the last word that M5 reads, the other its first.
  initial begin
    #(0.05);
    plan(0, 0, REF, 511, 6,  RETENTION);
    plan(1, 0, XU,  300, 52, STUCK_0);
    plan(2, 1, REF, 0,   9,  RETENTION);
    plan(3, 1, PH,  128, 15, STUCK_1);
    bench.fault_rounds = 3;
  end

endmodule

// ============================================================================
// Planting in one memory model
// ============================================================================

// Bound into every instance of the kit's memory core, because the path to
// the macros differs between the RTL and a flattened netlist of it. The
// macro is known by its wrapper's instance name.
module memory_fault #(parameter int WIDTH = 16) ();

  import bist_fault_pkg::*;

  int               macro = -1;
  int               progress [PLANTS];
  bit               planted  [PLANTS];
  int               active_round = -1;
  logic [WIDTH-1:0] value;

  function automatic bit path_has(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (path_has(path, "u_mem_ref."))
      macro = REF;
    else if (path_has(path, "u_mem_xu."))
      macro = XU;
    else if (path_has(path, "u_mem_ph."))
      macro = PH;
  end

  // The plants follow the march through the faulty word itself, not a cycle
  // count. Each word of a good macro becomes all ones in M1 and M3 and zero
  // again in M2 and M4, so the retention fault sets its bit right after the
  // second return to zero, which M4 writes. A stuck bit is put back 0.1 ns
  // after every clock edge, so that no access sees the value written over it.
  always @(bist_fault_tb.bench.clk) begin
    #(0.1);
    if (bist_fault_tb.bench.fault_round != active_round) begin
      active_round = bist_fault_tb.bench.fault_round;
      for (int n = 0; n < PLANTS; n++) begin
        progress[n] = 0;
        planted[n]  = 1'b0;
      end
    end
    for (int n = 0; n < PLANTS; n++) begin
      if (active_round < 0 || bist_fault_tb.round[n] != active_round || bist_fault_tb.macro[n] != macro)
        continue;
      value = SRAM_1P_behavioral_bm_bist.memory[bist_fault_tb.word[n]];
      if (bist_fault_tb.kind[n] == RETENTION) begin
        if (progress[n] < 4 && value === (progress[n][0] ? {WIDTH{1'b0}} : {WIDTH{1'b1}}))
          progress[n]++;
        if (progress[n] == 4 && !planted[n]) begin
          SRAM_1P_behavioral_bm_bist.memory[bist_fault_tb.word[n]][bist_fault_tb.bit_index[n]] = 1'b1;
          planted[n] = 1'b1;
          bist_fault_tb.bench.fault_planted[active_round]++;
        end
      end else if (value[bist_fault_tb.bit_index[n]] !== 1'(bist_fault_tb.kind[n])) begin
        SRAM_1P_behavioral_bm_bist.memory[bist_fault_tb.word[n]][bist_fault_tb.bit_index[n]] =
            1'(bist_fault_tb.kind[n]);
        if (!planted[n])
          bist_fault_tb.bench.fault_planted[active_round]++;
        planted[n] = 1'b1;
      end
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist memory_fault #(.WIDTH(P_DATA_WIDTH)) u_fault ();
