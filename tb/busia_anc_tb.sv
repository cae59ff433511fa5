// ============================================================================
// busia_anc_tb.sv   Self-checking top-level testbench of Busia-ANC
// ============================================================================

`timescale 1ns/1ps

module busia_anc_tb;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  localparam real SMP_PERIOD   = 40.69;
  localparam real RING_PERIOD  = 100.0;
  localparam real SMP_DELAY    = 4.0;
  localparam real RING_DELAY   = 10.0;
  localparam real RESET_MIN_NS = 500.0;
  localparam real STARTUP_NS   = 600.0;
  localparam real TEST_DELAY   = 2.0;
  localparam real RING_EDGE_0  = 7.9 + RING_PERIOD / 2.0;

  localparam int  SPACING      = 832;
  localparam int  FULL_SPACING = 1024;
  localparam int  SLOT_FIRST   = 33;
  localparam int  SLOT_LAST    = 36;
  localparam int  STEP_LIMIT   = 4791;
  localparam int  RING_GAP     = 8;
  localparam int  TEST_GAP     = 24;
  localparam int  READY_POLLS  = 6;
  localparam int  WINDOW_POLLS = 12;
  localparam int  BIST_POLLS   = 24;
  localparam int  MAX_FRAMES   = 1024;
  localparam int  MARCH_CYCLES = 5120;
  localparam int  CLEAR_CYCLES = 512;
  localparam int  BIST_SLACK   = 200;
  localparam int  MARK_CHOICES = 32;
  localparam int  SWEEP_ROUNDS = 14;
  localparam int  CASE_READS   = 14;

  // ==========================================================================
  // Register map and ring answers
  // ==========================================================================

  localparam logic [6:0] A_ID       = 7'h00;
  localparam logic [6:0] A_CTRL     = 7'h01;
  localparam logic [6:0] A_STATUS   = 7'h02;
  localparam logic [6:0] A_FLAGS    = 7'h03;
  localparam logic [6:0] A_IRQ_EN   = 7'h04;
  localparam logic [6:0] A_MU_W     = 7'h05;
  localparam logic [6:0] A_MU_C     = 7'h06;
  localparam logic [6:0] A_MU_X     = 7'h07;
  localparam logic [6:0] A_G_MIN    = 7'h08;
  localparam logic [6:0] A_G_MAX    = 7'h09;
  localparam logic [6:0] A_G_STEP   = 7'h0A;
  localparam logic [6:0] A_LAMBDA   = 7'h0B;
  localparam logic [6:0] A_BIST     = 7'h0C;
  localparam logic [6:0] A_FRAMES   = 7'h0D;
  localparam logic [6:0] A_STEP_MAX = 7'h0E;
  localparam logic [6:0] A_PE       = 7'h10;
  localparam logic [6:0] A_PF       = 7'h14;
  localparam logic [6:0] A_GAIN     = 7'h18;
  localparam logic [6:0] A_WIN_ADDR = 7'h20;
  localparam logic [6:0] A_WIN_DATA = 7'h21;

  localparam logic [23:0] CHIP_ID   = 24'hA4C002;

  localparam logic [23:0] CTRL_ADAPT_W  = 24'h1;
  localparam logic [23:0] CTRL_ADAPT_C  = 24'h2;
  localparam logic [23:0] CTRL_ADAPT_S  = 24'h4;
  localparam logic [23:0] CTRL_PROBE_EN = 24'h8;

  localparam logic [23:0] FLAG_UNDERRUN   = 24'h1;
  localparam logic [23:0] FLAG_OVERRUN    = 24'h2;
  localparam logic [23:0] FLAG_FRAME_ERR  = 24'h4;
  localparam logic [23:0] FLAG_BIST_DONE  = 24'h8;
  localparam logic [23:0] FLAG_GAIN_LIMIT = 24'h10;

  localparam logic [31:0] NOP         = 32'h0000_0000;
  localparam logic [31:0] ANSWER_BUSY = 32'h4000_0000;

  // rounding case: mu_W = 2^-7 and S[2][1][0] = 1.0
  localparam logic [23:0] ROUND_MU_W = 24'h010000;
  localparam logic [23:0] ROUND_PATH = 24'h100000;

  // gain case: S[s][s][0] = 4.0 where the path is known
  localparam logic [23:0] LIMIT_PATH   = 24'h400000;
  localparam int          LIMIT_G_MIN  = 'h2000;
  localparam int          LIMIT_G_MAX  = 'h3000;
  localparam int          LIMIT_G_STEP = 'h0800;
  localparam int          LIMIT_FRAMES = 8;

  // CTRL case: W[1][0][0] and two path words, S[1][1][0] fixed at C and
  // S[2][2][0] moving toward C, with x[0] and e[1] the only inputs
  localparam logic [15:0] SWITCH_X       = 16'h2000;
  localparam logic [15:0] SWITCH_E       = 16'h4000;
  localparam logic [23:0] SWITCH_MU_W    = 24'h010000;
  localparam logic [23:0] SWITCH_MU_X    = 24'h000400;
  localparam int          SWITCH_GAIN    = 'h4000;
  localparam logic [23:0] SWITCH_W       = 24'h040000;
  localparam logic [23:0] SWITCH_FIXED   = 24'h100000;
  localparam logic [23:0] SWITCH_S       = 24'h080000;
  localparam logic [23:0] SWITCH_C       = 24'h200000;
  localparam int          SWITCH_SPAN    = 14;
  localparam int          SWITCH_WINDOW  = 12;
  localparam int          SWITCH_CHOICES = 10;
  // A STATUS read whose ring frame ends this long after the last word is
  // the first to see the step running, so a write ending there lands at the
  // step start. The sweep checks that it straddles the start.
  localparam real         SWITCH_LAND_NS = 47.0;

  localparam logic [30:0] LFSR_SEED [4] = '{31'h12345678, 31'h2468ACE1, 31'h3C3C3C3D, 31'h5A5A5A5B};

  // window selectors {memory, half}
  localparam logic [23:0] WIN_CF0 = 24'h000;
  localparam logic [23:0] WIN_CF1 = 24'h400;
  localparam logic [23:0] WIN_PM  = 24'h800;
  localparam logic [23:0] WIN_XU  = 24'hC00;
  localparam logic [23:0] WIN_HI  = 24'h200;

  // ==========================================================================
  // Slot expectations and frame outcomes
  // ==========================================================================

  localparam int SLOT_NONE   = 0;
  localparam int SLOT_ZERO   = 1;
  localparam int SLOT_WORDS  = 2;
  localparam int SLOT_EITHER = 3;

  localparam int TAKEN   = 0;
  localparam int DROPPED = 1;
  localparam int MAYBE   = 2;

  localparam int GAIN_FREE   = 0;
  localparam int GAIN_AT_MIN = 1;
  localparam int GAIN_AT_MAX = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_SMP  = 1;
  localparam int RESET_RING = 2;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        smp_clk;
  logic        smp_rst_n;
  logic        smp_in_frame;
  logic        smp_in_valid;
  logic [15:0] smp_in_data;
  wire         smp_out_valid;
  wire  [15:0] smp_out_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_sel_n;
  logic        ring_din;
  wire         ring_dout;
  wire         ring_irq;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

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

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name;
  string       workload_case;
  string       case_directory;
  bit          trace;
  real         clk_period;
  real         watchdog_ns;
  bit          monitor_on;

  int          smp_edge;

  int          slot_mark;
  int          slot_kind;
  logic [15:0] slot_word [4];
  bit          slot_may_words;
  bit          slot_may_zero;
  int          slot_frame;
  int          due_kind;
  logic [15:0] due_word [4];
  int          due_frame;

  bit          drive_go;
  int          drive_words;
  bit          drive_mark;
  bit          drive_seen;
  int          drive_outcome;
  int          drive_gap_after;
  int          drive_gap_length;

  bit          host_go;
  int          host_bits;
  logic [63:0] host_data;
  bit          host_align;
  int          host_gap;
  logic [63:0] host_shifted;

  logic [15:0] frame_word [16];
  logic [15:0] frame_out  [4];
  int          last_mark;
  real         last_word_time;
  int          frame_index;

  int          reset_epoch;
  bit          ring_traffic;
  bit          smp_traffic;
  bit          smp_traffic_done;

  int          slots_checked;
  int          slots_with_words;
  int          ring_frames;

  real         ring_last_shift_time;
  int          step_cycles;

  bit          ring_phase;
  bit          ring_stopped;
  bit          host_on_clk;
  int          ring_gap;

  logic [23:0] pass_gain [4];
  int          pe_model  [4];

  // probe of the gain case
  logic [30:0] probe_state  [4];
  int          probe_gain   [4];
  int          probe_recent [4][3];
  bit          path_known   [4];
  bit          gain_lowered [4];
  int          gain_outcome [4];
  int          limit_frame;
  bit          limit_flag;
  bit          limit_irq;
  bit          limit_min_seen;
  bit          limit_free_seen;
  bit          limit_exact_seen;

  bit          batch_go;
  int          batch_count;
  logic [31:0] batch_command [256];
  logic [31:0] batch_reply   [256];

  // BIST rounds with planted faults, planned and counted by the fault bench
  int          fault_rounds;
  int          fault_round;
  logic [9:0]  fault_expected [4];
  int          fault_planned  [4];
  int          fault_planted  [4];

  // model case
  int          case_frames;
  int          case_writes;
  logic [31:0] case_config    [256];
  logic [16:0] case_input     [8 * MAX_FRAMES];
  logic [16:0] case_output    [4 * MAX_FRAMES];
  logic [24:0] case_registers [CASE_READS];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #(1.1);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    #(3.3);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  // ring_clk keeps its phase while it is stopped
  initial begin
    ring_clk   = 1'b0;
    ring_phase = 1'b0;
    #(7.9);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_phase = ~ring_phase;
      ring_clk   = ring_stopped ? 1'b0 : ring_phase;
    end
  end

  always @(posedge smp_clk) smp_edge <= smp_edge + 1;

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // A run may extend watchdog_ns as it goes on
  initial begin
    #(2.0);
    while ($realtime < watchdog_ns + 2.0)
      #(watchdog_ns + 2.0 - $realtime);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic fail(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic finish_pass();
    $display("run %s: %0d slots checked (%0d with anti-noise), %0d ring frames",
             test_name, slots_checked, slots_with_words, ring_frames);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Arithmetic of the specification
  // ==========================================================================

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint round_shift(input longint value, input int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint sat24(input longint value);
    if (value > 24'sh7FFFFF)
      return 64'sh7FFFFF;
    if (value < -(64'sh800000))
      return -(64'sh800000);
    return value;
  endfunction

  // a[s] when W[s][s][0] is the only coefficient and the probe is off
  function automatic logic [15:0] pass_word(input int speaker, input logic [15:0] x);
    longint product;
    product = longint'($signed(pass_gain[speaker])) * longint'($signed(x));
    return sat16(round_shift(product, 20));
  endfunction

  // Pe with LAMBDA at its reset value
  task automatic pe_update();
    int square;
    int difference;
    for (int m = 0; m < 4; m++) begin
      square        = (int'($signed(frame_word[4 + m])) * int'($signed(frame_word[4 + m]))) >>> 15;
      difference    = square - pe_model[m];
      pe_model[m]   = pe_model[m] + (difference >>> 4);
    end
  endtask

  function automatic string frame_name(input int frame);
    return frame < 0 ? "pass-through frame" : $sformatf("model frame %0d", frame);
  endfunction

  // ==========================================================================
  // Output slot monitor
  // ==========================================================================

  always @(posedge smp_clk) begin
    if (monitor_on)
      check_output(smp_edge + 1);
  end

  task automatic check_output(input int edge_now);
    int offset;
    int index;
    offset = edge_now - slot_mark;
    if (trace && smp_out_valid !== 1'b0)
      $display("[%0.1f ns] edge %0d: out %b %h (mark %0d offset %0d kind %0d)",
               $realtime, edge_now, smp_out_valid, smp_out_data, slot_mark, offset, slot_kind);
    if (smp_rst_n !== 1'b1 || slot_kind == SLOT_NONE || offset < SLOT_FIRST || offset > SLOT_LAST) begin
      if (smp_out_valid !== 1'b0 || smp_out_data !== 16'h0000)
        fail($sformatf("output outside a slot: valid %b data %h at edge %0d (mark %0d, offset %0d, kind %0d)",
                       smp_out_valid, smp_out_data, edge_now, slot_mark, offset, slot_kind));
      return;
    end
    index = offset - SLOT_FIRST;
    if (smp_out_valid !== 1'b1)
      fail($sformatf("slot of mark %0d: smp_out_valid low for a[%0d] at edge %0d", slot_mark, index, edge_now));
    case (slot_kind)
      SLOT_ZERO:
        if (smp_out_data !== 16'h0000)
          fail($sformatf("slot of mark %0d: a[%0d] = %h, expected zero", slot_mark, index, smp_out_data));
      SLOT_WORDS:
        if (smp_out_data !== slot_word[index])
          fail($sformatf("slot of mark %0d: a[%0d] = %h, expected %h (%s)", slot_mark, index,
                         smp_out_data, slot_word[index], frame_name(slot_frame)));
      default: begin
        if (index == 0) begin
          slot_may_words = 1'b1;
          slot_may_zero  = 1'b1;
        end
        if (smp_out_data !== slot_word[index])
          slot_may_words = 1'b0;
        if (smp_out_data !== 16'h0000)
          slot_may_zero = 1'b0;
        if (!slot_may_words && !slot_may_zero)
          fail($sformatf("slot of mark %0d: a[%0d] = %h, neither zero nor the frame due (%h)",
                         slot_mark, index, smp_out_data, slot_word[index]));
      end
    endcase
    if (index == 3) begin
      slots_checked++;
      if (slot_kind == SLOT_WORDS || (slot_kind == SLOT_EITHER && slot_may_words))
        slots_with_words++;
    end
  endtask

  task automatic open_slot(input int mark_edge);
    slot_mark  = mark_edge;
    slot_kind  = due_kind;
    slot_frame = due_frame;
    for (int s = 0; s < 4; s++)
      slot_word[s] = due_word[s];
    due_kind = SLOT_ZERO;
  endtask

  task automatic close_frame(input int outcome);
    due_frame = frame_index;
    for (int s = 0; s < 4; s++)
      due_word[s] = frame_out[s];
    case (outcome)
      TAKEN:   due_kind = SLOT_WORDS;
      MAYBE:   due_kind = SLOT_EITHER;
      default: due_kind = SLOT_ZERO;
    endcase
  endtask

  // ==========================================================================
  // Sample bus driver
  // ==========================================================================

  // Drives frame_word[0 .. words-1], the first one from now; returns
  // SMP_DELAY after the edge that took the last word. The loop runs in the
  // driver process below, which keeps the calls small.
  task automatic drive_frame(input int words, input bit mark, input bit seen, input int outcome,
                             input int gap_after, input int gap_length);
    drive_words      = words;
    drive_mark       = mark;
    drive_seen       = seen;
    drive_outcome    = outcome;
    drive_gap_after  = gap_after;
    drive_gap_length = gap_length;
    drive_go         = 1'b1;
    wait (drive_go === 1'b0);
  endtask

  initial begin : sample_driver
    int epoch;
    #(0.5);
    forever begin
      wait (drive_go === 1'b1);
      epoch = reset_epoch;
      for (int i = 0; i < drive_words; i++) begin
        smp_in_valid = 1'b1;
        smp_in_frame = drive_mark && i == 0;
        smp_in_data  = frame_word[i];
        if (drive_mark && i == 0) begin
          last_mark = smp_edge + 1;
          if (trace)
            $display("[%0.1f ns] mark at edge %0d, %0d words, seen %b, outcome %0d",
                     $realtime, last_mark, drive_words, drive_seen, drive_outcome);
          if (drive_seen)
            open_slot(last_mark);
        end
        @(posedge smp_clk);
        last_word_time = $realtime;
        #(SMP_DELAY);
        // a reset since the mark has already decided the next slot
        if (i == 7 && drive_mark && drive_seen && epoch == reset_epoch)
          close_frame(drive_outcome);
        if (i == drive_gap_after) begin
          // smp_in_frame high with valid low must be ignored
          smp_in_valid = 1'b0;
          smp_in_frame = 1'b1;
          smp_in_data  = 16'hFFFF;
          repeat (drive_gap_length) begin
            @(posedge smp_clk);
            #(SMP_DELAY);
          end
        end
      end
      smp_in_valid = 1'b0;
      smp_in_frame = 1'b0;
      smp_in_data  = 16'h0000;
      drive_go     = 1'b0;
    end
  end

  // Returns just before the edge that will take a word driven now.
  task automatic pace_to(input int mark_edge);
    if (smp_edge >= mark_edge)
      fail($sformatf("bench pacing: edge %0d already passed (now %0d)", mark_edge, smp_edge));
    while (smp_edge < mark_edge - 1) begin
      @(posedge smp_clk);
      #(SMP_DELAY);
    end
  endtask

  task automatic wait_smp_edges(input int count);
    repeat (count) @(posedge smp_clk);
    #(SMP_DELAY);
  endtask

  // Mark edge for a frame at least spacing edges after the last mark
  function automatic int spaced(input int spacing);
    return last_mark + spacing > smp_edge + 4 ? last_mark + spacing : smp_edge + 4;
  endfunction

  function automatic real smp_edge_time(input int number);
    return 3.3 + SMP_PERIOD / 2.0 + (number - 1) * SMP_PERIOD;
  endfunction

  task automatic load_pass_frame(input bit coefficients);
    for (int i = 0; i < 8; i++)
      frame_word[i] = 16'($urandom);
    for (int s = 0; s < 4; s++)
      frame_out[s] = coefficients ? pass_word(s, frame_word[s]) : 16'h0000;
    frame_index = -1;
  endtask

  // No anti-noise word is zero, so a zero slot cannot pass for the frame
  task automatic load_nonzero_frame();
    bit zero;
    do begin
      load_pass_frame(1'b1);
      zero = 1'b0;
      for (int s = 0; s < 4; s++)
        if (frame_out[s] == 16'h0000)
          zero = 1'b1;
    end while (zero);
  endtask

  task automatic load_model_frame(input int frame);
    for (int i = 0; i < 8; i++)
      frame_word[i] = case_input[8 * frame + i][15:0];
    for (int s = 0; s < 4; s++)
      frame_out[s] = case_output[4 * frame + s][15:0];
    frame_index = frame;
  endtask

  task automatic send_pass(input int mark_edge, input bit coefficients, input int outcome);
    pace_to(mark_edge);
    load_pass_frame(coefficients);
    drive_frame(8, 1'b1, 1'b1, outcome, -1, 0);
  endtask

  task automatic send_model(input int mark_edge, input int frame);
    pace_to(mark_edge);
    load_model_frame(frame);
    drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
  endtask

  // A mark with one word, so that the last frame's slot opens
  task automatic send_closing_mark(input int mark_edge);
    pace_to(mark_edge);
    frame_word[0] = 16'h0000;
    drive_frame(1, 1'b1, 1'b1, DROPPED, -1, 0);
    wait_smp_edges(SLOT_LAST + 2);
  endtask

  // ==========================================================================
  // Register ring host
  // ==========================================================================

  function automatic logic [31:0] cmd_read(input logic [6:0] address);
    return {1'b0, address, 24'h000000};
  endfunction

  function automatic logic [31:0] cmd_write(input logic [6:0] address, input logic [23:0] data);
    return {1'b1, address, data};
  endfunction

  function automatic string show(input logic [31:0] word);
    return $sformatf("%h (DONE %b BUSY %b NRDY %b ERR %b data %h)",
                     word, word[31], word[30], word[29], word[28], word[23:0]);
  endfunction

  // In test mode the ring domain runs on clk, so the host shifts on clk too
  task automatic host_edge();
    if (host_on_clk)
      @(posedge clk);
    else
      @(posedge ring_clk);
  endtask

  function automatic real host_delay();
    return host_on_clk ? TEST_DELAY : RING_DELAY;
  endfunction

  // Shifts one frame MSB first. With align the frame starts after the next
  // edge, else at once. The gap is counted in edges after the last shift.
  task automatic ring_frame(input int bits, input logic [63:0] data, input bit align,
                            input int gap, output logic [63:0] shifted);
    host_bits  = bits;
    host_data  = data;
    host_align = align;
    host_gap   = gap;
    host_go    = 1'b1;
    wait (host_go === 1'b0);
    shifted = host_shifted;
  endtask

  initial begin : ring_host
    #(0.5);
    forever begin
      wait (host_go === 1'b1);
      host_shifted = '0;
      if (host_align) begin
        host_edge();
        #(host_delay());
      end
      ring_sel_n = 1'b0;
      for (int i = host_bits - 1; i >= 0; i--) begin
        ring_din = host_data[i];
        host_edge();
        host_shifted[i] = ring_dout;
        ring_last_shift_time = $realtime;
        #(host_delay());
      end
      ring_sel_n = 1'b1;
      ring_din   = 1'b0;
      ring_frames++;
      repeat (host_gap)
        host_edge();
      host_go = 1'b0;
    end
  end

  // First rising edge of ring_clk at or after a time
  function automatic real ring_edge_after(input real time_ns);
    return RING_EDGE_0 + $ceil((time_ns - RING_EDGE_0) / RING_PERIOD - 1.0e-6) * RING_PERIOD;
  endfunction

  // Shifts a frame whose end, the first edge with ring_sel_n high, is the
  // ring edge at or after end_ns
  task automatic ring_frame_ending(input real end_ns, input logic [31:0] command,
                                   output logic [31:0] answer, output real end_edge);
    logic [63:0] shifted;
    end_edge = ring_edge_after(end_ns);
    if (end_edge - 33 * RING_PERIOD < $realtime)
      fail($sformatf("bench timing: a frame ending at %0.1f ns should have started already", end_edge));
    wait_until(end_edge - 33 * RING_PERIOD + RING_DELAY);
    ring_frame(32, {32'h0, command}, 1'b0, RING_GAP, shifted);
    answer = shifted[31:0];
  endtask

  task automatic ring_xfer(input logic [31:0] command, output logic [31:0] answer);
    logic [63:0] shifted;
    ring_frame(32, {32'h0, command}, 1'b1, ring_gap, shifted);
    answer = shifted[31:0];
  endtask

  task automatic expect_done(input logic [31:0] answer, input string what);
    if (answer[31:24] !== 8'h80)
      fail($sformatf("%s: answer %s, expected DONE alone", what, show(answer)));
  endtask

  task automatic expect_err(input logic [31:0] answer, input string what);
    if (answer[30:28] !== 3'b001 || answer[27:24] !== 4'h0)
      fail($sformatf("%s: answer %s, expected ERR", what, show(answer)));
  endtask

  // Sends batch_command[0 .. batch_count-1] back to back and collects each
  // answer. A register access must answer within RING_GAP cycles; a window
  // access may answer BUSY, and the command of that frame is then resent.
  task automatic run_batch();
    batch_go = 1'b1;
    wait (batch_go === 1'b0);
  endtask

  initial begin : batch_runner
    logic [31:0] answer;
    int          next;
    int          pending;
    int          polls;
    #(0.5);
    forever begin
      wait (batch_go === 1'b1);
      next    = 0;
      pending = -1;
      polls   = 0;
      while (next < batch_count || pending >= 0) begin
        ring_xfer(next < batch_count ? batch_command[next] : NOP, answer);
        // BUSY means that this frame's command was ignored
        if (answer === ANSWER_BUSY) begin
          if (pending >= 0 && batch_command[pending][30:24] != A_WIN_DATA)
            fail($sformatf("register command %h still busy %0d ring cycles after its frame",
                           batch_command[pending], ring_gap));
          polls++;
          if (polls > WINDOW_POLLS)
            fail($sformatf("ring still BUSY after %0d frames", polls));
          continue;
        end
        if (pending >= 0)
          batch_reply[pending] = answer;
        polls   = 0;
        pending = next < batch_count ? next : -1;
        if (next < batch_count)
          next++;
      end
      batch_go = 1'b0;
    end
  end

  task automatic batch_clear();
    batch_count = 0;
  endtask

  task automatic batch_add(input logic [31:0] command);
    batch_command[batch_count] = command;
    batch_count++;
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [23:0] data);
    batch_clear();
    batch_add(cmd_read(address));
    run_batch();
    expect_done(batch_reply[0], $sformatf("read of 0x%02h", address));
    data = batch_reply[0][23:0];
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [23:0] value);
    logic [23:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("register 0x%02h reads %h, expected %h", address, data, value));
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [23:0] data);
    batch_clear();
    batch_add(cmd_write(address, data));
    run_batch();
    expect_done(batch_reply[0], $sformatf("write of 0x%02h", address));
    if (batch_reply[0][23:0] !== data)
      fail($sformatf("write of %h to 0x%02h answered %s", data, address, show(batch_reply[0])));
  endtask

  task automatic reg_write_err(input logic [6:0] address, input logic [23:0] data);
    batch_clear();
    batch_add(cmd_write(address, data));
    run_batch();
    expect_err(batch_reply[0], $sformatf("write of %h to 0x%02h", data, address));
  endtask

  task automatic win_write(input logic [23:0] select, input logic [23:0] data);
    reg_write(A_WIN_ADDR, select);
    reg_write(A_WIN_DATA, data);
  endtask

  task automatic win_expect(input logic [23:0] select, input logic [23:0] value);
    reg_write(A_WIN_ADDR, select);
    reg_expect(A_WIN_DATA, value);
  endtask

  // Polls STATUS until the core is ready. The first answer belongs to the
  // command before the poll and is returned for the caller to judge.
  task automatic wait_ready(input int max_polls, output logic [31:0] first_answer, output int polls);
    logic [31:0] answer;
    ring_xfer(cmd_read(A_STATUS), first_answer);
    polls = 0;
    forever begin
      ring_xfer(cmd_read(A_STATUS), answer);
      polls++;
      if (answer[31:24] === 8'h80 && answer[0] === 1'b1) begin
        if (answer[2:1] !== 2'b00)
          fail($sformatf("STATUS ready but clearing or BIST: %s", show(answer)));
        break;
      end
      if (answer[31:28] !== 4'b0010)
        fail($sformatf("answer while the core is not ready: %s, expected NRDY", show(answer)));
      if (polls >= max_polls)
        fail($sformatf("core not ready after %0d polls", polls));
    end
    // one more frame collects the last poll's answer
    ring_xfer(NOP, answer);
    expect_done(answer, "STATUS poll");
  endtask

  task automatic read_step_cycles();
    logic [23:0] data;
    reg_read(A_STEP_MAX, data);
    if (data == 0 || int'(data) > STEP_LIMIT)
      fail($sformatf("STEP_MAX reads %0d, outside 1 to %0d", data, STEP_LIMIT));
    step_cycles = int'(data);
  endtask

  // Waits until a step that began at the last word has surely ended
  task automatic wait_step_end();
    real deadline;
    deadline = last_word_time + clk_period * ((step_cycles > 0 ? step_cycles : STEP_LIMIT) + 60);
    if (deadline > $realtime)
      #(deadline - $realtime);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_reset(input int which);
    case (which)
      RESET_CORE: begin
        rst_n = 1'b0;
        reset_epoch++;
        // the output FIFO is cleared, so no earlier frame reaches a slot
        if (slot_kind != SLOT_NONE && smp_edge + 2 < slot_mark + SLOT_FIRST)
          slot_kind = SLOT_ZERO;
        due_kind = SLOT_ZERO;
      end
      RESET_SMP: begin
        smp_rst_n = 1'b0;
        reset_epoch++;
        slot_kind = SLOT_NONE;
        due_kind = SLOT_ZERO;
      end
      default:
        ring_rst_n = 1'b0;
    endcase
  endtask

  task automatic release_reset(input int which);
    case (which)
      RESET_CORE: rst_n      = 1'b1;
      RESET_SMP:  smp_rst_n  = 1'b1;
      default:    ring_rst_n = 1'b1;
    endcase
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic startup();
    logic [31:0] first_answer;
    int          polls;
    #(5.0);
    rst_n      = 1'b0;
    smp_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(STARTUP_NS);
    rst_n = 1'b1;
    #(13.7);
    smp_rst_n = 1'b1;
    #(29.1);
    ring_rst_n = 1'b1;
    monitor_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_ready(READY_POLLS, first_answer, polls);
    wait_smp_edges(8);
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  task automatic load_case(input string name);
    string base;
    base = {case_directory, name};
    for (int i = 0; i < 256; i++)
      case_config[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < 8 * MAX_FRAMES; i++)
      case_input[i] = 17'h10000;
    for (int i = 0; i < 4 * MAX_FRAMES; i++)
      case_output[i] = 17'h10000;
    for (int i = 0; i < CASE_READS; i++)
      case_registers[i] = 25'h1000000;
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".in.hex"}, case_input);
    $readmemh({base, ".out.hex"}, case_output);
    $readmemh({base, ".regs.hex"}, case_registers);
    if (case_config[0] === 32'hDEAD_BEEF)
      fail($sformatf("case %s: %s.cfg.hex missing or empty", name, base));
    case_frames = int'(case_config[0]);
    if (case_frames < 1 || case_frames > MAX_FRAMES)
      fail($sformatf("case %s: %0d frames", name, case_frames));
    case_writes = -1;
    for (int i = 1; i < 256; i++) begin
      if (case_config[i] === 32'hFFFF_FFFF) begin
        case_writes = i - 1;
        break;
      end
    end
    if (case_writes < 0)
      fail($sformatf("case %s: register writes not closed by FFFFFFFF", name));
    if (case_input[8 * case_frames - 1][16] !== 1'b0 || case_output[4 * case_frames - 1][16] !== 1'b0)
      fail($sformatf("case %s: input or output file shorter than %0d frames", name, case_frames));
    if (case_registers[CASE_READS - 1][24] !== 1'b0)
      fail($sformatf("case %s: register file shorter than %0d lines", name, CASE_READS));
    $display("case %s: %0d frames, %0d register writes", name, case_frames, case_writes);
  endtask

  task automatic apply_config();
    batch_clear();
    for (int i = 1; i <= case_writes; i++)
      batch_add({1'b1, case_config[i][30:0]});
    run_batch();
    for (int i = 0; i < case_writes; i++)
      expect_done(batch_reply[i], $sformatf("case register write %h", batch_command[i]));
  endtask

  task automatic check_case_registers();
    batch_clear();
    for (int m = 0; m < 4; m++)
      batch_add(cmd_read(A_PE + 7'(m)));
    for (int m = 0; m < 4; m++)
      batch_add(cmd_read(A_PF + 7'(m)));
    for (int s = 0; s < 4; s++)
      batch_add(cmd_read(A_GAIN + 7'(s)));
    batch_add(cmd_read(A_FRAMES));
    batch_add(cmd_read(A_FLAGS));
    run_batch();
    for (int i = 0; i < CASE_READS; i++) begin
      expect_done(batch_reply[i], $sformatf("read of 0x%02h", batch_command[i][30:24]));
      if (batch_reply[i][23:0] !== case_registers[i][23:0])
        fail($sformatf("register 0x%02h reads %h after the case, model %h",
                       batch_command[i][30:24], batch_reply[i][23:0], case_registers[i][23:0]));
    end
  endtask

  task automatic check_flags(input logic [23:0] value);
    reg_expect(A_FLAGS, value);
  endtask

  // ==========================================================================
  // Pass-through coefficients
  // ==========================================================================

  // W[s][s][0] set through the window, so that a[s] = sat16(rnd20(W * x[s]))
  task automatic set_passthrough();
    batch_clear();
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | WIN_HI | 24'd0));
    batch_add(cmd_write(A_WIN_DATA, pass_gain[0]));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | 24'd128));
    batch_add(cmd_write(A_WIN_DATA, pass_gain[1]));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | WIN_HI | 24'd256));
    batch_add(cmd_write(A_WIN_DATA, pass_gain[2]));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | 24'd384));
    batch_add(cmd_write(A_WIN_DATA, pass_gain[3]));
    run_batch();
    for (int i = 0; i < 8; i++) begin
      expect_done(batch_reply[i], $sformatf("pass-through write %h", batch_command[i]));
      if (batch_reply[i][23:0] !== batch_command[i][23:0])
        fail($sformatf("pass-through write %h answered %s", batch_command[i], show(batch_reply[i])));
    end
  endtask

  // ==========================================================================
  // Runs on model cases
  // ==========================================================================

  task automatic run_case(input string name, input int spacing, input bit workload);
    logic [23:0] data;
    int          base;
    int          window_frame;
    real         window_start;
    load_case(name);
    watchdog_ns = 2.0e5 + case_writes * 1.0e4 + (case_frames + 4) * spacing * SMP_PERIOD;
    startup();
    apply_config();
    wait_smp_edges(4);
    base         = smp_edge + 4;
    window_frame = case_frames - 1;
    if (workload && case_frames < 3)
      fail("workload case needs at least 3 frames");
    for (int n = 0; n < case_frames; n++) begin
      send_model(base + n * spacing, n);
      if (workload && n == window_frame) begin
        window_start = last_word_time;
        $display("FIGURE window_start_ns %0d", $rtoi(window_start));
        fork
          begin
            #(clk_period * (step_cycles + 8));
            $display("FIGURE window_end_ns %0d", $rtoi($realtime) + 1);
          end
        join_none
      end
      // the slot of this mark shows that the step before it has ended
      if (workload && n == window_frame - 1) begin
        wait_smp_edges(SLOT_LAST - 6);
        read_step_cycles();
      end
    end
    send_closing_mark(base + case_frames * spacing);
    check_case_registers();
    if (workload) begin
      reg_read(A_STEP_MAX, data);
      if (data == 0 || int'(data) > STEP_LIMIT)
        fail($sformatf("STEP_MAX %0d outside 1 to %0d", data, STEP_LIMIT));
      $display("FIGURE frame_cycles %0d", data);
    end
  endtask

  // ==========================================================================
  // Coefficient update at the rounding point
  // ==========================================================================

  // After a core reset the only path coefficient is S[2][1][0] = 1.0, so the
  // filtered reference x'[r][2][1][2] equals x[r][0]. The control pass of
  // frame n then lowers W[2][r][n-2] by rnd18(gW[1] x[r][0]). The products
  // lie within a few units of the rounding point, so a sum that is off in one
  // of its low bits shows in the coefficient.
  task automatic run_rounding();
    logic [31:0] first_answer;
    logic [15:0] reference_word [4];
    logic [15:0] error_word     [10];
    longint      gain;
    longint      filtered;
    longint      expected;
    int          polls;
    int          base;
    int          index;
    reference_word = '{16'sd3, 16'sd4, -16'sd3, -16'sd4};
    error_word     = '{16'sd0, 16'sd0, 16'sd0, 16'sd21845, 16'sd0, 16'sd16384, 16'sd0, -16'sd21846, 16'sd0,
                       16'sd16383};
    assert_reset(RESET_CORE);
    #(RESET_MIN_NS);
    release_reset(RESET_CORE);
    wait_ready(READY_POLLS, first_answer, polls);
    batch_clear();
    batch_add(cmd_write(A_MU_W, ROUND_MU_W));
    batch_add(cmd_write(A_WIN_ADDR, WIN_PM | 24'd256));
    batch_add(cmd_write(A_WIN_DATA, ROUND_PATH));
    batch_add(cmd_write(A_CTRL, CTRL_ADAPT_W));
    run_batch();
    for (int i = 0; i < batch_count; i++)
      expect_done(batch_reply[i], $sformatf("rounding set-up write %h", batch_command[i]));

    base = smp_edge + 4;
    for (int n = 0; n < 10; n++) begin
      pace_to(base + n * SPACING);
      for (int i = 0; i < 8; i++)
        frame_word[i] = 16'h0000;
      for (int r = 0; r < 4; r++)
        frame_word[r] = n == 0 ? reference_word[r] : 16'h0000;
      frame_word[5] = error_word[n];
      for (int s = 0; s < 4; s++)
        frame_out[s] = 16'h0000;
      frame_index = -1;
      drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
    end
    send_closing_mark(base + 10 * SPACING);

    batch_clear();
    for (int n = 3; n < 10; n += 2) begin
      for (int r = 0; r < 4; r++) begin
        batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | WIN_HI | 24'(r * 128 + n - 2)));
        batch_add(cmd_read(A_WIN_DATA));
      end
    end
    run_batch();
    index = 0;
    for (int n = 3; n < 10; n += 2) begin
      for (int r = 0; r < 4; r++) begin
        gain     = sat24(round_shift(longint'(ROUND_MU_W) * longint'($signed(error_word[n])), 15));
        filtered = round_shift(longint'(ROUND_PATH) * longint'($signed(reference_word[r])), 20);
        filtered = longint'($signed(sat16(filtered)));
        expected = sat24(-round_shift(gain * filtered, 18));
        expect_done(batch_reply[index], "write of WIN_ADDR");
        expect_done(batch_reply[index + 1], "read of W[2][r][k]");
        if (batch_reply[index + 1][23:0] !== 24'(expected))
          fail($sformatf("W[2][%0d][%0d] reads %h after its update, expected %h",
                         r, n - 2, batch_reply[index + 1][23:0], 24'(expected)));
        index += 2;
      end
    end
    reg_write(A_CTRL, 24'h0);
    check_flags(24'h0);
  endtask

  // ==========================================================================
  // Probe gain limit
  // ==========================================================================

  // Window selector of S[s][s][0]
  function automatic logic [23:0] path_select(input int speaker);
    return WIN_PM | (speaker % 2 == 0 ? WIN_HI : 24'h0) | 24'(speaker * 128 + speaker / 2);
  endfunction

  // One frame of the gain case, with its gain updates worked out as the
  // specification gives them. LAMBDA is 0, so Pe and Pf are this frame's
  // squares. Where S[s][s][0] = 4.0, e[s] is set to the probe estimate
  // sat16(4 v[s][n-2]), so fS[s] = 0 and the gain falls unless e[s] squares
  // to zero. Elsewhere e[s] = 0 and the gain rises.
  task automatic send_probe_frame(input int gain_min, input int gain_max);
    logic [23:0] data;
    int          error;
    int          moved;
    int          floored;
    int          held_max;
    int          held_min;
    bit          exact_max;
    held_max  = 0;
    held_min  = 0;
    exact_max = 1'b0;
    for (int s = 0; s < 4; s++) begin
      repeat (16)
        probe_state[s] = {probe_state[s][29:0], probe_state[s][30] ^ probe_state[s][27]};
      probe_recent[s][2] = probe_recent[s][1];
      probe_recent[s][1] = probe_recent[s][0];
      probe_recent[s][0] = int'((longint'($signed(probe_state[s][15:0])) * longint'(probe_gain[s])) >>> 15);
      error = path_known[s] ? int'($signed(sat16(longint'(4 * probe_recent[s][2])))) : 0;
      frame_word[s]     = 16'h0000;
      frame_word[4 + s] = 16'(error);
      frame_out[s]      = 16'(probe_recent[s][0]);

      gain_lowered[s] = ((error * error) >>> 15) > 0;
      moved   = probe_gain[s] + (gain_lowered[s] ? -LIMIT_G_STEP : LIMIT_G_STEP);
      floored = moved < gain_min ? gain_min : moved;
      if (floored > gain_max) begin
        probe_gain[s]   = gain_max;
        gain_outcome[s] = GAIN_AT_MAX;
        held_max++;
      end else begin
        probe_gain[s]   = floored;
        gain_outcome[s] = moved < gain_min ? GAIN_AT_MIN : GAIN_FREE;
        held_min += moved < gain_min;
        exact_max |= floored == gain_max;
      end
    end
    frame_index = -1;
    pace_to(spaced(4));
    drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
    limit_frame++;

    // The gain update is part of the step, which ends within STEP_LIMIT cycles
    wait_until(last_word_time + (STEP_LIMIT + 60) * clk_period);
    if (!limit_flag && held_max == 0) begin
      limit_min_seen   |= held_min > 0;
      limit_free_seen  |= held_min == 0;
      limit_exact_seen |= exact_max;
    end
    limit_flag |= held_max > 0;
    reg_read(A_FLAGS, data);
    if (data !== (limit_flag ? FLAG_GAIN_LIMIT : 24'h0))
      fail($sformatf("gain case: FLAGS %h after gains %h %h %h %h (%0d held at G_MAX, %0d at G_MIN)",
                     data, probe_gain[0], probe_gain[1], probe_gain[2], probe_gain[3], held_max, held_min));
    if (ring_irq !== (limit_flag && limit_irq))
      fail($sformatf("gain case: ring_irq %b with GAIN_LIMIT %b and IRQ_EN[4] %b", ring_irq, limit_flag, limit_irq));
  endtask

  task automatic clear_gain_limit();
    reg_write(A_FLAGS, FLAG_GAIN_LIMIT);
    limit_flag = 1'b0;
    #(RING_PERIOD * 4);
    if (ring_irq !== 1'b0)
      fail("ring_irq still high after GAIN_LIMIT was cleared");
  endtask

  // Writes of 0 and of the unused bits, and IRQ_EN[4], with GAIN_LIMIT set
  task automatic check_limit_access();
    if (ring_irq !== 1'b0)
      fail("ring_irq high with GAIN_LIMIT set and IRQ_EN clear");
    batch_clear();
    batch_add(cmd_write(A_FLAGS, 24'hFFFFEF));
    batch_add(cmd_read(A_FLAGS));
    batch_add(cmd_write(A_IRQ_EN, 24'h00000F));
    batch_add(cmd_read(A_IRQ_EN));
    run_batch();
    for (int i = 0; i < 4; i++)
      expect_done(batch_reply[i], $sformatf("gain case access %h", batch_command[i]));
    if (batch_reply[1][23:0] !== FLAG_GAIN_LIMIT)
      fail($sformatf("FLAGS reads %h after a write of FFFFEF with GAIN_LIMIT set", batch_reply[1][23:0]));
    if (batch_reply[3][23:0] !== 24'h00000F)
      fail($sformatf("IRQ_EN reads %h after a write of 00000F", batch_reply[3][23:0]));
    #(RING_PERIOD * 4);
    if (ring_irq !== 1'b0)
      fail("ring_irq high with GAIN_LIMIT set and only IRQ_EN[3:0] set");

    batch_clear();
    batch_add(cmd_write(A_IRQ_EN, 24'hFFFFF0));
    batch_add(cmd_read(A_IRQ_EN));
    run_batch();
    expect_done(batch_reply[0], "write of IRQ_EN");
    expect_done(batch_reply[1], "read of IRQ_EN");
    if (batch_reply[1][23:0] !== FLAG_GAIN_LIMIT)
      fail($sformatf("IRQ_EN reads %h after a write of FFFFF0", batch_reply[1][23:0]));
    #(RING_PERIOD * 4);
    if (ring_irq !== 1'b1)
      fail("ring_irq low with GAIN_LIMIT set and enabled");
    reg_write(A_IRQ_EN, 24'h0);
    #(RING_PERIOD * 4);
    if (ring_irq !== 1'b0)
      fail("ring_irq still high after IRQ_EN[4] was cleared");
    reg_write(A_IRQ_EN, FLAG_GAIN_LIMIT);
    #(RING_PERIOD * 4);
    if (ring_irq !== 1'b1)
      fail("ring_irq low after IRQ_EN[4] was set again");
    limit_irq = 1'b1;
  endtask

  // After a core reset the probe gains start at zero and every speaker but
  // one has a known path. That speaker's gain rises to G_MAX and is held,
  // while the others fall to G_MIN, so GAIN_LIMIT is set by each speaker
  // alone in turn. The last frame has G_MIN above G_MAX and every gain
  // falling, so every update is floored to G_MIN and held at G_MAX.
  task automatic run_gain_limit();
    logic [31:0] first_answer;
    int          polls;
    int          others;
    bit          alone;
    watchdog_ns += 2.0e6;
    assert_reset(RESET_CORE);
    #(RESET_MIN_NS);
    release_reset(RESET_CORE);
    wait_ready(READY_POLLS, first_answer, polls);
    for (int s = 0; s < 4; s++) begin
      probe_state[s] = LFSR_SEED[s];
      probe_gain[s]  = 0;
      path_known[s]  = s != 0;
      for (int age = 0; age < 3; age++)
        probe_recent[s][age] = 0;
    end
    limit_frame      = 0;
    limit_flag       = 1'b0;
    limit_irq        = 1'b0;
    limit_min_seen   = 1'b0;
    limit_free_seen  = 1'b0;
    limit_exact_seen = 1'b0;

    batch_clear();
    batch_add(cmd_write(A_G_MIN, 24'(LIMIT_G_MIN)));
    batch_add(cmd_write(A_G_MAX, 24'(LIMIT_G_MAX)));
    batch_add(cmd_write(A_G_STEP, 24'(LIMIT_G_STEP)));
    batch_add(cmd_write(A_LAMBDA, 24'h0));
    for (int s = 1; s < 4; s++) begin
      batch_add(cmd_write(A_WIN_ADDR, path_select(s)));
      batch_add(cmd_write(A_WIN_DATA, LIMIT_PATH));
    end
    batch_add(cmd_write(A_CTRL, CTRL_PROBE_EN));
    run_batch();
    for (int i = 0; i < batch_count; i++)
      expect_done(batch_reply[i], $sformatf("gain case set-up write %h", batch_command[i]));

    for (int speaker = 0; speaker < 4; speaker++) begin
      for (int s = 0; s < 4; s++) begin
        if (path_known[s] != (s != speaker)) begin
          path_known[s] = s != speaker;
          win_write(path_select(s), path_known[s] ? LIMIT_PATH : 24'h0);
        end
      end
      alone = 1'b0;
      for (int frame = 0; !alone; frame++) begin
        if (frame == LIMIT_FRAMES)
          fail($sformatf("gain case: speaker %0d not held at G_MAX alone within %0d frames", speaker, frame));
        send_probe_frame(LIMIT_G_MIN, LIMIT_G_MAX);
        others = 0;
        for (int s = 0; s < 4; s++)
          others += s != speaker && gain_outcome[s] == GAIN_AT_MAX;
        alone = gain_outcome[speaker] == GAIN_AT_MAX && others == 0;
        if (limit_flag && !alone)
          clear_gain_limit();
      end
      $display("gain case: speaker %0d held at G_MAX alone in frame %0d", speaker, limit_frame - 1);
      if (speaker == 0)
        check_limit_access();
      clear_gain_limit();
    end
    if (!limit_min_seen || !limit_free_seen || !limit_exact_seen)
      fail($sformatf("gain case: no frame without GAIN_LIMIT held at G_MIN (%b), free (%b) or reaching G_MAX (%b)",
                     limit_min_seen, limit_free_seen, limit_exact_seen));

    // G_MIN above G_MAX
    path_known[3] = 1'b1;
    win_write(path_select(3), LIMIT_PATH);
    reg_write(A_G_MIN, 24'h4000);
    send_probe_frame(24'h4000, LIMIT_G_MAX);
    $display("gain case: every speaker lowered and held at G_MAX in frame %0d with G_MIN above G_MAX", limit_frame - 1);
    for (int s = 0; s < 4; s++)
      if (!gain_lowered[s] || gain_outcome[s] != GAIN_AT_MAX)
        fail($sformatf("gain case: speaker %0d not lowered and held with G_MIN above G_MAX", s));
    batch_clear();
    for (int s = 0; s < 4; s++)
      batch_add(cmd_read(A_GAIN + 7'(s)));
    run_batch();
    for (int s = 0; s < 4; s++) begin
      expect_done(batch_reply[s], "read of GAIN");
      if (batch_reply[s][23:0] !== 24'(LIMIT_G_MAX))
        fail($sformatf("GAIN[%0d] reads %h with G_MIN above G_MAX, expected G_MAX %h", s,
                       batch_reply[s][23:0], LIMIT_G_MAX));
    end
    clear_gain_limit();
    reg_write(A_IRQ_EN, 24'h0);
    reg_write(A_CTRL, 24'h0);
    send_closing_mark(spaced(4));
    check_flags(24'h0);
  endtask

  // ==========================================================================
  // Run: register ring
  // ==========================================================================

  task automatic run_ring();
    logic [63:0] shifted;
    logic [31:0] answer;
    logic [23:0] data;
    logic [6:0]  address  [10];
    logic [23:0] mask     [10];
    logic [6:0]  undefined[8];
    int          base;
    real         sent;
    watchdog_ns = 3.0e6;
    startup();

    // reset values
    batch_clear();
    for (int a = 0; a <= 14; a++)
      batch_add(cmd_read(7'(a)));
    for (int a = 16; a <= 27; a++)
      batch_add(cmd_read(7'(a)));
    batch_add(cmd_read(A_WIN_ADDR));
    batch_add(cmd_read(A_WIN_DATA));
    run_batch();
    for (int i = 0; i < batch_count; i++) begin
      logic [23:0] expected;
      case (batch_command[i][30:24])
        A_ID:     expected = CHIP_ID;
        A_STATUS: expected = 24'h1;
        A_LAMBDA: expected = 24'h4;
        default:  expected = 24'h0;
      endcase
      expect_done(batch_reply[i], $sformatf("reset value of 0x%02h", batch_command[i][30:24]));
      if (batch_reply[i][23:0] !== expected)
        fail($sformatf("register 0x%02h resets to %h, expected %h",
                       batch_command[i][30:24], batch_reply[i][23:0], expected));
    end

    // read-write registers and their unused bits
    address = '{A_CTRL, A_IRQ_EN, A_MU_W, A_MU_C, A_MU_X, A_G_MIN, A_G_MAX, A_G_STEP, A_LAMBDA, A_WIN_ADDR};
    mask    = '{24'hF, 24'h1F, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFF, 24'h7FFF, 24'h7FFF, 24'h7FFF, 24'h7, 24'hFFF};
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [23:0] value;
      value = pattern == 0 ? 24'hFFFFFF : pattern == 1 ? 24'hA5C35A : 24'h5A3CA5;
      batch_clear();
      for (int i = 0; i < 10; i++)
        batch_add(cmd_write(address[i], pattern == 0 ? value : value & mask[i]));
      for (int i = 0; i < 10; i++)
        batch_add(cmd_read(address[i]));
      run_batch();
      for (int i = 0; i < 10; i++) begin
        expect_done(batch_reply[i], $sformatf("write of 0x%02h", address[i]));
        if (pattern != 0 && batch_reply[i][23:0] !== (value & mask[i]))
          fail($sformatf("write of 0x%02h answered %s", address[i], show(batch_reply[i])));
        expect_done(batch_reply[10 + i], $sformatf("read of 0x%02h", address[i]));
        if (batch_reply[10 + i][23:0] !== (value & mask[i]))
          fail($sformatf("0x%02h reads %h after writing %h, expected %h", address[i],
                         batch_reply[10 + i][23:0], value, value & mask[i]));
      end
    end
    batch_clear();
    for (int i = 0; i < 10; i++)
      batch_add(cmd_write(address[i], address[i] == A_LAMBDA ? 24'h4 : 24'h0));
    run_batch();

    // read-only registers refuse writes
    batch_clear();
    batch_add(cmd_write(A_ID, 24'h123456));
    batch_add(cmd_write(A_STATUS, 24'hFFFFFF));
    batch_add(cmd_write(A_FRAMES, 24'h000010));
    batch_add(cmd_write(A_PE + 7'd0, 24'h001234));
    batch_add(cmd_write(A_PF + 7'd3, 24'h001234));
    batch_add(cmd_write(A_GAIN + 7'd2, 24'h001234));
    batch_add(cmd_read(A_ID));
    batch_add(cmd_read(A_STATUS));
    batch_add(cmd_read(A_FRAMES));
    batch_add(cmd_read(A_PE + 7'd0));
    batch_add(cmd_read(A_PF + 7'd3));
    batch_add(cmd_read(A_GAIN + 7'd2));
    run_batch();
    for (int i = 0; i < 6; i++) begin
      expect_err(batch_reply[i], $sformatf("write to read-only 0x%02h", batch_command[i][30:24]));
      expect_done(batch_reply[6 + i], "read after a refused write");
      if (batch_reply[6 + i][23:0] !== (i == 0 ? CHIP_ID : i == 1 ? 24'h1 : 24'h0))
        fail($sformatf("read-only 0x%02h changed to %h by a write", batch_command[i][30:24],
                       batch_reply[6 + i][23:0]));
    end

    // undefined addresses, and no aliasing onto defined ones
    undefined = '{7'h0F, 7'h1C, 7'h1F, 7'h22, 7'h30, 7'h41, 7'h60, 7'h7F};
    batch_clear();
    for (int i = 0; i < 8; i++)
      batch_add(cmd_read(undefined[i]));
    for (int i = 0; i < 8; i++)
      batch_add(cmd_write(undefined[i], 24'h00000F));
    batch_add(cmd_read(A_CTRL));
    batch_add(cmd_read(A_WIN_ADDR));
    batch_add(cmd_read(A_ID));
    run_batch();
    for (int i = 0; i < 16; i++)
      expect_err(batch_reply[i], $sformatf("%s of undefined 0x%02h", i < 8 ? "read" : "write",
                                           batch_command[i][30:24]));
    for (int i = 16; i < 19; i++)
      expect_done(batch_reply[i], "read after undefined writes");
    if (batch_reply[16][23:0] !== 24'h0 || batch_reply[17][23:0] !== 24'h0 || batch_reply[18][23:0] !== CHIP_ID)
      fail("a write to an undefined address changed CTRL, WIN_ADDR or ID");

    // chained frame: the first 32 bits belong to a part further down
    reg_write(A_MU_W, 24'h13579B);
    ring_frame(64, {cmd_write(A_CTRL, 24'hF), cmd_read(A_MU_W)}, 1'b1, RING_GAP, shifted);
    if (shifted[31:0] !== cmd_write(A_CTRL, 24'hF))
      fail($sformatf("chained frame: bits 33 to 64 out were %h, expected the first 32 in (%h)",
                     shifted[31:0], cmd_write(A_CTRL, 24'hF)));
    ring_xfer(NOP, answer);
    expect_done(answer, "chained read of MU_W");
    if (answer[23:0] !== 24'h13579B)
      fail($sformatf("chained read of MU_W answered %s", show(answer)));
    reg_expect(A_CTRL, 24'h0);

    // a frame while a command is pending
    reg_write(A_IRQ_EN, 24'h0);
    ring_frame(32, {32'h0, cmd_write(A_IRQ_EN, 24'h5)}, 1'b1, 0, shifted);
    ring_frame(32, {32'h0, cmd_write(A_IRQ_EN, 24'hA)}, 1'b1, RING_GAP, shifted);
    if (shifted[31:0] !== ANSWER_BUSY)
      fail($sformatf("frame during a pending command shifted out %s, expected BUSY alone", show(shifted[31:0])));
    ring_xfer(cmd_read(A_IRQ_EN), answer);
    expect_done(answer, "answer after BUSY");
    if (answer[23:0] !== 24'h5)
      fail($sformatf("answer after BUSY is %s, expected the first write's", show(answer)));
    ring_xfer(NOP, answer);
    expect_done(answer, "read of IRQ_EN");
    if (answer[23:0] !== 24'h5)
      fail($sformatf("IRQ_EN reads %h: the command of the BUSY frame ran", answer[23:0]));
    reg_write(A_IRQ_EN, 24'h0);

    // window on PM and XU with adaptation frozen
    win_write(WIN_PM | WIN_HI | 24'h0A5, 24'h123456);
    win_write(WIN_PM | 24'h0A5, 24'hABCDEF);
    win_write(WIN_XU | 24'h1FF, 24'h7FFFFF);
    win_write(WIN_XU | WIN_HI | 24'h000, 24'h800001);
    win_expect(WIN_PM | WIN_HI | 24'h0A5, 24'h123456);
    win_expect(WIN_PM | 24'h0A5, 24'hABCDEF);
    win_expect(WIN_PM | WIN_HI | 24'h0A4, 24'h000000);
    win_expect(WIN_XU | 24'h1FF, 24'h7FFFFF);
    win_expect(WIN_XU | WIN_HI | 24'h000, 24'h800001);
    win_expect(WIN_PM | 24'h1FF, 24'h000000);

    // refused window writes
    reg_write(A_CTRL, CTRL_ADAPT_S);
    reg_write(A_WIN_ADDR, WIN_PM | WIN_HI | 24'h0A5);
    reg_write_err(A_WIN_DATA, 24'h654321);
    reg_expect(A_WIN_DATA, 24'h123456);
    reg_write(A_CTRL, CTRL_ADAPT_C);
    reg_write_err(A_WIN_DATA, 24'h654321);
    reg_write(A_WIN_ADDR, WIN_XU | 24'h1FF);
    reg_write_err(A_WIN_DATA, 24'h000001);
    reg_expect(A_WIN_DATA, 24'h7FFFFF);
    reg_write(A_CTRL, CTRL_ADAPT_W);
    reg_write(A_WIN_ADDR, WIN_CF1 | 24'h010);
    reg_write_err(A_WIN_DATA, 24'h000001);
    reg_write(A_WIN_ADDR, WIN_CF0 | WIN_HI | 24'h010);
    reg_write_err(A_WIN_DATA, 24'h000001);
    reg_expect(A_WIN_DATA, 24'h000000);
    win_write(WIN_XU | 24'h1FF, 24'h000002);
    win_expect(WIN_XU | 24'h1FF, 24'h000002);
    reg_write(A_CTRL, 24'h0);

    // control coefficients through the window reach the anti-noise
    set_passthrough();
    win_expect(WIN_CF0 | WIN_HI | 24'd0, pass_gain[0]);
    win_expect(WIN_CF1 | 24'd384, pass_gain[3]);
    base = smp_edge + 4;
    send_pass(base, 1'b1, TAKEN);
    send_pass(base + SPACING, 1'b1, TAKEN);
    reg_write(A_WIN_ADDR, WIN_CF0 | WIN_HI | 24'd0);
    send_pass(base + 2 * SPACING, 1'b1, TAKEN);

    // STATUS and a window access during a step, with a frame while it waits
    sent = last_word_time;
    wait_until(sent + 1000.0);
    ring_xfer(cmd_read(A_STATUS), answer);
    ring_xfer(cmd_read(A_WIN_DATA), answer);
    expect_done(answer, "STATUS during a step");
    if (answer[3:0] !== 4'h9)
      fail($sformatf("STATUS during a step reads %h, expected ready and step running", answer[23:0]));
    // Aligned, because the last frame's gap ends on a ring_clk edge, and
    // ring_sel_n falling on that edge would race the edge that samples it.
    ring_frame(32, {32'h0, cmd_write(A_MU_W, 24'h111111)}, 1'b1, RING_GAP, shifted);
    if (shifted[31:0] !== ANSWER_BUSY)
      fail($sformatf("frame during a window access shifted out %s, expected BUSY alone", show(shifted[31:0])));
    // one step of 4,791 cycles spans about ten ring frames
    answer = ANSWER_BUSY;
    for (int polls = 0; answer === ANSWER_BUSY; polls++) begin
      if (polls > WINDOW_POLLS)
        fail("window read during a step not answered within a step");
      ring_xfer(NOP, answer);
    end
    expect_done(answer, "window read during a step");
    if (answer[23:0] !== pass_gain[0])
      fail($sformatf("window read during a step answered %s", show(answer)));
    reg_expect(A_MU_W, 24'h13579B);

    // frame count, longest step and its clearing write
    reg_expect(A_FRAMES, 24'd3);
    read_step_cycles();
    reg_write(A_STEP_MAX, 24'h0);
    reg_expect(A_STEP_MAX, 24'h0);
    check_flags(24'h0);
    if (ring_irq !== 1'b0)
      fail("ring_irq high with IRQ_EN clear");

    measure_step_running();
    run_window_ring_reset();
    send_closing_mark(spaced(SPACING));
    check_flags(24'h0);
    run_ctrl_at_step_start();
  endtask

  // STATUS bit 3 is read near the start and near the end of a step. A
  // bisection over the time from the frame's last word to the end of the
  // read's ring frame finds where the bit rises and where it falls, and the
  // two must lie STEP_MAX cycles apart. Each round picks the mark whose ring
  // phase best fits the wider of the two intervals.
  task automatic measure_step_running();
    logic [31:0] answer;
    logic [31:0] rise_answer;
    logic [31:0] fall_answer;
    real         rise_low;
    real         rise_high;
    real         fall_low;
    real         fall_high;
    real         step_ns;
    real         target;
    real         offset;
    real         best_error;
    real         word_time;
    real         rise_end;
    real         fall_end;
    real         end_edge;
    real         shortest;
    real         longest;
    int          first;
    int          mark;
    bit          aim_fall;
    step_ns   = step_cycles * clk_period;
    rise_low  = -400.0;
    rise_high = 400.0;
    fall_low  = step_ns - 400.0;
    fall_high = step_ns + 400.0;
    for (int round = 0; rise_high - rise_low > 12.0 || fall_high - fall_low > 12.0; round++) begin
      if (round == SWEEP_ROUNDS)
        fail("STATUS sweep: the bisection did not narrow down");
      aim_fall   = fall_high - fall_low > rise_high - rise_low;
      target     = aim_fall ? (fall_low + fall_high) / 2.0 : (rise_low + rise_high) / 2.0;
      first      = spaced(SPACING + 200);
      if (first < smp_edge + 120)
        first = smp_edge + 120;
      mark       = first;
      best_error = 1.0e9;
      for (int candidate = first; candidate < first + MARK_CHOICES; candidate++) begin
        word_time = smp_edge_time(candidate + 7);
        end_edge  = ring_edge_after(word_time + target - RING_PERIOD / 2.0);
        offset    = end_edge - word_time - target;
        if (offset * offset < best_error) begin
          best_error = offset * offset;
          mark       = candidate;
        end
      end
      word_time = smp_edge_time(mark + 7);
      rise_end  = ring_edge_after(word_time + (rise_low + rise_high) / 2.0 - RING_PERIOD / 2.0);
      fall_end  = ring_edge_after(word_time + (fall_low + fall_high) / 2.0 - RING_PERIOD / 2.0);
      fork
        send_pass(mark, 1'b1, TAKEN);
        begin
          ring_frame_ending(rise_end, cmd_read(A_STATUS), answer, end_edge);
          ring_frame_ending(fall_end, cmd_read(A_STATUS), rise_answer, end_edge);
          ring_xfer(NOP, fall_answer);
        end
      join
      expect_done(rise_answer, "STATUS read at a step start");
      expect_done(fall_answer, "STATUS read at a step end");
      if (rise_end - word_time > rise_low && rise_end - word_time < rise_high) begin
        if (rise_answer[3])
          rise_high = rise_end - word_time;
        else
          rise_low = rise_end - word_time;
      end
      if (fall_end - word_time > fall_low && fall_end - word_time < fall_high) begin
        if (fall_answer[3])
          fall_low = fall_end - word_time;
        else
          fall_high = fall_end - word_time;
      end
    end

    // Each edge may move by a core cycle with the phase of its crossing, and
    // one cycle more is allowed for the sampling of the read.
    shortest = fall_low - rise_high - 3.0 * clk_period;
    longest  = fall_high - rise_low + 3.0 * clk_period;
    $display("STATUS step running: rises %0.1f to %0.1f ns and falls %0.1f to %0.1f ns after the last word",
             rise_low, rise_high, fall_low, fall_high);
    if (step_ns < shortest || step_ns > longest)
      fail($sformatf("STATUS step running lasts %0.0f to %0.0f ns, STEP_MAX %0d cycles is %0.0f ns",
                     shortest, longest, step_cycles, step_ns));
  endtask

  // A ring reset while a window read waits for a step. The read still runs
  // when the step ends, but its answer is dropped. A register write sent
  // after the reset waits behind it and must get its own answer.
  task automatic run_window_ring_reset();
    logic [63:0] shifted;
    logic [31:0] answer;
    logic [23:0] value;
    for (int round = 0; round < 3; round++) begin
      value = 24'h300000 + 24'(round);
      send_pass(spaced(SPACING + 7 * round), 1'b1, TAKEN);
      wait_until(last_word_time + 1000.0);
      ring_frame(32, {32'h0, cmd_read(A_WIN_DATA)}, 1'b1, RING_GAP, shifted);
      // The frame returns on a ring_clk edge. The reset is moved off it, so
      // that its release does not fall on an edge 500 ns later.
      #(RING_DELAY);
      assert_reset(RESET_RING);
      #(RESET_MIN_NS);
      release_reset(RESET_RING);
      repeat (4) @(posedge ring_clk);
      ring_frame(32, {32'h0, cmd_write(A_MU_W, value)}, 1'b1, RING_GAP, shifted);
      answer = ANSWER_BUSY;
      for (int polls = 0; answer === ANSWER_BUSY; polls++) begin
        if (polls > WINDOW_POLLS)
          fail("write after a ring reset not answered within a step");
        ring_xfer(NOP, answer);
      end
      expect_done(answer, "write after a ring reset that dropped a window read");
      if (answer[23:0] !== value)
        fail($sformatf("write of %h after a ring reset answered %s", value, show(answer)));
      reg_expect(A_MU_W, value);
    end
  endtask

  // ==========================================================================
  // CTRL written at a step start
  // ==========================================================================

  // CTRL alternates between PROBE_EN alone and ADAPT_W with ADAPT_S, each
  // write landing from SWITCH_SPAN cycles before to SWITCH_SPAN after a step
  // start. A step with ADAPT_S moves S[2][2][0] once toward C[2][2][0], which
  // the window read after the step shows, and that decides the value that
  // the step used. Its slot must then carry the probe only for PROBE_EN, and
  // the next slot the W update only for ADAPT_W. Only W[1][0][k] adapts, and
  // by the same amount D for every tap k <= n-2, since x' is constant from
  // frame 2 on.
  task automatic run_ctrl_at_step_start();
    logic [31:0] first_answer;
    logic [31:0] answer;
    logic [23:0] value;
    longint      weight [128];
    longint      path;
    longint      path_next;
    longint      step_down;
    longint      y;
    int          probe;
    int          polls;
    int          steps;
    int          first;
    int          mark;
    real         target;
    real         offset;
    real         best_error;
    real         word_time;
    real         end_edge;
    real         latest_new;
    real         earliest_old;
    real         lowest;
    real         highest;
    real         start;
    bit          used_adapt;
    watchdog_ns += 3.0e6;
    assert_reset(RESET_CORE);
    #(RESET_MIN_NS);
    release_reset(RESET_CORE);
    wait_ready(READY_POLLS, first_answer, polls);
    for (int s = 0; s < 4; s++)
      probe_state[s] = LFSR_SEED[s];
    for (int k = 0; k < 128; k++)
      weight[k] = 0;
    weight[0] = longint'(SWITCH_W);
    path      = longint'(SWITCH_S);
    step_down = round_shift(sat24(round_shift(longint'(SWITCH_MU_W) * longint'($signed(SWITCH_E)), 15)) *
                            longint'($signed(sat16(round_shift(longint'(SWITCH_FIXED) * longint'($signed(SWITCH_X)), 20)))),
                            18);

    batch_clear();
    batch_add(cmd_write(A_MU_W, SWITCH_MU_W));
    batch_add(cmd_write(A_MU_X, SWITCH_MU_X));
    batch_add(cmd_write(A_G_MIN, 24'(SWITCH_GAIN)));
    batch_add(cmd_write(A_G_MAX, 24'(SWITCH_GAIN)));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | 24'd0));
    batch_add(cmd_write(A_WIN_DATA, SWITCH_W));
    batch_add(cmd_write(A_WIN_ADDR, path_select(1)));
    batch_add(cmd_write(A_WIN_DATA, SWITCH_FIXED));
    batch_add(cmd_write(A_WIN_ADDR, path_select(1) | WIN_XU));
    batch_add(cmd_write(A_WIN_DATA, SWITCH_FIXED));
    batch_add(cmd_write(A_WIN_ADDR, path_select(2) | WIN_XU));
    batch_add(cmd_write(A_WIN_DATA, SWITCH_C));
    batch_add(cmd_write(A_WIN_ADDR, path_select(2)));
    batch_add(cmd_write(A_WIN_DATA, SWITCH_S));
    batch_add(cmd_write(A_CTRL, CTRL_ADAPT_W | CTRL_ADAPT_S));
    run_batch();
    for (int i = 0; i < batch_count; i++)
      expect_done(batch_reply[i], $sformatf("CTRL case set-up write %h", batch_command[i]));

    steps        = 2 * (2 * SWITCH_SPAN + 1);
    latest_new   = -1.0e9;
    earliest_old = 1.0e9;
    lowest       = 1.0e9;
    highest      = -1.0e9;
    for (int n = 0; n < steps; n++) begin
      // PROBE_EN on even steps, the two ADAPT bits on odd ones, the odd ones
      // half a cycle later so that both directions cover the window finely
      value  = n % 2 == 0 ? CTRL_PROBE_EN : CTRL_ADAPT_W | CTRL_ADAPT_S;
      target = SWITCH_LAND_NS + (n / 2 - SWITCH_SPAN) * clk_period + (n % 2) * clk_period / 2.0;

      // mark whose ring phase puts the write's frame end nearest the target
      first = spaced(FULL_SPACING);
      if (first < smp_edge + 90)
        first = smp_edge + 90;
      mark       = first;
      best_error = 1.0e9;
      for (int candidate = first; candidate < first + SWITCH_CHOICES; candidate++) begin
        word_time = smp_edge_time(candidate + 7);
        end_edge  = ring_edge_after(word_time + target - RING_PERIOD / 2.0);
        offset    = end_edge - word_time - target;
        if (offset * offset < best_error) begin
          best_error = offset * offset;
          mark       = candidate;
        end
      end
      word_time = smp_edge_time(mark + 7);

      for (int i = 0; i < 8; i++)
        frame_word[i] = 16'h0000;
      frame_word[0] = SWITCH_X;
      frame_word[5] = SWITCH_E;
      for (int s = 0; s < 4; s++)
        frame_out[s] = 16'h0000;
      frame_index = -1;
      fork
        begin
          pace_to(mark);
          drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
        end
        ring_frame_ending(word_time + target - RING_PERIOD / 2.0, cmd_write(A_CTRL, value), answer, end_edge);
      join
      offset = end_edge - word_time;
      ring_xfer(cmd_read(A_WIN_DATA), answer);
      expect_done(answer, "CTRL write at a step start");
      if (answer[23:0] !== value)
        fail($sformatf("CTRL write of %h at a step start answered %s", value, show(answer)));

      // the window read waits for the step to end
      wait_until(word_time + (step_cycles + 30) * clk_period);
      answer = ANSWER_BUSY;
      for (int tries = 0; answer === ANSWER_BUSY; tries++) begin
        if (tries > WINDOW_POLLS)
          fail("CTRL case: window read of S[2][2][0] not answered within a step");
        ring_xfer(NOP, answer);
      end
      expect_done(answer, "window read of S[2][2][0]");
      path_next = sat24(path + round_shift(sat24(longint'(SWITCH_C) - path) * longint'(SWITCH_MU_X), 15));
      if (answer[23:0] === 24'(path))
        used_adapt = 1'b0;
      else if (answer[23:0] === 24'(path_next))
        used_adapt = 1'b1;
      else
        fail($sformatf("CTRL case step %0d: S[2][2][0] reads %h, expected %h without ADAPT_S or %h with it",
                       n, answer[23:0], 24'(path), 24'(path_next)));
      if (used_adapt == (value != CTRL_PROBE_EN)) begin
        latest_new = offset > latest_new ? offset : latest_new;
      end else begin
        earliest_old = offset < earliest_old ? offset : earliest_old;
      end
      lowest  = offset < lowest ? offset : lowest;
      highest = offset > highest ? offset : highest;
      if (trace)
        $display("CTRL case step %0d: write of %h ends %0.1f ns after the last word, step used %s",
                 n, value, offset, used_adapt ? "ADAPT_W and ADAPT_S" : "PROBE_EN");

      // this step's slot, with the probe only where the step had no ADAPT bits
      y = 0;
      for (int k = 0; k < 128 && k <= n; k++)
        y += weight[k] * longint'($signed(SWITCH_X));
      for (int s = 0; s < 4; s++) begin
        repeat (16)
          probe_state[s] = {probe_state[s][29:0], probe_state[s][30] ^ probe_state[s][27]};
        probe = int'((longint'($signed(probe_state[s][15:0])) * longint'(n == 0 ? 0 : SWITCH_GAIN)) >>> 15);
        due_word[s] = sat16((s == 1 ? round_shift(y, 20) : 0) + (used_adapt ? 0 : probe));
      end
      if (used_adapt) begin
        for (int k = 0; k < 128 && k <= n - 2; k++)
          weight[k] = sat24(weight[k] - step_down);
        path = path_next;
      end
    end
    send_closing_mark(spaced(FULL_SPACING));

    $display("CTRL case: writes ending %0.1f to %0.1f ns after the last word; the new value is used up to %0.1f ns and the old from %0.1f ns",
             lowest, highest, latest_new, earliest_old);
    if (latest_new < -1.0e8 || earliest_old > 1.0e8)
      fail("CTRL case: the writes did not straddle the step start");
    // The step start and the write's landing each move by a core cycle with
    // the phase of their crossings, so the two outcomes may overlap a little.
    if (latest_new > earliest_old + 3.0 * clk_period)
      fail($sformatf("CTRL case: a write ending %0.1f ns after the last word was used at once, one ending %0.1f ns was not",
                     latest_new, earliest_old));
    start = (latest_new + earliest_old) / 2.0;
    if (lowest > start - SWITCH_WINDOW * clk_period || highest < start + SWITCH_WINDOW * clk_period)
      fail($sformatf("CTRL case: the writes do not reach %0d cycles either side of the step start", SWITCH_WINDOW));

    // W after the last update, with adaptation off
    reg_write(A_CTRL, 24'h0);
    win_expect(WIN_CF0 | 24'd0, 24'(weight[0]));
    win_expect(WIN_CF0 | 24'd1, 24'(weight[1]));
    check_flags(24'h0);
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  // rst_n over each core cycle of a frame's crossing, then over a ring
  // command (a BIST start) at each point of its handshake
  task automatic run_reset_core();
    logic [63:0] shifted;
    logic [31:0] first_answer;
    int          polls;
    int          mark;
    watchdog_ns = 6.0e6;
    startup();
    set_passthrough();

    // G_MIN above G_MAX keeps the gains at zero and sets GAIN_LIMIT in every
    // step until the first rst_n clears both
    reg_write(A_G_MIN, 24'h1);
    send_pass(spaced(4), 1'b1, TAKEN);
    wait_until(last_word_time + (STEP_LIMIT + 60) * clk_period);
    check_flags(FLAG_GAIN_LIMIT);

    for (int phase = 0; phase < 8; phase++) begin
      send_pass(spaced(SPACING), 1'b1, TAKEN);
      mark = spaced(SPACING);
      fork
        begin
          wait_until(smp_edge_time(mark + 7) + phase * clk_period + 0.37);
          assert_reset(RESET_CORE);
        end
        send_pass(mark, 1'b1, MAYBE);
      join
      wait_until(smp_edge_time(mark + 7) + phase * clk_period + 0.37 + RESET_MIN_NS);

      // first cycle after the release: a frame mark and a ring command
      load_pass_frame(1'b0);
      fork
        release_reset(RESET_CORE);
        drive_frame(8, 1'b1, 1'b1, DROPPED, -1, 0);
        ring_frame(32, {32'h0, cmd_write(A_MU_W, 24'h5A5A5A)}, 1'b0, RING_GAP, shifted);
      join
      wait_ready(READY_POLLS, first_answer, polls);
      if (first_answer[31] !== 1'b0 || first_answer[29] !== 1'b1)
        fail($sformatf("ring command in the first cycle after rst_n answered %s, expected NRDY",
                       show(first_answer)));

      // memories are cleared, so the anti-noise is zero and Pe restarts
      for (int m = 0; m < 4; m++)
        pe_model[m] = 0;
      send_pass(spaced(SPACING), 1'b0, TAKEN);
      pe_update();
      wait_step_end();
      batch_clear();
      batch_add(cmd_read(A_FRAMES));
      batch_add(cmd_read(A_FLAGS));
      batch_add(cmd_read(A_MU_W));
      for (int m = 0; m < 4; m++)
        batch_add(cmd_read(A_PE + 7'(m)));
      run_batch();
      for (int i = 0; i < 7; i++)
        expect_done(batch_reply[i], "read after rst_n");
      if (batch_reply[0][23:0] !== 24'd1 || batch_reply[1][23:0] !== 24'd0 || batch_reply[2][23:0] !== 24'd0)
        fail($sformatf("after rst_n at phase %0d: FRAMES %0d (expected 1), FLAGS %h, MU_W %h",
                       phase, batch_reply[0][23:0], batch_reply[1][23:0], batch_reply[2][23:0]));
      for (int m = 0; m < 4; m++)
        if (batch_reply[3 + m][23:0] !== 24'(pe_model[m]))
          fail($sformatf("after rst_n at phase %0d: PE[%0d] %h, expected %h from the frame sent",
                         phase, m, batch_reply[3 + m][23:0], pe_model[m]));
      set_passthrough();
    end
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    send_closing_mark(spaced(SPACING));

    // a BIST start cut by rst_n may run before the reset, never after it
    for (int phase = 0; phase < 12; phase++) begin
      ring_frame(32, {32'h0, cmd_write(A_BIST, 24'h1)}, 1'b1, 0, shifted);
      wait_until(ring_last_shift_time + RING_PERIOD + phase * 2 * clk_period + 0.29);
      assert_reset(RESET_CORE);
      #(RESET_MIN_NS);
      release_reset(RESET_CORE);
      wait_ready(READY_POLLS, first_answer, polls);
      reg_expect(A_FLAGS, 24'h0);
      reg_expect(A_STATUS, 24'h1);
    end
  endtask

  // ==========================================================================
  // Run: sample reset alone
  // ==========================================================================

  task automatic run_reset_sample();
    int  late_gap;
    int  mark;
    real cut;
    watchdog_ns = 6.0e6;
    startup();
    set_passthrough();
    reg_write(A_G_MIN, 24'h1);
    send_pass(spaced(4), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    wait_smp_edges(SLOT_LAST);
    read_step_cycles();

    // GAIN_LIMIT is set by the step in progress and by no later one, so it
    // must stand through every sample reset below
    reg_write(A_G_MIN, 24'h0);
    wait_until(last_word_time + (STEP_LIMIT + 60) * clk_period);
    check_flags(FLAG_GAIN_LIMIT);

    // ring traffic goes on throughout
    ring_traffic = 1'b1;
    fork
      begin
        logic [31:0] answer;
        while (ring_traffic) begin
          ring_xfer(cmd_read(A_ID), answer);
          if (answer[31:24] !== 8'h80 || answer[23:0] !== CHIP_ID)
            fail($sformatf("ring answer during sample resets: %s", show(answer)));
        end
      end
    join_none

    // over each core cycle around the crossing of the eighth word
    for (int phase = -2; phase < 7; phase++) begin
      mark = spaced(SPACING);
      cut  = smp_edge_time(mark + 7) + phase * clk_period + 0.41;
      fork
        begin
          wait_until(cut);
          assert_reset(RESET_SMP);
        end
        send_pass(mark, 1'b1, MAYBE);
      join
      wait_until(cut + RESET_MIN_NS);

      // a mark in the first cycle after the release is not seen
      load_pass_frame(1'b1);
      fork
        release_reset(RESET_SMP);
        drive_frame(8, 1'b1, 1'b0, DROPPED, -1, 0);
      join
      send_pass(spaced(SPACING), 1'b1, TAKEN);
      send_pass(spaced(SPACING), 1'b1, TAKEN);
    end

    // over the four output pushes
    for (int phase = -6; phase <= 8; phase += 2) begin
      send_pass(spaced(SPACING), 1'b1, TAKEN);
      wait_until(last_word_time + (step_cycles + phase) * clk_period + 0.43);
      assert_reset(RESET_SMP);
      #(RESET_MIN_NS);
      release_reset(RESET_SMP);
      send_pass(spaced(SPACING), 1'b1, TAKEN);
    end

    // Framing restarted during a step. The step's frame has tag 0, as has
    // the first frame after the restart, so a late push of the old output
    // would be sent in place of the new one.
    late_gap = 2 * $rtoi((step_cycles + 100) * clk_period / SMP_PERIOD) + 200;
    wait_smp_edges(SLOT_LAST);
    assert_reset(RESET_SMP);
    #(RESET_MIN_NS);
    release_reset(RESET_SMP);
    send_pass(spaced(8), 1'b1, TAKEN);
    wait_until(last_word_time + 50 * SMP_PERIOD + 0.47);
    assert_reset(RESET_SMP);
    #(RESET_MIN_NS);
    release_reset(RESET_SMP);
    send_pass(spaced(8), 1'b1, TAKEN);
    send_pass(spaced(late_gap), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    send_closing_mark(spaced(SPACING));

    ring_traffic = 1'b0;
    #(RING_PERIOD * 90);
    check_flags(FLAG_GAIN_LIMIT);
    reg_write(A_FLAGS, FLAG_GAIN_LIMIT);
    check_flags(24'h0);
    run_reset_at_step_start();
  endtask

  // Frame number of the sample reset case: x[r] = 16 number + r and
  // e[m] = 0x4000 + 16 number + m
  task automatic load_numbered_frame(input int number);
    for (int r = 0; r < 4; r++)
      frame_word[r] = 16'(16 * number + r);
    for (int m = 0; m < 4; m++)
      frame_word[4 + m] = 16'h4000 + 16'(16 * number + m);
    frame_index = -1;
  endtask

  // W[s][s][1] = 1.0 is the only coefficient and LAMBDA is 0, so the slot of
  // a frame carries the x words of the frame accepted before it, and PE[m] is
  // e[m]^2 >> 15 of the last step. A sample reset 4 to 21 core cycles after a
  // frame's last word may drop that frame or let its step run, and FRAMES
  // tells which. The step's words then show in PE and in the slot of the
  // frame after it, since the step's own output is discarded.
  //
  // The first frame after a sample reset goes to the first slot of the input
  // FIFO. The cut frame lies in the second slot when one frame comes between
  // the resets, and in the first when two do. A one-word mark before a
  // second-slot cut opens the slot that shows the last cut's words, at the
  // cost of FRAME_ERR.
  task automatic run_reset_at_step_start();
    logic [15:0] taken_word [16];
    logic [15:0] cut_word   [16];
    logic [15:0] source     [16];
    logic [23:0] frames;
    logic [23:0] count;
    int          number;
    int          mark;
    int          square;
    int          cut_cycle;
    real         commit;
    real         cut;
    real         cut_after;
    real         word_time;
    string       outcome;
    bit          second_slot;
    bit          early;
    watchdog_ns += 4.0e6;
    reg_write(A_LAMBDA, 24'h0);

    // One frame on the pass-through coefficients, then W[s][s][1] alone.
    // The closing mark before it makes its mark an early one.
    number = 1;
    pace_to(spaced(FULL_SPACING));
    load_numbered_frame(number);
    for (int s = 0; s < 4; s++)
      frame_out[s] = pass_word(s, frame_word[s]);
    drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
    taken_word = frame_word;
    wait_step_end();
    check_flags(FLAG_FRAME_ERR);
    reg_write(A_FLAGS, FLAG_FRAME_ERR);
    batch_clear();
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | WIN_HI | 24'd0));
    batch_add(cmd_write(A_WIN_DATA, 24'h0));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | 24'd128));
    batch_add(cmd_write(A_WIN_DATA, 24'h0));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | WIN_HI | 24'd256));
    batch_add(cmd_write(A_WIN_DATA, 24'h0));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | 24'd384));
    batch_add(cmd_write(A_WIN_DATA, 24'h0));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | WIN_HI | 24'd1));
    batch_add(cmd_write(A_WIN_DATA, 24'h100000));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF0 | 24'd129));
    batch_add(cmd_write(A_WIN_DATA, 24'h100000));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | WIN_HI | 24'd257));
    batch_add(cmd_write(A_WIN_DATA, 24'h100000));
    batch_add(cmd_write(A_WIN_ADDR, WIN_CF1 | 24'd385));
    batch_add(cmd_write(A_WIN_DATA, 24'h100000));
    run_batch();
    for (int i = 0; i < batch_count; i++)
      expect_done(batch_reply[i], $sformatf("sample reset case write %h", batch_command[i]));
    number++;
    pace_to(spaced(FULL_SPACING));
    load_numbered_frame(number);
    for (int s = 0; s < 4; s++)
      frame_out[s] = taken_word[s];
    drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
    taken_word = frame_word;
    wait_step_end();
    reg_read(A_FRAMES, frames);

    // Frames at the real rate, the reset every second and every third frame
    // in turn. The sample edge after the one that takes the last word
    // commits the frame. Each slot gets one reset before the commit edge and
    // one after it, both in the core cycle that holds that edge, and then
    // one in the middle of each of the next 15 core cycles. The times are
    // taken from the core clock's own edges, so that no core cycle is hit
    // twice or missed at any phase of the two clocks. The resets before the
    // loop leave its first cut in the second slot.
    early = 1'b0;
    for (int round = 0; round <= 33; round++) begin
      second_slot = round % 2 == 0;
      cut_cycle   = round / 2 - 1;
      number++;
      mark = early ? spaced(SLOT_LAST + 4) : spaced(FULL_SPACING);
      pace_to(mark);
      load_numbered_frame(number);
      commit = smp_edge_time(mark + 8);
      fork
        begin
          wait_until(commit - clk_period);
          @(posedge clk);
          if (cut_cycle < 0)
            cut = ($realtime + commit) / 2.0;
          else if (cut_cycle == 0)
            cut = ($realtime + clk_period + commit) / 2.0;
          else
            cut = $realtime + (cut_cycle + 0.5) * clk_period;
          wait_until(cut);
          assert_reset(RESET_SMP);
        end
        drive_frame(8, 1'b1, 1'b1, MAYBE, -1, 0);
      join
      cut_after = cut - smp_edge_time(mark + 7);
      word_time = last_word_time;
      cut_word  = frame_word;
      wait_until(cut + RESET_MIN_NS);
      release_reset(RESET_SMP);

      // the next frame, with FRAMES and PE read after the cut step
      number++;
      load_numbered_frame(number);
      fork
        begin
          pace_to(spaced(FULL_SPACING));
          drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
        end
        // after the statistics update and before the next frame's
        begin
          wait_until(word_time + (step_cycles + 260) * clk_period);
          batch_clear();
          batch_add(cmd_read(A_FRAMES));
          for (int m = 0; m < 4; m++)
            batch_add(cmd_read(A_PE + 7'(m)));
          if (early) begin
            batch_add(cmd_read(A_FLAGS));
            batch_add(cmd_write(A_FLAGS, FLAG_FRAME_ERR));
          end
          run_batch();
        end
      join
      for (int i = 0; i < batch_count; i++)
        expect_done(batch_reply[i], "read after a sample reset at a step start");
      if (early && batch_reply[5][23:0] !== FLAG_FRAME_ERR)
        fail($sformatf("FLAGS reads %h after an early mark and a sample reset, expected %h",
                       batch_reply[5][23:0], FLAG_FRAME_ERR));
      count = batch_reply[0][23:0];
      if (count !== frames && count !== frames + 24'd1)
        fail($sformatf("sample reset %0.1f cycles after the last word, %s slot: FRAMES %0d, expected %0d or %0d",
                       cut_after / clk_period, second_slot ? "second" : "first", count, frames, frames + 24'd1));
      source  = count == frames ? taken_word : cut_word;
      outcome = count == frames ? "dropped" : "taken";
      for (int m = 0; m < 4; m++) begin
        square = (int'($signed(source[4 + m])) * int'($signed(source[4 + m]))) >>> 15;
        if (batch_reply[1 + m][23:0] !== 24'(square))
          fail($sformatf("sample reset %0.1f cycles after the last word, %s slot, frame %s: PE[%0d] reads %h, expected %h from e[%0d] = %h",
                         cut_after / clk_period, second_slot ? "second" : "first", outcome, m,
                         batch_reply[1 + m][23:0], 24'(square), m, source[4 + m]));
      end
      for (int s = 0; s < 4; s++)
        due_word[s] = source[s];
      taken_word = frame_word;

      // A third frame opens that slot before a first-slot cut, and a mark
      // with one word before a second-slot cut. That mark comes just ahead of
      // the cut frame, whose own mark then ends the partial frame.
      early = !second_slot && round < 33;
      if (early) begin
        pace_to(spaced(FULL_SPACING) - SLOT_LAST - 4);
        frame_word[0] = 16'h0000;
        drive_frame(1, 1'b1, 1'b1, DROPPED, -1, 0);
        frames = count + 24'd1;
      end else begin
        number++;
        pace_to(spaced(FULL_SPACING));
        load_numbered_frame(number);
        for (int s = 0; s < 4; s++)
          frame_out[s] = taken_word[s];
        drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
        taken_word = frame_word;
        frames     = count + 24'd2;
      end
    end
    send_closing_mark(spaced(FULL_SPACING));
    reg_expect(A_FRAMES, frames);
    check_flags(24'h0);
  endtask

  // ==========================================================================
  // Run: ring reset alone
  // ==========================================================================

  task automatic run_reset_ring();
    logic [63:0] shifted;
    logic [31:0] answer;
    logic [23:0] standing;
    logic [23:0] sent;
    int          cut;
    int          mark;
    real         cut_time;
    watchdog_ns = 5.0e6;
    startup();
    set_passthrough();

    // sample traffic goes on throughout
    smp_traffic      = 1'b1;
    smp_traffic_done = 1'b0;
    fork
      begin
        send_pass(spaced(4), 1'b1, TAKEN);
        while (smp_traffic)
          send_pass(spaced(SPACING), 1'b1, TAKEN);
        send_closing_mark(spaced(SPACING));
        smp_traffic_done = 1'b1;
      end
    join_none

    standing = 24'h000111;
    reg_write(A_MU_W, standing);
    // cut after 3, 16, 31 and 32 shifts, then at each cycle of the handshake
    for (int phase = 0; phase < 13; phase++) begin
      cut  = phase == 0 ? 3 : phase == 1 ? 16 : phase == 2 ? 31 : phase == 3 ? 32 : 29 + phase;
      sent = 24'h100000 + 24'(phase);
      fork
        ring_frame(32, {32'h0, cmd_write(A_MU_W, sent)}, 1'b1, 0, shifted);
        begin
          @(negedge ring_sel_n);
          cut_time = $realtime - RING_DELAY + cut * RING_PERIOD + 3.0 + (phase * 17) % 60;
          wait_until(cut_time);
          assert_reset(RESET_RING);
        end
      join
      wait_until(cut_time + RESET_MIN_NS);

      // a frame from the first cycle after the release is not taken
      fork
        release_reset(RESET_RING);
        ring_frame(32, {32'h0, cmd_write(A_MU_W, 24'h0BAD00 + 24'(phase))}, 1'b0, RING_GAP, shifted);
      join
      ring_xfer(cmd_read(A_MU_W), answer);
      if (answer[31] !== 1'b0)
        fail($sformatf("ring reset cut %0d: frame from the first cycle after it was answered %s",
                       cut, show(answer)));
      ring_xfer(NOP, answer);
      expect_done(answer, "read of MU_W after a ring reset");
      if (cut <= 32 && answer[23:0] !== standing)
        fail($sformatf("ring reset after %0d shifts: MU_W %h, the dropped frame's command ran (MU_W was %h)",
                       cut, answer[23:0], standing));
      if (answer[23:0] !== standing && answer[23:0] !== sent)
        fail($sformatf("ring reset cut %0d: MU_W %h, expected %h or %h", cut, answer[23:0], standing, sent));

      // a later write stands, so the cut command never runs again
      standing = 24'h200000 + 24'(phase);
      reg_write(A_MU_W, standing);
      #(RING_PERIOD * 20);
      reg_expect(A_MU_W, standing);
    end

    // GAIN_LIMIT from the steps of one frame with G_MIN above G_MAX, then a
    // ring reset during a write of 1 to it and another write of 1 shifted
    // from the first edge after the release. Neither is taken.
    reg_write(A_G_MIN, 24'h1);
    mark = last_mark;
    wait (last_mark != mark);
    reg_write(A_G_MIN, 24'h0);
    #((STEP_LIMIT + 60) * clk_period);
    check_flags(FLAG_GAIN_LIMIT);
    fork
      ring_frame(32, {32'h0, cmd_write(A_FLAGS, FLAG_GAIN_LIMIT)}, 1'b1, 0, shifted);
      begin
        @(negedge ring_sel_n);
        cut_time = $realtime - RING_DELAY + 16 * RING_PERIOD + 3.0;
        wait_until(cut_time);
        assert_reset(RESET_RING);
      end
    join
    wait_until(cut_time + RESET_MIN_NS);
    fork
      release_reset(RESET_RING);
      ring_frame(32, {32'h0, cmd_write(A_FLAGS, FLAG_GAIN_LIMIT)}, 1'b0, RING_GAP, shifted);
    join
    ring_xfer(cmd_read(A_FLAGS), answer);
    if (answer[31] !== 1'b0)
      fail($sformatf("ring reset: write of FLAGS from the first cycle after it was answered %s", show(answer)));
    ring_xfer(NOP, answer);
    expect_done(answer, "read of FLAGS after a ring reset");
    if (answer[23:0] !== FLAG_GAIN_LIMIT)
      fail($sformatf("FLAGS reads %h after a ring reset with GAIN_LIMIT set", answer[23:0]));
    reg_write(A_FLAGS, FLAG_GAIN_LIMIT);
    smp_traffic = 1'b0;
    wait (smp_traffic_done);
    check_flags(24'h0);
  endtask

  // ==========================================================================
  // Run: irregular frame marks
  // ==========================================================================

  task automatic run_marks();
    int gap;
    watchdog_ns = 4.0e6;
    startup();
    set_passthrough();
    reg_write(A_IRQ_EN, FLAG_FRAME_ERR | FLAG_OVERRUN);
    send_pass(spaced(4), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    wait_smp_edges(SLOT_LAST);
    read_step_cycles();

    // words with gaps, and the frame bit high while valid is low
    pace_to(spaced(SPACING));
    load_pass_frame(1'b1);
    drive_frame(8, 1'b1, 1'b1, TAKEN, 3, 3);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(24'h0);

    // early mark: the partial frame is dropped, the new one is taken
    pace_to(spaced(SPACING));
    load_pass_frame(1'b1);
    drive_frame(4, 1'b1, 1'b1, TAKEN, -1, 0);
    load_pass_frame(1'b1);
    drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(FLAG_FRAME_ERR);
    if (ring_irq !== 1'b1)
      fail("ring_irq low with FRAME_ERR set and enabled");
    reg_write(A_FLAGS, FLAG_FRAME_ERR);
    #(RING_PERIOD * 4);
    if (ring_irq !== 1'b0)
      fail("ring_irq still high after FRAME_ERR was cleared");

    // short frame followed by a mark on time
    pace_to(spaced(SPACING));
    load_pass_frame(1'b1);
    drive_frame(6, 1'b1, 1'b1, TAKEN, -1, 0);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(FLAG_FRAME_ERR);
    reg_write(A_FLAGS, FLAG_FRAME_ERR);

    // late mark: words after the eighth are ignored
    pace_to(spaced(SPACING));
    load_pass_frame(1'b1);
    frame_word[8] = 16'h7FFF;
    frame_word[9] = 16'h8000;
    drive_frame(10, 1'b1, 1'b1, TAKEN, -1, 0);
    wait_smp_edges(40);
    drive_frame(2, 1'b0, 1'b0, DROPPED, -1, 0);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(FLAG_FRAME_ERR);
    reg_write(A_FLAGS, FLAG_FRAME_ERR);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(24'h0);

    // missing mark: the eight words are ignored, and the next mark's slot
    // carries the frame before them
    pace_to(spaced(SPACING));
    load_pass_frame(1'b1);
    drive_frame(8, 1'b0, 1'b0, DROPPED, -1, 0);
    send_pass(spaced(2 * SPACING), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(FLAG_FRAME_ERR);
    reg_write(A_FLAGS, FLAG_FRAME_ERR);

    // words with no mark since a sample reset are ignored without a flag
    wait_step_end();
    assert_reset(RESET_SMP);
    #(RESET_MIN_NS);
    release_reset(RESET_SMP);
    wait_smp_edges(4);
    load_pass_frame(1'b1);
    drive_frame(8, 1'b0, 1'b0, DROPPED, -1, 0);
    send_pass(spaced(20), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(24'h0);

    // Overrun: two frames wait behind a step and the third finds no room.
    // The slot of that third mark comes before any of the steps end.
    pace_to(spaced(SPACING));
    for (int i = 0; i < 4; i++) begin
      load_pass_frame(1'b1);
      drive_frame(8, 1'b1, 1'b1, i < 2 ? TAKEN : DROPPED, -1, 0);
    end
    gap = $rtoi(4 * (step_cycles + 100) * clk_period / SMP_PERIOD) + 100;
    send_pass(spaced(gap), 1'b1, TAKEN);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    check_flags(FLAG_OVERRUN | FLAG_UNDERRUN);
    if (ring_irq !== 1'b1)
      fail("ring_irq low with OVERRUN set and enabled");
    reg_write(A_FLAGS, 24'hF);
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    run_late_push();
    send_pass(spaced(SPACING), 1'b1, TAKEN);
    send_closing_mark(spaced(SPACING));
    check_flags(24'h0);
    if (ring_irq !== 1'b0)
      fail("ring_irq high with FLAGS clear");
  endtask

  // A step that ends during the slot of the next mark. The slot is decided
  // at its start, so it sends the whole frame or zero, and the frame that
  // missed it is discarded at the following slot. Each round brings the next
  // mark one edge closer to the step, until two pushes have landed after the
  // decision.
  task automatic run_late_push();
    int gap;
    int zero_slots;
    bit words_seen;
    gap        = $rtoi(step_cycles * clk_period / SMP_PERIOD) + 7 - SLOT_FIRST + 8;
    zero_slots = 0;
    words_seen = 1'b0;
    for (int round = 0; zero_slots < 2; round++) begin
      if (round == SWEEP_ROUNDS)
        fail("late push: no push landed after the slot decision");
      pace_to(spaced(SPACING + 150));
      load_nonzero_frame();
      drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
      pace_to(last_mark + gap);
      load_nonzero_frame();
      due_kind = SLOT_EITHER;
      drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
      wait_smp_edges(SLOT_LAST - 6);
      if (trace)
        $display("late push: gap %0d, slot %s", gap, slot_may_zero ? "zero" : "whole");
      if (!slot_may_zero) begin
        if (zero_slots > 0)
          fail($sformatf("late push: the slot at gap %0d sent the frame after a later push missed it", gap));
        words_seen = 1'b1;
      end else if (words_seen) begin
        zero_slots++;
      end else begin
        gap += 4;
      end
      gap--;
    end
    check_flags(FLAG_UNDERRUN);
    reg_write(A_FLAGS, FLAG_UNDERRUN);
  endtask

  // ==========================================================================
  // Run: memory BIST
  // ==========================================================================

  // The command reaches the core a few microseconds into the path pass.
  task automatic start_bist_mid_step();
    logic [63:0] shifted;
    wait_until(last_word_time + 1500.0);
    ring_frame(32, {32'h0, cmd_write(A_BIST, 24'h1)}, 1'b1, RING_GAP, shifted);
  endtask

  task automatic finish_bist(input logic [23:0] flags);
    logic [31:0] first_answer;
    int          polls;
    wait_ready(BIST_POLLS, first_answer, polls);
    check_bist_end(first_answer, flags);
  endtask

  task automatic check_bist_end(input logic [31:0] start_answer, input logic [23:0] flags);
    if (start_answer[31:24] !== 8'h80 || start_answer[23:0] !== 24'h1)
      fail($sformatf("BIST start answered %s", show(start_answer)));
    reg_expect(A_BIST, 24'h0);
    check_flags(flags);
    reg_write(A_FLAGS, 24'hF);
    check_flags(24'h0);
  endtask

  task automatic run_bist();
    logic [63:0] shifted;
    logic [31:0] start_answer;
    logic [31:0] answer;
    real         command_end;
    real         end_edge;
    int          base;
    load_case("normal");
    watchdog_ns = 4.0e6;
    startup();
    apply_config();

    // all ten macros at once with the core idle, which gives the power window
    ring_frame(32, {32'h0, cmd_write(A_BIST, 24'h1)}, 1'b1, RING_GAP, shifted);
    command_end = ring_last_shift_time + RING_PERIOD;
    fork
      begin
        wait_until(command_end + 1000.0);
        $display("FIGURE bist_window_start_ns %0d", $rtoi($realtime));
        #(4000 * clk_period);
        $display("FIGURE bist_window_end_ns %0d", $rtoi($realtime));
      end
    join_none

    // One access a cycle: NRDY through the march, ready soon after the sweep
    ring_xfer(cmd_read(A_STATUS), start_answer);
    while ($realtime + 75 * RING_PERIOD < command_end + MARCH_CYCLES * clk_period) begin
      ring_xfer(cmd_read(A_STATUS), answer);
      if (answer[31:28] !== 4'b0010)
        fail($sformatf("answer during BIST: %s, expected NRDY", show(answer)));
    end
    ring_frame_ending(command_end + MARCH_CYCLES * clk_period, cmd_read(A_STATUS), answer, end_edge);
    if (answer[31:28] !== 4'b0010)
      fail($sformatf("answer during BIST: %s, expected NRDY", show(answer)));
    ring_frame_ending(command_end + (MARCH_CYCLES + CLEAR_CYCLES + BIST_SLACK) * clk_period,
                      cmd_read(A_STATUS), answer, end_edge);
    if (answer[31:28] !== 4'b0010)
      fail($sformatf("STATUS read %0d cycles after the BIST start answered %s, expected NRDY",
                     MARCH_CYCLES, show(answer)));
    ring_xfer(NOP, answer);
    expect_done(answer, "STATUS read after BIST");
    if (answer[3:0] !== 4'h1)
      fail($sformatf("STATUS %0d cycles after the BIST start reads %h, expected ready alone",
                     MARCH_CYCLES + CLEAR_CYCLES + BIST_SLACK, answer[23:0]));
    check_bist_end(start_answer, FLAG_BIST_DONE);

    // Started mid-pass under traffic: the step completes and is sent, and
    // the frames after it are dropped, so their slots are zero.
    base = smp_edge + 4;
    for (int n = 0; n < 3; n++)
      send_model(base + n * SPACING, n);
    fork
      start_bist_mid_step();
    join_none
    pace_to(spaced(SPACING));
    load_pass_frame(1'b0);
    drive_frame(8, 1'b1, 1'b1, DROPPED, -1, 0);
    send_pass(spaced(400), 1'b0, DROPPED);
    wait_smp_edges(SLOT_LAST + 2);
    finish_bist(FLAG_BIST_DONE);

    // A frame waiting in the input FIFO at the start is discarded, so the
    // model restarts cleanly after the BIST. Its mark's slot comes before
    // the running step ends.
    base = smp_edge + 4;
    for (int n = 0; n < 3; n++)
      send_model(base + n * SPACING, n);
    due_kind = SLOT_ZERO;
    pace_to(spaced(50));
    load_pass_frame(1'b0);
    drive_frame(8, 1'b1, 1'b1, DROPPED, -1, 0);
    start_bist_mid_step();
    wait_smp_edges(SLOT_LAST + 2);
    finish_bist(FLAG_BIST_DONE | FLAG_UNDERRUN);

    // The discarded frame had been received whole and passed to the core,
    // so the zero in the next slot sets UNDERRUN again.
    base = smp_edge + 4;
    for (int n = 0; n < 6; n++)
      send_model(base + n * SPACING, n);
    send_closing_mark(base + 6 * SPACING);
    check_flags(FLAG_UNDERRUN);
  endtask

  // ==========================================================================
  // Run: BIST on faulty memories
  // ==========================================================================

  // The faults are planted in the kit's memory models by a bench of its own,
  // which wraps this one. Run alone, this run has nothing to test and fails.
  task automatic run_bist_fault();
    logic [63:0] shifted;
    logic [31:0] start_answer;
    logic [23:0] failed;
    int          polls;
    watchdog_ns = 2.0e5 + fault_rounds * 1.5e5;
    if (fault_rounds < 1 || fault_rounds > 4)
      fail($sformatf("run bist_fault has %0d rounds of planted faults, needs 1 to 4", fault_rounds));
    startup();

    for (int round = 0; round < fault_rounds; round++) begin
      fault_round = round;
      ring_frame(32, {32'h0, cmd_write(A_BIST, 24'h1)}, 1'b1, RING_GAP, shifted);
      wait_ready(BIST_POLLS, start_answer, polls);
      fault_round = -1;
      if (start_answer[31:24] !== 8'h80 || start_answer[23:0] !== 24'h1)
        fail($sformatf("BIST start of round %0d answered %s", round + 1, show(start_answer)));
      if (fault_planted[round] != fault_planned[round])
        fail($sformatf("round %0d: %0d of %0d faults were planted", round + 1,
                       fault_planted[round], fault_planned[round]));

      // bit order REF, CF0, CF1, FX0, FX1, FX2, FX3, PM, XU, PH from bit 0
      reg_read(A_BIST, failed);
      $display("BIST round %0d: %0d faults planted, failed macros %b, expected %b",
               round + 1, fault_planted[round], failed[9:0], fault_expected[round]);
      if (failed !== {14'h0, fault_expected[round]})
        fail($sformatf("round %0d: BIST reads %h, expected %h", round + 1, failed,
                       {14'h0, fault_expected[round]}));
      check_flags(FLAG_BIST_DONE);
      reg_write(A_FLAGS, 24'hF);
      check_flags(24'h0);
    end
  endtask

  // ==========================================================================
  // Run: all resets together
  // ==========================================================================

  task automatic run_reset_min();
    logic [63:0] shifted;
    logic [31:0] first_answer;
    int          polls;
    int          base;
    real         cut;
    load_case("normal");
    watchdog_ns = 4.0e6;
    startup();
    apply_config();
    base = smp_edge + 4;
    for (int n = 0; n < 3; n++)
      send_model(base + n * SPACING, n);

    for (int round = 0; round < 2; round++) begin
      // mid-step, with a ring command in its handshake
      ring_frame(32, {32'h0, cmd_write(A_MU_C, 24'h0F0F0F)}, 1'b1, 0, shifted);
      cut = ring_last_shift_time + RING_PERIOD + 130.0 + round * 7.3;
      wait_until(cut);
      assert_reset(RESET_CORE);
      assert_reset(RESET_SMP);
      assert_reset(RESET_RING);
      wait_until(cut + RESET_MIN_NS);

      // first cycle after the release: a frame mark and a ring frame
      load_pass_frame(1'b0);
      fork
        begin
          release_reset(RESET_CORE);
          release_reset(RESET_SMP);
          release_reset(RESET_RING);
        end
        drive_frame(8, 1'b1, 1'b0, DROPPED, -1, 0);
        ring_frame(32, {32'h0, cmd_write(A_MU_X, 24'h00BEEF)}, 1'b0, RING_GAP, shifted);
      join
      wait_ready(READY_POLLS, first_answer, polls);
      if (first_answer[31] !== 1'b0)
        fail($sformatf("ring frame in the first cycle after all resets answered %s", show(first_answer)));
      batch_clear();
      batch_add(cmd_read(A_MU_X));
      batch_add(cmd_read(A_MU_C));
      batch_add(cmd_read(A_FLAGS));
      batch_add(cmd_read(A_FRAMES));
      run_batch();
      for (int i = 0; i < 4; i++) begin
        expect_done(batch_reply[i], "read after all resets");
        if (batch_reply[i][23:0] !== 24'h0)
          fail($sformatf("register 0x%02h reads %h after all resets, expected zero",
                         batch_command[i][30:24], batch_reply[i][23:0]));
      end

      // the model restarts from frame 0
      apply_config();
      base = smp_edge + 4;
      for (int n = 0; n < 4; n++)
        send_model(base + n * SPACING, n);
    end
    send_closing_mark(spaced(SPACING));
    check_flags(24'h0);
    run_test_mode();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  task automatic enter_test_mode(input bit on);
    assert_reset(RESET_CORE);
    assert_reset(RESET_SMP);
    assert_reset(RESET_RING);
    monitor_on   = !on;
    test_mode    = on;
    ring_stopped = on;
    host_on_clk  = on;
    ring_gap     = on ? TEST_GAP : RING_GAP;
    #(RESET_MIN_NS);
    release_reset(RESET_CORE);
    release_reset(RESET_SMP);
    release_reset(RESET_RING);
  endtask

  // ==========================================================================
  // GAIN_LIMIT set and cleared in one cycle
  // ==========================================================================

  // Drives a frame of zeros on clk and returns the time of the edge that
  // takes its eighth word
  task automatic drive_test_frame(output real word_time);
    @(posedge clk);
    #(TEST_DELAY);
    for (int i = 0; i < 8; i++) begin
      smp_in_valid = 1'b1;
      smp_in_frame = i == 0;
      smp_in_data  = 16'h0000;
      @(posedge clk);
      word_time = $realtime;
      #(TEST_DELAY);
    end
    smp_in_valid = 1'b0;
    smp_in_frame = 1'b0;
  endtask

  // clk edges from the eighth word to the end of the last ring frame
  function automatic int frame_end_edge(input real word_time);
    return $rtoi((ring_last_shift_time - word_time) / clk_period + 0.5) + 1;
  endfunction

  // One step with one ring command whose frame ends end_edge clk edges after
  // the eighth word. Returns the command's answer after the step.
  task automatic test_mode_trial(input int end_edge, input logic [31:0] command, output logic [31:0] answer);
    logic [63:0] shifted;
    real         word_time;
    drive_test_frame(word_time);
    repeat (end_edge - 33)
      @(posedge clk);
    #(TEST_DELAY);
    ring_frame(32, {32'h0, command}, 1'b0, TEST_GAP, shifted);
    if (frame_end_edge(word_time) != end_edge)
      fail($sformatf("bench timing: ring frame ends %0d clk edges after the word, not %0d",
                     frame_end_edge(word_time), end_edge));
    ring_xfer(NOP, answer);
    expect_done(answer, $sformatf("test mode command %h", command));
    wait_until(word_time + (STEP_LIMIT + 60) * clk_period);
  endtask

  // A write of 1 to FLAGS[4] that runs in the cycle of a GAIN_LIMIT event
  // must leave it set. In test mode every domain runs on clk, so a trial
  // repeats the one before it cycle for cycle, and a ring frame can be made
  // to end on any clk edge. With G_MIN above G_MAX each step holds all four
  // gains at G_MAX, and the last of the four updates is the last event.
  // The interface fixes neither the order of the updates nor the cycle in
  // which a command runs after its frame, so the bench assumes only that a
  // read and a write whose frames end on the same edge run in the same cycle.
  // The last end edge at which a write of 1 leaves the flag set must then be
  // the last one at which a read of some speaker's GAIN still shows the old
  // value. A clear that wins over the event moves that edge one cycle
  // earlier, and a flag set a cycle after its gain moves it one later.
  task automatic check_set_and_clear();
    logic [31:0] answer;
    logic [23:0] gain_max;
    real         word_time;
    int          end_edge;
    int          read_end [4];
    int          old_last [4];
    int          new_first [4];
    int          low;
    int          high;
    int          middle;
    int          speaker;
    int          previous;
    bit          low_known;
    bit          high_known;
    reg_write(A_G_MIN, 24'h4000);
    reg_write(A_G_MAX, 24'h1000);
    gain_max = 24'h1000;

    // Reads of the four gains in turn over a whole step place each update
    // within four ring frames. The last update lies between the latest read
    // of an old gain and the latest first read of a new one.
    for (int s = 0; s < 4; s++) begin
      old_last[s]  = -1;
      new_first[s] = -1;
    end
    drive_test_frame(word_time);
    previous = -1;
    for (int k = 0; previous < 0 || read_end[previous] <= STEP_LIMIT + 60; k++) begin
      ring_xfer(cmd_read(A_GAIN + 7'(k % 4)), answer);
      if (previous >= 0) begin
        expect_done(answer, "test mode read of GAIN");
        if (answer[23:0] === 24'h0)
          old_last[previous] = read_end[previous];
        else if (answer[23:0] === gain_max && new_first[previous] < 0)
          new_first[previous] = read_end[previous];
        else if (answer[23:0] !== gain_max)
          fail($sformatf("test mode: GAIN[%0d] reads %h during the step", previous, answer[23:0]));
      end
      previous = k % 4;
      read_end[previous] = frame_end_edge(word_time);
    end
    ring_xfer(NOP, answer);
    low  = -1;
    high = -1;
    for (int s = 0; s < 4; s++) begin
      if (old_last[s] < 0 || new_first[s] < 0)
        fail($sformatf("test mode: GAIN[%0d] update not seen in the step", s));
      low  = old_last[s] > low ? old_last[s] : low;
      high = new_first[s] > high ? new_first[s] : high;
    end
    $display("test mode: last gain update after clk edge %0d, at or before %0d", low, high);

    // bisection on a write of 1 alone
    low_known  = 1'b0;
    high_known = 1'b0;
    for (int trial = 0; high - low > 1 || !low_known || !high_known; trial++) begin
      if (trial == SWEEP_ROUNDS || high <= low)
        fail($sformatf("test mode: the write of 1 did not settle between clk edges %0d and %0d", low, high));
      if (high - low > 1)
        middle = (low + high) / 2;
      else
        middle = low_known ? high : low;
      test_mode_trial(middle, cmd_write(A_FLAGS, FLAG_GAIN_LIMIT), answer);
      reg_read(A_FLAGS, answer[23:0]);
      if (answer[23:0] === FLAG_GAIN_LIMIT) begin
        low       = middle;
        low_known = 1'b1;
      end else if (answer[23:0] === 24'h0) begin
        high       = middle;
        high_known = 1'b1;
      end else begin
        fail($sformatf("test mode: FLAGS reads %h after a write of 1 at clk edge %0d", answer[23:0], middle));
      end
    end
    $display("test mode: a write of 1 ending at clk edge %0d leaves GAIN_LIMIT set, one at %0d clears it",
             low, high);

    // The speaker whose update lies between the two, latest first. G_MAX
    // alternates between 0x1000 and 0x2000, so that each trial moves the gain.
    speaker = -1;
    for (int round = 0; round < 4 && speaker < 0; round++) begin
      int candidate;
      candidate = -1;
      for (int s = 0; s < 4; s++)
        if (new_first[s] >= 0 && (candidate < 0 || new_first[s] > new_first[candidate]))
          candidate = s;
      new_first[candidate] = -1;
      gain_max = gain_max ^ 24'h3000;
      reg_write(A_G_MAX, gain_max);
      test_mode_trial(low, cmd_read(A_GAIN + 7'(candidate)), answer);
      if (answer[23:0] === (gain_max ^ 24'h3000))
        speaker = candidate;
      else if (answer[23:0] !== gain_max)
        fail($sformatf("test mode: GAIN[%0d] reads %h, expected %h or %h", candidate, answer[23:0],
                       gain_max ^ 24'h3000, gain_max));
    end
    if (speaker < 0)
      fail($sformatf("test mode: every gain was updated before clk edge %0d, where a write of 1 still leaves GAIN_LIMIT set",
                     low));
    gain_max = gain_max ^ 24'h3000;
    reg_write(A_G_MAX, gain_max);
    test_mode_trial(high, cmd_read(A_GAIN + 7'(speaker)), answer);
    if (answer[23:0] !== gain_max)
      fail($sformatf("test mode: GAIN[%0d] reads %h at clk edge %0d, where a write of 1 clears GAIN_LIMIT, expected %h",
                     speaker, answer[23:0], high, gain_max));
    $display("test mode: GAIN[%0d] takes its held value between the same two edges", speaker);
  endtask

  // With ring_clk stopped, the ring answers on clk alone, and ring_rst_n
  // reaches the ring side without its synchronizer. The sample port also
  // runs on clk, so a frame driven on clk is taken and its mark opens a slot
  // 32 clk edges later. The slot monitor works on smp_clk and is off here.
  task automatic run_test_mode();
    logic [127:0] stream;
    logic [31:0]  first_answer;
    logic         in_slot;
    int           polls;
    enter_test_mode(1'b1);
    repeat (4)
      host_edge();
    wait_ready(40, first_answer, polls);
    reg_write(A_MU_W, 24'h00A5A5);
    reg_expect(A_MU_W, 24'h00A5A5);

    // A ring reset during a long chained frame, whose last part writes MU_W.
    // The frame goes on after the release and must still be dropped.
    stream = {96'h0, cmd_write(A_MU_W, 24'h5A5A5A)};
    @(posedge clk);
    #(TEST_DELAY);
    ring_sel_n = 1'b0;
    for (int i = 127; i >= 0; i--) begin
      ring_din = stream[i];
      if (i == 120)
        assert_reset(RESET_RING);
      if (i == 50)
        release_reset(RESET_RING);
      @(posedge clk);
      #(TEST_DELAY);
    end
    ring_sel_n = 1'b1;
    ring_din   = 1'b0;
    repeat (TEST_GAP)
      @(posedge clk);
    reg_expect(A_MU_W, 24'h00A5A5);
    check_flags(24'h0);

    // one frame on clk, then its slot, which is zero after the reset
    @(posedge clk);
    #(TEST_DELAY);
    for (int i = 0; i < 8; i++) begin
      smp_in_valid = 1'b1;
      smp_in_frame = i == 0;
      smp_in_data  = 16'h1111 * 16'(i + 1);
      @(posedge clk);
      #(TEST_DELAY);
    end
    smp_in_valid = 1'b0;
    smp_in_frame = 1'b0;
    smp_in_data  = 16'h0000;
    for (int edge_number = 8; edge_number <= 40; edge_number++) begin
      @(posedge clk);
      in_slot = edge_number >= SLOT_FIRST && edge_number <= SLOT_LAST;
      if (smp_out_valid !== in_slot || smp_out_data !== 16'h0000)
        fail($sformatf("test mode: valid %b data %h at clk edge %0d after the mark",
                       smp_out_valid, smp_out_data, edge_number));
    end
    #(STEP_LIMIT * clk_period);
    reg_expect(A_FRAMES, 24'd1);
    check_flags(24'h0);
    check_set_and_clear();

    enter_test_mode(1'b0);
    repeat (4) @(posedge ring_clk);
    wait_ready(READY_POLLS, first_answer, polls);
    reg_expect(A_MU_W, 24'h000000);
    check_flags(24'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Set in a block of its own, because Verilator folded values set here
  // into the main block's later reads across its waits.
  initial begin : bench_init
    clk_period     = 8.695;
    watchdog_ns    = 1.0e6;
    monitor_on     = 1'b0;
    drive_go       = 1'b0;
    host_go        = 1'b0;
    batch_go       = 1'b0;
    rst_n          = 1'b1;
    smp_rst_n      = 1'b1;
    ring_rst_n     = 1'b1;
    smp_in_frame   = 1'b0;
    smp_in_valid   = 1'b0;
    smp_in_data    = 16'h0000;
    ring_sel_n     = 1'b1;
    ring_din       = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 4'h0;
    smp_edge       = 0;
    slot_mark      = -100;
    slot_kind      = SLOT_NONE;
    slot_may_words = 1'b0;
    slot_may_zero  = 1'b0;
    due_kind      = SLOT_ZERO;
    last_mark      = 0;
    last_word_time = 0.0;
    frame_index    = -1;
    slot_frame     = -1;
    due_frame     = -1;
    slots_checked  = 0;
    slots_with_words = 0;
    ring_frames    = 0;
    ring_last_shift_time = 0.0;
    step_cycles    = 0;
    ring_stopped   = 1'b0;
    host_on_clk    = 1'b0;
    ring_gap       = RING_GAP;
    reset_epoch    = 0;
    ring_traffic   = 1'b0;
    smp_traffic    = 1'b0;
    smp_traffic_done = 1'b0;
    batch_count    = 0;
    case_frames    = 0;
    case_writes    = 0;
    fault_rounds   = 0;
    fault_round    = -1;
    for (int s = 0; s < 4; s++) begin
      slot_word[s] = 16'h0000;
      due_word[s] = 16'h0000;
      frame_out[s] = 16'h0000;
      pe_model[s]  = 0;
      fault_expected[s] = '0;
      fault_planned[s]  = 0;
      fault_planted[s]  = 0;
    end
    pass_gain[0] = 24'h100000;
    pass_gain[1] = 24'hF00000;
    pass_gain[2] = 24'h080000;
    pass_gain[3] = 24'h1C0000;
  end

  initial begin : main
    #(0.1);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    // The power check can replay a longer case through the workload run
    if (!$value$plusargs("case=%s", workload_case))
      workload_case = "workload";
    // A patched copy of the cases is read from its own folder
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases/";
    if (case_directory.len() > 0 && case_directory[case_directory.len() - 1] != "/")
      case_directory = {case_directory, "/"};
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    if (clk_period < 1.0 || clk_period > 100.0)
      fail($sformatf("+period_ns=%f out of range", clk_period));

    case (test_name)
      "normal":       run_case("normal", SPACING, 1'b0);
      "workload":     run_case(workload_case, FULL_SPACING, 1'b1);
      "planted":      run_case("planted", SPACING, 1'b0);
      "saturate": begin
        run_case("saturate", SPACING, 1'b0);
        run_rounding();
      end
      "identify": begin
        run_case("identify", SPACING, 1'b0);
        run_gain_limit();
      end
      "ring":         run_ring();
      "bist":         run_bist();
      "reset_core":   run_reset_core();
      "reset_sample": run_reset_sample();
      "reset_ring":   run_reset_ring();
      "marks":        run_marks();
      "reset_min":    run_reset_min();
      "bist_fault":   run_bist_fault();
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_pass();
  end

endmodule
