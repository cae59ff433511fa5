RTL: revision 1.2, GAIN_LIMIT in FLAGS[4], IRQ_EN[4] and ID 24'hA4C002

The statistics unit names the limit of the gain update (gain_limit) and
gives the register unit the event of an update held at G_MAX (gain_held),
with a restart in the same cycle taking it out. FLAGS and IRQ_EN widen to
five bits and the ID reads 24'hA4C002. The assertion a_frame_while_busy is
disabled while the core reset is asserted, which changes no netlist.

diff --git a/rtl/anc_probe.sv b/rtl/anc_probe.sv
index 48e87b4..a175e16 100644
--- a/rtl/anc_probe.sv
+++ b/rtl/anc_probe.sv
@@ -22,6 +22,7 @@ module anc_probe (
   output logic [15:0]        pe [4],
   output logic [15:0]        pf [4],
   output logic [14:0]        gain [4],
+  output logic               gain_held,
   output logic               stats_busy
 );
 
@@ -121,6 +122,7 @@ module anc_probe (
     .pe           (pe),
     .pf           (pf),
     .gain         (gain),
+    .gain_held    (gain_held),
     .busy         (stats_busy)
   );
 
@@ -130,6 +132,7 @@ module anc_probe (
 
   // Frame start must wait for the update to end, because the next probe
   // samples are formed last.
-  a_frame_while_busy : assert property (@(posedge clk) frame_start |-> !(stats_busy || stats_update));
+  a_frame_while_busy : assert property (@(posedge clk) disable iff (!rst_n)
+                                        frame_start |-> !(stats_busy || stats_update));
 
 endmodule
diff --git a/rtl/anc_probe_stats.sv b/rtl/anc_probe_stats.sv
index b551baa..e351c26 100644
--- a/rtl/anc_probe_stats.sv
+++ b/rtl/anc_probe_stats.sv
@@ -19,6 +19,7 @@ module anc_probe_stats (
   output logic [15:0]        pe [4],
   output logic [15:0]        pf [4],
   output logic [14:0]        gain [4],
+  output logic               gain_held,
   output logic               busy
 );
 
@@ -261,6 +262,7 @@ module anc_probe_stats (
   logic               gain_raise;
   logic signed [16:0] gain_moved;
   logic signed [16:0] gain_floored;
+  logic               gain_limit;
   logic [14:0]        gain_next;
 
   assign pe_now     = pe[channel_q];
@@ -281,13 +283,17 @@ module anc_probe_stats (
       gain_floored = gain_moved;
     end
 
-    if (gain_floored > $signed({2'b00, g_max})) begin
+    gain_limit = gain_floored > $signed({2'b00, g_max});
+    if (gain_limit) begin
       gain_next = g_max;
     end else begin
       gain_next = gain_floored[14:0];
     end
   end
 
+  // A restart in the cycle of the update clears the gain instead.
+  assign gain_held = write_gain_q && !restart && gain_limit;
+
   // ---------------------------------------------------------------------------
   // Statistics registers
   // ---------------------------------------------------------------------------
diff --git a/rtl/anc_registers.sv b/rtl/anc_registers.sv
index 4fcec2e..8b898d7 100644
--- a/rtl/anc_registers.sv
+++ b/rtl/anc_registers.sv
@@ -32,6 +32,7 @@ module anc_registers (
   input  logic [15:0] pe [4],
   input  logic [15:0] pf [4],
   input  logic [14:0] gain [4],
+  input  logic        ev_gain_held,
   input  logic        ev_underrun,
   input  logic        ev_overrun,
   input  logic        ev_frame_err,
@@ -70,7 +71,7 @@ module anc_registers (
   localparam logic [6:0]  AddrStepMax = 7'h0E;
   localparam logic [6:0]  AddrWinAddr = 7'h20;
   localparam logic [6:0]  AddrWinData = 7'h21;
-  localparam logic [23:0] IdValue     = 24'hA4C001;
+  localparam logic [23:0] IdValue     = 24'hA4C002;
 
   // ---------------------------------------------------------------------------
   // Request from the ring clock
@@ -122,8 +123,8 @@ module anc_registers (
   logic [23:0] read_value;
 
   logic [3:0]  ctrl;
-  logic [3:0]  flags;
-  logic [3:0]  irq_en;
+  logic [4:0]  flags;
+  logic [4:0]  irq_en;
   logic [23:0] frames;
   logic [12:0] step_max;
   logic [11:0] window;
@@ -263,7 +264,7 @@ module anc_registers (
     end else if (reg_write) begin
       case (cmd_addr)
         AddrCtrl:    ctrl   <= cmd_data[3:0];
-        AddrIrqEn:   irq_en <= cmd_data[3:0];
+        AddrIrqEn:   irq_en <= cmd_data[4:0];
         AddrMuW:     mu_w   <= cmd_data;
         AddrMuC:     mu_c   <= cmd_data;
         AddrMuX:     mu_x   <= cmd_data[15:0];
@@ -286,11 +287,11 @@ module anc_registers (
   // Flags, interrupt and BIST start
   // ---------------------------------------------------------------------------
 
-  logic [3:0] flag_events;
-  logic [3:0] flag_clear;
+  logic [4:0] flag_events;
+  logic [4:0] flag_clear;
 
-  assign flag_events = {bist_done, ev_frame_err, ev_overrun, ev_underrun};
-  assign flag_clear  = reg_write && cmd_addr == AddrFlags ? cmd_data[3:0] : 4'd0;
+  assign flag_events = {ev_gain_held, bist_done, ev_frame_err, ev_overrun, ev_underrun};
+  assign flag_clear  = reg_write && cmd_addr == AddrFlags ? cmd_data[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff --git a/rtl/busia_core.sv b/rtl/busia_core.sv
index 2aec6dc..6f2dabb 100644
--- a/rtl/busia_core.sv
+++ b/rtl/busia_core.sv
@@ -132,6 +132,7 @@ module busia_core
   logic [15:0] pe [4];
   logic [15:0] pf [4];
   logic [14:0] gain [4];
+  logic        gain_held;
   logic        bist_start;
   logic        bist_done;
   logic [9:0]  bist_fail;
@@ -190,6 +191,7 @@ module busia_core
     .pe           (pe),
     .pf           (pf),
     .gain         (gain),
+    .ev_gain_held (gain_held),
     .ev_underrun  (ev_underrun),
     .ev_overrun   (ev_overrun),
     .ev_frame_err (ev_frame_err),
@@ -241,6 +243,7 @@ module busia_core
     .pe           (pe),
     .pf           (pf),
     .gain         (gain),
+    .gain_held    (gain_held),
     .stats_busy   (stats_busy)
   );
 
