Testbench: revision 1.2 checks of GAIN_LIMIT, IRQ_EN[4] and ID, and the case folder

The bench reads its cases from the folder that +cases=DIR names, and from
tests/cases/ when the plusarg is absent. It expects ID 24'hA4C002 and five
bits of IRQ_EN, and compares FLAGS after each case with the model. The
identify run adds the gain case after its model case. reset_core, reset_sample
and reset_ring apply their resets with GAIN_LIMIT set, and the test mode
stretch of reset_min moves a write of 1 over the last gain update cycle by
cycle. A run may extend its watchdog. README.rst and test_plan.rst describe
the new checks.

diff --git a/tb/README.rst b/tb/README.rst
index f86503f..a1c81c9 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,15 +36,19 @@ is given in the test plan (Busia-ANC testbench test plan, section 2).
 ============== ====================================================================
 Run            Stimulus and checks
 ============== ====================================================================
-normal         Case ``normal``. Every slot, then PE, PF, GAIN and FRAMES against
-               the model, and FLAGS clear.
+normal         Case ``normal``. Every slot, then PE, PF, GAIN, FRAMES and FLAGS
+               against the model.
 workload       Case ``workload`` at the real frame rate. As ``normal``, and prints
                the longest step and the power window.
 planted        Case ``planted``, a closed loop on one planted path.
 saturate       Case ``saturate``, full scale with every difference saturating.
                Then, after a core reset, control coefficient updates whose sums
                lie within a few units of the rounding point.
-identify       Case ``identify``, path identification with the probe.
+identify       Case ``identify``, path identification with the probe. Then,
+               after a core reset, probe gains that the bench works out frame
+               by frame, each speaker held at G_MAX alone in turn and then all
+               four with G_MIN above G_MAX, with FLAGS, its clearing, IRQ_EN
+               and ring_irq read after every step.
 ring           Reset values, read-write and read-only registers, unused bits,
                undefined addresses, a chained 64-bit frame, a frame while a
                command is pending, window writes and reads of PM and XU, refused
@@ -54,19 +58,22 @@ ring           Reset values, read-write and read-only registers, unused bits,
 bist           BIST at idle with its length checked, BIST started mid-pass under
                traffic, BIST with a frame waiting in the input FIFO, then the
                model restarted at frame 0.
-reset_core     rst_n at eight core-cycle phases of a frame's crossing and at
-               twelve phases of a BIST command's handshake.
+reset_core     rst_n at eight core-cycle phases of a frame's crossing, the first
+               with GAIN_LIMIT set, and at twelve phases of a BIST command's
+               handshake.
 reset_sample   smp_rst_n at nine phases of a frame's crossing, at eight phases
                around the four output pushes, and during a step with framing
-               restarted.
+               restarted, all with GAIN_LIMIT set.
 reset_ring     ring_rst_n after 3, 16, 31 and 32 shifts and at nine points of
-               the handshake, with sample traffic running.
+               the handshake, with sample traffic running. Then ring_rst_n with
+               GAIN_LIMIT set, during a write of 1 to it.
 marks          Gaps within a frame, early, short, late and missing marks, words
                with no mark since reset, overrun, ring_irq, and steps that end
                during the next slot.
 reset_min      All three resets together for 500 ns mid-step, twice, each time
                followed by the model restarted at frame 0. Then a stretch in
-               test mode with the ring on clk.
+               test mode with the ring on clk, where a write of 1 to
+               GAIN_LIMIT is moved cycle by cycle over the last gain update.
 bist_fault     Three BIST runs at idle. The fault bench plants retention faults
                in REF that only M5 sees and stuck bits in XU and PH, and the
                BIST register must name exactly the faulty macros. The last run
@@ -94,10 +101,11 @@ ring_clk       100 ns     ring_sel_n and ring_din 10 ns after the rising edge
 ============== ========== ============================================================
 
 Frame marks are 832 sample clocks apart, against 1,024 at the real rate,
-except in the workload run, which keeps 1,024, and in the checks that aim a
-step's end at a slot or at a ring frame. A step may end as late as the
-slot of the next mark, which opens 32 clocks after it, while its frame's last
-word arrives 7 clocks after its own mark. At 832 clocks a step therefore has
+except in the workload run, which keeps 1,024, in the checks that aim a
+step's end at a slot or at a ring frame, and in the gain case, where each
+mark waits for the reads after the step before it. A step may end as late
+as the slot of the next mark, which opens 32 clocks after it, while its
+frame's last word arrives 7 clocks after its own mark. At 832 clocks a step therefore has
 about 857 sample clocks, or about 4,000 core cycles less the two FIFO
 crossings. That covers the specification's 3,800 cycles at six lanes, the
 slowest allowed, and keeps the runs about a fifth shorter. A step longer than
@@ -132,8 +140,8 @@ reset phases either outcome is allowed, and then the four words must all be
 zero or all be the frame due.
 
 Every ring answer is checked, including the BUSY, NRDY and ERR bits. Case
-runs compare the thirteen registers of the case after its last frame, and
-every run ends by checking FLAGS.
+runs compare the fourteen registers of the case after its last frame, FLAGS
+among them, and every run ends by checking FLAGS.
 
 5 Figures
 =========
@@ -177,6 +185,9 @@ follows, from the project's root.
    build/tb/verilator/Vbusia_anc_tb +test=normal +period_ns=8.695
 
 Adding ``+trace`` prints each mark and every output word that the bench sees.
+The cases are read from ``tests/cases/``, or from the folder that
+``+cases=DIR`` names, which a patched copy of the repository needs when the
+bench runs from the root.
 
 The two make targets below run every entry of the bench's plusargs in
 ``design.json`` at the core clock period given there.
diff --git a/tb/busia_anc_tb.sv b/tb/busia_anc_tb.sv
index 5e86e18..b6ddf3a 100644
--- a/tb/busia_anc_tb.sv
+++ b/tb/busia_anc_tb.sv
@@ -35,6 +35,7 @@ module busia_anc_tb;
   localparam int  BIST_SLACK   = 200;
   localparam int  MARK_CHOICES = 32;
   localparam int  SWEEP_ROUNDS = 14;
+  localparam int  CASE_READS   = 14;
 
   // ==========================================================================
   // Register map and ring answers
@@ -61,16 +62,18 @@ module busia_anc_tb;
   localparam logic [6:0] A_WIN_ADDR = 7'h20;
   localparam logic [6:0] A_WIN_DATA = 7'h21;
 
-  localparam logic [23:0] CHIP_ID   = 24'hA4C001;
+  localparam logic [23:0] CHIP_ID   = 24'hA4C002;
 
-  localparam logic [23:0] CTRL_ADAPT_W = 24'h1;
-  localparam logic [23:0] CTRL_ADAPT_C = 24'h2;
-  localparam logic [23:0] CTRL_ADAPT_S = 24'h4;
+  localparam logic [23:0] CTRL_ADAPT_W  = 24'h1;
+  localparam logic [23:0] CTRL_ADAPT_C  = 24'h2;
+  localparam logic [23:0] CTRL_ADAPT_S  = 24'h4;
+  localparam logic [23:0] CTRL_PROBE_EN = 24'h8;
 
-  localparam logic [23:0] FLAG_UNDERRUN  = 24'h1;
-  localparam logic [23:0] FLAG_OVERRUN   = 24'h2;
-  localparam logic [23:0] FLAG_FRAME_ERR = 24'h4;
-  localparam logic [23:0] FLAG_BIST_DONE = 24'h8;
+  localparam logic [23:0] FLAG_UNDERRUN   = 24'h1;
+  localparam logic [23:0] FLAG_OVERRUN    = 24'h2;
+  localparam logic [23:0] FLAG_FRAME_ERR  = 24'h4;
+  localparam logic [23:0] FLAG_BIST_DONE  = 24'h8;
+  localparam logic [23:0] FLAG_GAIN_LIMIT = 24'h10;
 
   localparam logic [31:0] NOP         = 32'h0000_0000;
   localparam logic [31:0] ANSWER_BUSY = 32'h4000_0000;
@@ -79,6 +82,15 @@ module busia_anc_tb;
   localparam logic [23:0] ROUND_MU_W = 24'h010000;
   localparam logic [23:0] ROUND_PATH = 24'h100000;
 
+  // gain case: S[s][s][0] = 4.0 where the path is known
+  localparam logic [23:0] LIMIT_PATH   = 24'h400000;
+  localparam int          LIMIT_G_MIN  = 'h2000;
+  localparam int          LIMIT_G_MAX  = 'h3000;
+  localparam int          LIMIT_G_STEP = 'h0800;
+  localparam int          LIMIT_FRAMES = 8;
+
+  localparam logic [30:0] LFSR_SEED [4] = '{31'h12345678, 31'h2468ACE1, 31'h3C3C3C3D, 31'h5A5A5A5B};
+
   // window selectors {memory, half}
   localparam logic [23:0] WIN_CF0 = 24'h000;
   localparam logic [23:0] WIN_CF1 = 24'h400;
@@ -99,6 +111,10 @@ module busia_anc_tb;
   localparam int DROPPED = 1;
   localparam int MAYBE   = 2;
 
+  localparam int GAIN_FREE   = 0;
+  localparam int GAIN_AT_MIN = 1;
+  localparam int GAIN_AT_MAX = 2;
+
   localparam int RESET_CORE = 0;
   localparam int RESET_SMP  = 1;
   localparam int RESET_RING = 2;
@@ -155,6 +171,7 @@ module busia_anc_tb;
 
   string       test_name;
   string       workload_case;
+  string       case_directory;
   bit          trace;
   real         clk_period;
   real         watchdog_ns;
@@ -213,6 +230,20 @@ module busia_anc_tb;
   logic [23:0] pass_gain [4];
   int          pe_model  [4];
 
+  // probe of the gain case
+  logic [30:0] probe_state  [4];
+  int          probe_gain   [4];
+  int          probe_recent [4][3];
+  bit          path_known   [4];
+  bit          gain_lowered [4];
+  int          gain_outcome [4];
+  int          limit_frame;
+  bit          limit_flag;
+  bit          limit_irq;
+  bit          limit_min_seen;
+  bit          limit_free_seen;
+  bit          limit_exact_seen;
+
   bit          batch_go;
   int          batch_count;
   logic [31:0] batch_command [256];
@@ -231,7 +262,7 @@ module busia_anc_tb;
   logic [31:0] case_config    [256];
   logic [16:0] case_input     [8 * MAX_FRAMES];
   logic [16:0] case_output    [4 * MAX_FRAMES];
-  logic [24:0] case_registers [13];
+  logic [24:0] case_registers [CASE_READS];
 
   // ==========================================================================
   // Clocks
@@ -267,9 +298,11 @@ module busia_anc_tb;
   // Watchdog
   // ==========================================================================
 
+  // A run may extend watchdog_ns as it goes on
   initial begin
     #(2.0);
-    #(watchdog_ns);
+    while ($realtime < watchdog_ns + 2.0)
+      #(watchdog_ns + 2.0 - $realtime);
     fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
   end
 
@@ -841,14 +874,14 @@ module busia_anc_tb;
 
   task automatic load_case(input string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {case_directory, name};
     for (int i = 0; i < 256; i++)
       case_config[i] = 32'hDEAD_BEEF;
     for (int i = 0; i < 8 * MAX_FRAMES; i++)
       case_input[i] = 17'h10000;
     for (int i = 0; i < 4 * MAX_FRAMES; i++)
       case_output[i] = 17'h10000;
-    for (int i = 0; i < 13; i++)
+    for (int i = 0; i < CASE_READS; i++)
       case_registers[i] = 25'h1000000;
     $readmemh({base, ".cfg.hex"}, case_config);
     $readmemh({base, ".in.hex"}, case_input);
@@ -870,8 +903,8 @@ module busia_anc_tb;
       fail($sformatf("case %s: register writes not closed by FFFFFFFF", name));
     if (case_input[8 * case_frames - 1][16] !== 1'b0 || case_output[4 * case_frames - 1][16] !== 1'b0)
       fail($sformatf("case %s: input or output file shorter than %0d frames", name, case_frames));
-    if (case_registers[12][24] !== 1'b0)
-      fail($sformatf("case %s: register file shorter than 13 lines", name));
+    if (case_registers[CASE_READS - 1][24] !== 1'b0)
+      fail($sformatf("case %s: register file shorter than %0d lines", name, CASE_READS));
     $display("case %s: %0d frames, %0d register writes", name, case_frames, case_writes);
   endtask
 
@@ -893,8 +926,9 @@ module busia_anc_tb;
     for (int s = 0; s < 4; s++)
       batch_add(cmd_read(A_GAIN + 7'(s)));
     batch_add(cmd_read(A_FRAMES));
+    batch_add(cmd_read(A_FLAGS));
     run_batch();
-    for (int i = 0; i < 13; i++) begin
+    for (int i = 0; i < CASE_READS; i++) begin
       expect_done(batch_reply[i], $sformatf("read of 0x%02h", batch_command[i][30:24]));
       if (batch_reply[i][23:0] !== case_registers[i][23:0])
         fail($sformatf("register 0x%02h reads %h after the case, model %h",
@@ -967,7 +1001,6 @@ module busia_anc_tb;
     end
     send_closing_mark(base + case_frames * spacing);
     check_case_registers();
-    check_flags(24'h0);
     if (workload) begin
       reg_read(A_STEP_MAX, data);
       if (data == 0 || int'(data) > STEP_LIMIT)
@@ -1053,6 +1086,224 @@ module busia_anc_tb;
     check_flags(24'h0);
   endtask
 
+  // ==========================================================================
+  // Probe gain limit
+  // ==========================================================================
+
+  // Window selector of S[s][s][0]
+  function automatic logic [23:0] path_select(input int speaker);
+    return WIN_PM | (speaker % 2 == 0 ? WIN_HI : 24'h0) | 24'(speaker * 128 + speaker / 2);
+  endfunction
+
+  // One frame of the gain case, with its gain updates worked out as the
+  // specification gives them. LAMBDA is 0, so Pe and Pf are this frame's
+  // squares. Where S[s][s][0] = 4.0, e[s] is set to the probe estimate
+  // sat16(4 v[s][n-2]), so fS[s] = 0 and the gain falls unless e[s] squares
+  // to zero. Elsewhere e[s] = 0 and the gain rises.
+  task automatic send_probe_frame(input int gain_min, input int gain_max);
+    logic [23:0] data;
+    int          error;
+    int          moved;
+    int          floored;
+    int          held_max;
+    int          held_min;
+    bit          exact_max;
+    held_max  = 0;
+    held_min  = 0;
+    exact_max = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      repeat (16)
+        probe_state[s] = {probe_state[s][29:0], probe_state[s][30] ^ probe_state[s][27]};
+      probe_recent[s][2] = probe_recent[s][1];
+      probe_recent[s][1] = probe_recent[s][0];
+      probe_recent[s][0] = int'((longint'($signed(probe_state[s][15:0])) * longint'(probe_gain[s])) >>> 15);
+      error = path_known[s] ? int'($signed(sat16(longint'(4 * probe_recent[s][2])))) : 0;
+      frame_word[s]     = 16'h0000;
+      frame_word[4 + s] = 16'(error);
+      frame_out[s]      = 16'(probe_recent[s][0]);
+
+      gain_lowered[s] = ((error * error) >>> 15) > 0;
+      moved   = probe_gain[s] + (gain_lowered[s] ? -LIMIT_G_STEP : LIMIT_G_STEP);
+      floored = moved < gain_min ? gain_min : moved;
+      if (floored > gain_max) begin
+        probe_gain[s]   = gain_max;
+        gain_outcome[s] = GAIN_AT_MAX;
+        held_max++;
+      end else begin
+        probe_gain[s]   = floored;
+        gain_outcome[s] = moved < gain_min ? GAIN_AT_MIN : GAIN_FREE;
+        held_min += moved < gain_min;
+        exact_max |= floored == gain_max;
+      end
+    end
+    frame_index = -1;
+    pace_to(spaced(4));
+    drive_frame(8, 1'b1, 1'b1, TAKEN, -1, 0);
+    limit_frame++;
+
+    // The gain update is part of the step, which ends within STEP_LIMIT cycles
+    wait_until(last_word_time + (STEP_LIMIT + 60) * clk_period);
+    if (!limit_flag && held_max == 0) begin
+      limit_min_seen   |= held_min > 0;
+      limit_free_seen  |= held_min == 0;
+      limit_exact_seen |= exact_max;
+    end
+    limit_flag |= held_max > 0;
+    reg_read(A_FLAGS, data);
+    if (data !== (limit_flag ? FLAG_GAIN_LIMIT : 24'h0))
+      fail($sformatf("gain case: FLAGS %h after gains %h %h %h %h (%0d held at G_MAX, %0d at G_MIN)",
+                     data, probe_gain[0], probe_gain[1], probe_gain[2], probe_gain[3], held_max, held_min));
+    if (ring_irq !== (limit_flag && limit_irq))
+      fail($sformatf("gain case: ring_irq %b with GAIN_LIMIT %b and IRQ_EN[4] %b", ring_irq, limit_flag, limit_irq));
+  endtask
+
+  task automatic clear_gain_limit();
+    reg_write(A_FLAGS, FLAG_GAIN_LIMIT);
+    limit_flag = 1'b0;
+    #(RING_PERIOD * 4);
+    if (ring_irq !== 1'b0)
+      fail("ring_irq still high after GAIN_LIMIT was cleared");
+  endtask
+
+  // Writes of 0 and of the unused bits, and IRQ_EN[4], with GAIN_LIMIT set
+  task automatic check_limit_access();
+    if (ring_irq !== 1'b0)
+      fail("ring_irq high with GAIN_LIMIT set and IRQ_EN clear");
+    batch_clear();
+    batch_add(cmd_write(A_FLAGS, 24'hFFFFEF));
+    batch_add(cmd_read(A_FLAGS));
+    batch_add(cmd_write(A_IRQ_EN, 24'h00000F));
+    batch_add(cmd_read(A_IRQ_EN));
+    run_batch();
+    for (int i = 0; i < 4; i++)
+      expect_done(batch_reply[i], $sformatf("gain case access %h", batch_command[i]));
+    if (batch_reply[1][23:0] !== FLAG_GAIN_LIMIT)
+      fail($sformatf("FLAGS reads %h after a write of FFFFEF with GAIN_LIMIT set", batch_reply[1][23:0]));
+    if (batch_reply[3][23:0] !== 24'h00000F)
+      fail($sformatf("IRQ_EN reads %h after a write of 00000F", batch_reply[3][23:0]));
+    #(RING_PERIOD * 4);
+    if (ring_irq !== 1'b0)
+      fail("ring_irq high with GAIN_LIMIT set and only IRQ_EN[3:0] set");
+
+    batch_clear();
+    batch_add(cmd_write(A_IRQ_EN, 24'hFFFFF0));
+    batch_add(cmd_read(A_IRQ_EN));
+    run_batch();
+    expect_done(batch_reply[0], "write of IRQ_EN");
+    expect_done(batch_reply[1], "read of IRQ_EN");
+    if (batch_reply[1][23:0] !== FLAG_GAIN_LIMIT)
+      fail($sformatf("IRQ_EN reads %h after a write of FFFFF0", batch_reply[1][23:0]));
+    #(RING_PERIOD * 4);
+    if (ring_irq !== 1'b1)
+      fail("ring_irq low with GAIN_LIMIT set and enabled");
+    reg_write(A_IRQ_EN, 24'h0);
+    #(RING_PERIOD * 4);
+    if (ring_irq !== 1'b0)
+      fail("ring_irq still high after IRQ_EN[4] was cleared");
+    reg_write(A_IRQ_EN, FLAG_GAIN_LIMIT);
+    #(RING_PERIOD * 4);
+    if (ring_irq !== 1'b1)
+      fail("ring_irq low after IRQ_EN[4] was set again");
+    limit_irq = 1'b1;
+  endtask
+
+  // After a core reset the probe gains start at zero and every speaker but
+  // one has a known path. That speaker's gain rises to G_MAX and is held,
+  // while the others fall to G_MIN, so GAIN_LIMIT is set by each speaker
+  // alone in turn. The last frame has G_MIN above G_MAX and every gain
+  // falling, so every update is floored to G_MIN and held at G_MAX.
+  task automatic run_gain_limit();
+    logic [31:0] first_answer;
+    int          polls;
+    int          others;
+    bit          alone;
+    watchdog_ns += 2.0e6;
+    assert_reset(RESET_CORE);
+    #(RESET_MIN_NS);
+    release_reset(RESET_CORE);
+    wait_ready(READY_POLLS, first_answer, polls);
+    for (int s = 0; s < 4; s++) begin
+      probe_state[s] = LFSR_SEED[s];
+      probe_gain[s]  = 0;
+      path_known[s]  = s != 0;
+      for (int age = 0; age < 3; age++)
+        probe_recent[s][age] = 0;
+    end
+    limit_frame      = 0;
+    limit_flag       = 1'b0;
+    limit_irq        = 1'b0;
+    limit_min_seen   = 1'b0;
+    limit_free_seen  = 1'b0;
+    limit_exact_seen = 1'b0;
+
+    batch_clear();
+    batch_add(cmd_write(A_G_MIN, 24'(LIMIT_G_MIN)));
+    batch_add(cmd_write(A_G_MAX, 24'(LIMIT_G_MAX)));
+    batch_add(cmd_write(A_G_STEP, 24'(LIMIT_G_STEP)));
+    batch_add(cmd_write(A_LAMBDA, 24'h0));
+    for (int s = 1; s < 4; s++) begin
+      batch_add(cmd_write(A_WIN_ADDR, path_select(s)));
+      batch_add(cmd_write(A_WIN_DATA, LIMIT_PATH));
+    end
+    batch_add(cmd_write(A_CTRL, CTRL_PROBE_EN));
+    run_batch();
+    for (int i = 0; i < batch_count; i++)
+      expect_done(batch_reply[i], $sformatf("gain case set-up write %h", batch_command[i]));
+
+    for (int speaker = 0; speaker < 4; speaker++) begin
+      for (int s = 0; s < 4; s++) begin
+        if (path_known[s] != (s != speaker)) begin
+          path_known[s] = s != speaker;
+          win_write(path_select(s), path_known[s] ? LIMIT_PATH : 24'h0);
+        end
+      end
+      alone = 1'b0;
+      for (int frame = 0; !alone; frame++) begin
+        if (frame == LIMIT_FRAMES)
+          fail($sformatf("gain case: speaker %0d not held at G_MAX alone within %0d frames", speaker, frame));
+        send_probe_frame(LIMIT_G_MIN, LIMIT_G_MAX);
+        others = 0;
+        for (int s = 0; s < 4; s++)
+          others += s != speaker && gain_outcome[s] == GAIN_AT_MAX;
+        alone = gain_outcome[speaker] == GAIN_AT_MAX && others == 0;
+        if (limit_flag && !alone)
+          clear_gain_limit();
+      end
+      $display("gain case: speaker %0d held at G_MAX alone in frame %0d", speaker, limit_frame - 1);
+      if (speaker == 0)
+        check_limit_access();
+      clear_gain_limit();
+    end
+    if (!limit_min_seen || !limit_free_seen || !limit_exact_seen)
+      fail($sformatf("gain case: no frame without GAIN_LIMIT held at G_MIN (%b), free (%b) or reaching G_MAX (%b)",
+                     limit_min_seen, limit_free_seen, limit_exact_seen));
+
+    // G_MIN above G_MAX
+    path_known[3] = 1'b1;
+    win_write(path_select(3), LIMIT_PATH);
+    reg_write(A_G_MIN, 24'h4000);
+    send_probe_frame(24'h4000, LIMIT_G_MAX);
+    $display("gain case: every speaker lowered and held at G_MAX in frame %0d with G_MIN above G_MAX", limit_frame - 1);
+    for (int s = 0; s < 4; s++)
+      if (!gain_lowered[s] || gain_outcome[s] != GAIN_AT_MAX)
+        fail($sformatf("gain case: speaker %0d not lowered and held with G_MIN above G_MAX", s));
+    batch_clear();
+    for (int s = 0; s < 4; s++)
+      batch_add(cmd_read(A_GAIN + 7'(s)));
+    run_batch();
+    for (int s = 0; s < 4; s++) begin
+      expect_done(batch_reply[s], "read of GAIN");
+      if (batch_reply[s][23:0] !== 24'(LIMIT_G_MAX))
+        fail($sformatf("GAIN[%0d] reads %h with G_MIN above G_MAX, expected G_MAX %h", s,
+                       batch_reply[s][23:0], LIMIT_G_MAX));
+    end
+    clear_gain_limit();
+    reg_write(A_IRQ_EN, 24'h0);
+    reg_write(A_CTRL, 24'h0);
+    send_closing_mark(spaced(4));
+    check_flags(24'h0);
+  endtask
+
   // ==========================================================================
   // Run: register ring
   // ==========================================================================
@@ -1094,7 +1345,7 @@ module busia_anc_tb;
 
     // read-write registers and their unused bits
     address = '{A_CTRL, A_IRQ_EN, A_MU_W, A_MU_C, A_MU_X, A_G_MIN, A_G_MAX, A_G_STEP, A_LAMBDA, A_WIN_ADDR};
-    mask    = '{24'hF, 24'hF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFF, 24'h7FFF, 24'h7FFF, 24'h7FFF, 24'h7, 24'hFFF};
+    mask    = '{24'hF, 24'h1F, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFF, 24'h7FFF, 24'h7FFF, 24'h7FFF, 24'h7, 24'hFFF};
     for (int pattern = 0; pattern < 3; pattern++) begin
       logic [23:0] value;
       value = pattern == 0 ? 24'hFFFFFF : pattern == 1 ? 24'hA5C35A : 24'h5A3CA5;
@@ -1406,7 +1657,13 @@ module busia_anc_tb;
     watchdog_ns = 6.0e6;
     startup();
     set_passthrough();
+
+    // G_MIN above G_MAX keeps the gains at zero and sets GAIN_LIMIT in every
+    // step until the first rst_n clears both
+    reg_write(A_G_MIN, 24'h1);
     send_pass(spaced(4), 1'b1, TAKEN);
+    wait_until(last_word_time + (STEP_LIMIT + 60) * clk_period);
+    check_flags(FLAG_GAIN_LIMIT);
 
     for (int phase = 0; phase < 8; phase++) begin
       send_pass(spaced(SPACING), 1'b1, TAKEN);
@@ -1483,11 +1740,18 @@ module busia_anc_tb;
     watchdog_ns = 6.0e6;
     startup();
     set_passthrough();
+    reg_write(A_G_MIN, 24'h1);
     send_pass(spaced(4), 1'b1, TAKEN);
     send_pass(spaced(SPACING), 1'b1, TAKEN);
     wait_smp_edges(SLOT_LAST);
     read_step_cycles();
 
+    // GAIN_LIMIT is set by the step in progress and by no later one, so it
+    // must stand through every sample reset below
+    reg_write(A_G_MIN, 24'h0);
+    wait_until(last_word_time + (STEP_LIMIT + 60) * clk_period);
+    check_flags(FLAG_GAIN_LIMIT);
+
     // ring traffic goes on throughout
     ring_traffic = 1'b1;
     fork
@@ -1554,6 +1818,8 @@ module busia_anc_tb;
 
     ring_traffic = 1'b0;
     #(RING_PERIOD * 90);
+    check_flags(FLAG_GAIN_LIMIT);
+    reg_write(A_FLAGS, FLAG_GAIN_LIMIT);
     check_flags(24'h0);
   endtask
 
@@ -1567,6 +1833,7 @@ module busia_anc_tb;
     logic [23:0] standing;
     logic [23:0] sent;
     int          cut;
+    int          mark;
     real         cut_time;
     watchdog_ns = 5.0e6;
     startup();
@@ -1625,6 +1892,38 @@ module busia_anc_tb;
       #(RING_PERIOD * 20);
       reg_expect(A_MU_W, standing);
     end
+
+    // GAIN_LIMIT from the steps of one frame with G_MIN above G_MAX, then a
+    // ring reset during a write of 1 to it and another write of 1 shifted
+    // from the first edge after the release. Neither is taken.
+    reg_write(A_G_MIN, 24'h1);
+    mark = last_mark;
+    wait (last_mark != mark);
+    reg_write(A_G_MIN, 24'h0);
+    #((STEP_LIMIT + 60) * clk_period);
+    check_flags(FLAG_GAIN_LIMIT);
+    fork
+      ring_frame(32, {32'h0, cmd_write(A_FLAGS, FLAG_GAIN_LIMIT)}, 1'b1, 0, shifted);
+      begin
+        @(negedge ring_sel_n);
+        cut_time = $realtime - RING_DELAY + 16 * RING_PERIOD + 3.0;
+        wait_until(cut_time);
+        assert_reset(RESET_RING);
+      end
+    join
+    wait_until(cut_time + RESET_MIN_NS);
+    fork
+      release_reset(RESET_RING);
+      ring_frame(32, {32'h0, cmd_write(A_FLAGS, FLAG_GAIN_LIMIT)}, 1'b0, RING_GAP, shifted);
+    join
+    ring_xfer(cmd_read(A_FLAGS), answer);
+    if (answer[31] !== 1'b0)
+      fail($sformatf("ring reset: write of FLAGS from the first cycle after it was answered %s", show(answer)));
+    ring_xfer(NOP, answer);
+    expect_done(answer, "read of FLAGS after a ring reset");
+    if (answer[23:0] !== FLAG_GAIN_LIMIT)
+      fail($sformatf("FLAGS reads %h after a ring reset with GAIN_LIMIT set", answer[23:0]));
+    reg_write(A_FLAGS, FLAG_GAIN_LIMIT);
     smp_traffic = 1'b0;
     wait (smp_traffic_done);
     check_flags(24'h0);
@@ -2011,6 +2310,171 @@ module busia_anc_tb;
     release_reset(RESET_RING);
   endtask
 
+  // ==========================================================================
+  // GAIN_LIMIT set and cleared in one cycle
+  // ==========================================================================
+
+  // Drives a frame of zeros on clk and returns the time of the edge that
+  // takes its eighth word
+  task automatic drive_test_frame(output real word_time);
+    @(posedge clk);
+    #(TEST_DELAY);
+    for (int i = 0; i < 8; i++) begin
+      smp_in_valid = 1'b1;
+      smp_in_frame = i == 0;
+      smp_in_data  = 16'h0000;
+      @(posedge clk);
+      word_time = $realtime;
+      #(TEST_DELAY);
+    end
+    smp_in_valid = 1'b0;
+    smp_in_frame = 1'b0;
+  endtask
+
+  // clk edges from the eighth word to the end of the last ring frame
+  function automatic int frame_end_edge(input real word_time);
+    return $rtoi((ring_last_shift_time - word_time) / clk_period + 0.5) + 1;
+  endfunction
+
+  // One step with one ring command whose frame ends end_edge clk edges after
+  // the eighth word. Returns the command's answer after the step.
+  task automatic test_mode_trial(input int end_edge, input logic [31:0] command, output logic [31:0] answer);
+    logic [63:0] shifted;
+    real         word_time;
+    drive_test_frame(word_time);
+    repeat (end_edge - 33)
+      @(posedge clk);
+    #(TEST_DELAY);
+    ring_frame(32, {32'h0, command}, 1'b0, TEST_GAP, shifted);
+    if (frame_end_edge(word_time) != end_edge)
+      fail($sformatf("bench timing: ring frame ends %0d clk edges after the word, not %0d",
+                     frame_end_edge(word_time), end_edge));
+    ring_xfer(NOP, answer);
+    expect_done(answer, $sformatf("test mode command %h", command));
+    wait_until(word_time + (STEP_LIMIT + 60) * clk_period);
+  endtask
+
+  // A write of 1 to FLAGS[4] that runs in the cycle of a GAIN_LIMIT event
+  // must leave it set. In test mode every domain runs on clk, so a trial
+  // repeats the one before it cycle for cycle, and a ring frame can be made
+  // to end on any clk edge. With G_MIN above G_MAX each step holds all four
+  // gains at G_MAX, and the last of the four updates is the last event.
+  // The interface fixes neither the order of the updates nor the cycle in
+  // which a command runs after its frame, so the bench assumes only that a
+  // read and a write whose frames end on the same edge run in the same cycle.
+  // The last end edge at which a write of 1 leaves the flag set must then be
+  // the last one at which a read of some speaker's GAIN still shows the old
+  // value. A clear that wins over the event moves that edge one cycle
+  // earlier, and a flag set a cycle after its gain moves it one later.
+  task automatic check_set_and_clear();
+    logic [31:0] answer;
+    logic [23:0] gain_max;
+    real         word_time;
+    int          end_edge;
+    int          read_end [4];
+    int          old_last [4];
+    int          new_first [4];
+    int          low;
+    int          high;
+    int          middle;
+    int          speaker;
+    int          previous;
+    bit          low_known;
+    bit          high_known;
+    reg_write(A_G_MIN, 24'h4000);
+    reg_write(A_G_MAX, 24'h1000);
+    gain_max = 24'h1000;
+
+    // Reads of the four gains in turn over a whole step place each update
+    // within four ring frames. The last update lies between the latest read
+    // of an old gain and the latest first read of a new one.
+    for (int s = 0; s < 4; s++) begin
+      old_last[s]  = -1;
+      new_first[s] = -1;
+    end
+    drive_test_frame(word_time);
+    previous = -1;
+    for (int k = 0; previous < 0 || read_end[previous] <= STEP_LIMIT + 60; k++) begin
+      ring_xfer(cmd_read(A_GAIN + 7'(k % 4)), answer);
+      if (previous >= 0) begin
+        expect_done(answer, "test mode read of GAIN");
+        if (answer[23:0] === 24'h0)
+          old_last[previous] = read_end[previous];
+        else if (answer[23:0] === gain_max && new_first[previous] < 0)
+          new_first[previous] = read_end[previous];
+        else if (answer[23:0] !== gain_max)
+          fail($sformatf("test mode: GAIN[%0d] reads %h during the step", previous, answer[23:0]));
+      end
+      previous = k % 4;
+      read_end[previous] = frame_end_edge(word_time);
+    end
+    ring_xfer(NOP, answer);
+    low  = -1;
+    high = -1;
+    for (int s = 0; s < 4; s++) begin
+      if (old_last[s] < 0 || new_first[s] < 0)
+        fail($sformatf("test mode: GAIN[%0d] update not seen in the step", s));
+      low  = old_last[s] > low ? old_last[s] : low;
+      high = new_first[s] > high ? new_first[s] : high;
+    end
+    $display("test mode: last gain update after clk edge %0d, at or before %0d", low, high);
+
+    // bisection on a write of 1 alone
+    low_known  = 1'b0;
+    high_known = 1'b0;
+    for (int trial = 0; high - low > 1 || !low_known || !high_known; trial++) begin
+      if (trial == SWEEP_ROUNDS || high <= low)
+        fail($sformatf("test mode: the write of 1 did not settle between clk edges %0d and %0d", low, high));
+      if (high - low > 1)
+        middle = (low + high) / 2;
+      else
+        middle = low_known ? high : low;
+      test_mode_trial(middle, cmd_write(A_FLAGS, FLAG_GAIN_LIMIT), answer);
+      reg_read(A_FLAGS, answer[23:0]);
+      if (answer[23:0] === FLAG_GAIN_LIMIT) begin
+        low       = middle;
+        low_known = 1'b1;
+      end else if (answer[23:0] === 24'h0) begin
+        high       = middle;
+        high_known = 1'b1;
+      end else begin
+        fail($sformatf("test mode: FLAGS reads %h after a write of 1 at clk edge %0d", answer[23:0], middle));
+      end
+    end
+    $display("test mode: a write of 1 ending at clk edge %0d leaves GAIN_LIMIT set, one at %0d clears it",
+             low, high);
+
+    // The speaker whose update lies between the two, latest first. G_MAX
+    // alternates between 0x1000 and 0x2000, so that each trial moves the gain.
+    speaker = -1;
+    for (int round = 0; round < 4 && speaker < 0; round++) begin
+      int candidate;
+      candidate = -1;
+      for (int s = 0; s < 4; s++)
+        if (new_first[s] >= 0 && (candidate < 0 || new_first[s] > new_first[candidate]))
+          candidate = s;
+      new_first[candidate] = -1;
+      gain_max = gain_max ^ 24'h3000;
+      reg_write(A_G_MAX, gain_max);
+      test_mode_trial(low, cmd_read(A_GAIN + 7'(candidate)), answer);
+      if (answer[23:0] === (gain_max ^ 24'h3000))
+        speaker = candidate;
+      else if (answer[23:0] !== gain_max)
+        fail($sformatf("test mode: GAIN[%0d] reads %h, expected %h or %h", candidate, answer[23:0],
+                       gain_max ^ 24'h3000, gain_max));
+    end
+    if (speaker < 0)
+      fail($sformatf("test mode: every gain was updated before clk edge %0d, where a write of 1 still leaves GAIN_LIMIT set",
+                     low));
+    gain_max = gain_max ^ 24'h3000;
+    reg_write(A_G_MAX, gain_max);
+    test_mode_trial(high, cmd_read(A_GAIN + 7'(speaker)), answer);
+    if (answer[23:0] !== gain_max)
+      fail($sformatf("test mode: GAIN[%0d] reads %h at clk edge %0d, where a write of 1 clears GAIN_LIMIT, expected %h",
+                     speaker, answer[23:0], high, gain_max));
+    $display("test mode: GAIN[%0d] takes its held value between the same two edges", speaker);
+  endtask
+
   // With ring_clk stopped, the ring answers on clk alone, and ring_rst_n
   // reaches the ring side without its synchronizer. The sample port also
   // runs on clk, so a frame driven on clk is taken and its mark opens a slot
@@ -2072,6 +2536,7 @@ module busia_anc_tb;
     #(STEP_LIMIT * clk_period);
     reg_expect(A_FRAMES, 24'd1);
     check_flags(24'h0);
+    check_set_and_clear();
 
     enter_test_mode(1'b0);
     repeat (4) @(posedge ring_clk);
@@ -2155,6 +2620,11 @@ module busia_anc_tb;
     // The power check can replay a longer case through the workload run
     if (!$value$plusargs("case=%s", workload_case))
       workload_case = "workload";
+    // A patched copy of the cases is read from its own folder
+    if (!$value$plusargs("cases=%s", case_directory))
+      case_directory = "tests/cases/";
+    if (case_directory.len() > 0 && case_directory[case_directory.len() - 1] != "/")
+      case_directory = {case_directory, "/"};
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 8.695;
     if (clk_period < 1.0 || clk_period > 100.0)
@@ -2168,7 +2638,10 @@ module busia_anc_tb;
         run_case("saturate", SPACING, 1'b0);
         run_rounding();
       end
-      "identify":     run_case("identify", SPACING, 1'b0);
+      "identify": begin
+        run_case("identify", SPACING, 1'b0);
+        run_gain_limit();
+      end
       "ring":         run_ring();
       "bist":         run_bist();
       "reset_core":   run_reset_core();
diff --git a/tb/test_plan.rst b/tb/test_plan.rst
index 8136c4d..16193a6 100644
--- a/tb/test_plan.rst
+++ b/tb/test_plan.rst
@@ -31,7 +31,8 @@ workload       specification 3.7, 10; interface 3                           DR-4
 planted        specification 3.4, 3.5                                       DR-1
 saturate       specification 2, 3.3, 3.4 (saturated differences), 3.5       DR-3
                (update rounding)
-identify       specification 3.2, 3.4, 3.6                                  DR-2
+identify       specification 3.2, 3.4, 3.6; interface 4.3 (GAIN_LIMIT,        DR-2, R12-6
+               IRQ_EN[4], ring_irq)
 ring           specification 3.7; interface 4.1, 4.2, 4.3, 5 (ring frame    DR-6
                while pending, window access during a step, ring reset
                during a window access)
@@ -46,7 +47,8 @@ reset_ring     specification 6.2; interface 4.2, 5 (ring_rst_n during a     DR-6
 marks          interface 2 (every row of the table of irregular marks), 3   DR-7
                (late frame), 4.3 (FLAGS, IRQ_EN, ring_irq)
 reset_min      specification 6.2 (minimum length, resets together), 6.3     DR-5
-               (test mode)
+               (test mode); interface 5 (FLAGS event in the cycle of its
+               clear)
 bist_fault     specification 7 (March C-, result for each macro);
                interface 4.3 (BIST register, BIST_DONE)
 ============== ============================================================ ==============
@@ -164,6 +166,11 @@ ring_rst_n 0 to 8 cycles after the       The command runs once or not at all, it
 frame's end                              discarded, and a later write stands.
 ring_rst_n, first cycle after it         A frame shifted from the first edge is not taken, and
                                          the next frame's answer does not say DONE.
+rst_n with GAIN_LIMIT set                FLAGS reads zero after the reset.
+smp_rst_n with GAIN_LIMIT set            The flag stands through every sample reset of the
+                                         run.
+ring_rst_n during a write of 1 to        Neither that write nor one shifted from the first edge
+GAIN_LIMIT                               after the release is taken, and the flag stays set.
 All three together, mid-step and mid     The model restarts at frame 0 and matches word for
 handshake                                word. Registers, FLAGS and FRAMES are zero.
 Test mode (test_mode high, scan_en low)  With ring_clk stopped, ring writes and reads on clk
@@ -224,6 +231,50 @@ in one order and the reverse in the other. The two retention faults cover
 both, one round each. The third round shows that a new run clears the result
 of the one before.
 
+3.6 Probe gain limit
+--------------------
+
+After its case, the identify run resets the core and sets G_MIN = 0x2000,
+G_MAX = 0x3000, G_STEP = 0x0800, LAMBDA = 0 and PROBE_EN alone. The bench
+forms each speaker's probe from the seeds and the gains that it works out
+itself, and expects it as the anti-noise. Where S[s][s][0] = 4.0 it sends
+e[s] = sat16(4 v[s][n-2]), the probe estimate, so fS[s] = 0 and the gain
+falls. Where S[s][s][0] = 0 it sends e[s] = 0, so the gain rises. One speaker
+at a time has no path, so its gain reaches G_MAX and is held there while the
+others fall to G_MIN. FLAGS and ring_irq are read after every step, at
+4,851 cycles after the frame's last word, because the gain update is part of
+the step. The flag is cleared after every step that sets it.
+
+The cases of the gain limit and their outcomes are listed below.
+
+================================== ==========================================================
+Case                               Outcome checked
+================================== ==========================================================
+Held at G_MAX, speaker 0 to 3      A step in which only that speaker's update is held sets
+                                   GAIN_LIMIT.
+Held at G_MIN                      The first step raises every gain from 0 to G_MIN, and
+                                   later steps floor falling gains to G_MIN. GAIN_LIMIT
+                                   stays clear.
+Not limited                        Rising and falling updates within the bounds, and one that
+                                   reaches G_MAX exactly, leave GAIN_LIMIT clear.
+G_MIN above G_MAX                  G_MIN = 0x4000 with every gain falling: each update is
+                                   floored to G_MIN and held at G_MAX, GAIN_LIMIT is set, and
+                                   every GAIN reads 0x3000.
+Writes to FLAGS                    A write of FFFFEF leaves GAIN_LIMIT set and bits 23:5
+                                   zero. A write of 0x10 clears it.
+IRQ_EN[4]                          It reads back, bits 23:5 read zero. ring_irq stays low
+                                   with IRQ_EN[3:0] alone, rises with IRQ_EN[4], falls when
+                                   it is cleared or when the flag is cleared, and follows
+                                   every later step.
+Event in the cycle of its clear    In test mode every domain runs on clk, so each trial
+                                   repeats the one before it. With G_MIN above G_MAX every
+                                   step sets GAIN_LIMIT. A sweep of GAIN reads places the
+                                   last update, and a bisection over the end edge of a write
+                                   of 1 finds the last edge at which the flag is left set.
+                                   A read of a gain must still show its old value at that
+                                   edge and the held value one edge later.
+================================== ==========================================================
+
 4 Readings of the specification
 ===============================
 
@@ -260,6 +311,13 @@ and a failure on one of them should be settled in the documents first.
 * In test mode with scan_en low the chip works as in func, with the sample and
   ring domains on clk. The answer time in ring clock cycles is not taken to
   hold there.
+* The probe gain update, and so GAIN_LIMIT, is part of the step, which ends
+  within 4,791 core cycles.
+* The interface fixes neither the order of the four gain updates nor the cycle
+  in which a ring command runs after its frame ends. The test of an event in
+  the cycle of its clear takes a read and a write whose frames end on the same
+  edge to run in the same cycle, and finds the speaker whose update is last
+  from the reads.
 
 5 Not covered
 =============
@@ -272,7 +330,10 @@ Section 6 describes how each was dealt with. scan_en, scan_in and scan_out
 are held at zero and left to the scan shift simulation, and test_mode is
 raised only in the stretch of ``reset_min``. A mark during the four words of a slot
 ends that slot, but the interface does not say at which edge, so the bench
-keeps marks at least 37 clocks apart from any slot it checks.
+keeps marks at least 37 clocks apart from any slot it checks. A probe restart
+in the cycle of a gain update, which clears the gain and sets nothing, cannot
+be brought about at the ports, because the restart comes at the end of the
+clear sweep that follows BIST.
 
 6 Surviving mutants
 ===================
