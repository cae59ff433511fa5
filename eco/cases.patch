Cases: FLAGS as the fourteenth expected register, for revision 1.2

Every NAME.regs.hex is written again by model/make_cases.py with the model
patch applied, and README.rst gives the new line count of that file. The
thirteen earlier lines are unchanged. The new last line is FLAGS after the
last frame, which the testbench used to expect as zero. It reads 000010
(GAIN_LIMIT) for normal, workload and steady, because their gains rise past
G_MAX and are held there. In normal the gains climb from G_MIN = 0x1000 by
0x400 a frame, and updates are held at G_MAX = 0x3000 from the tenth frame
on. In workload and steady G_MIN = G_MAX = 0x7FFF with G_STEP = 0x100, and
every update after the first frame's is held. It reads 000000 for planted,
saturate and identify. Planted leaves G_MIN, G_MAX and G_STEP at zero,
and saturate and identify set G_MIN = G_MAX with G_STEP = 0, so no update
exceeds G_MAX there. No other expected read changes, and the input and
output files are the same.

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 28e0e0f..a279b63 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -58,8 +58,8 @@ NAME.cfg.hex  F + writes + 2    F in 8 digits, then each register write in 8 dig
 NAME.in.hex   8 F               for each frame x[0], x[1], x[2], x[3], e[0], e[1], e[2], e[3],
                                 4 digits each
 NAME.out.hex  4 F               for each frame a[0], a[1], a[2], a[3], 4 digits each
-NAME.regs.hex 13                PE[0..3], PF[0..3], GAIN[0..3] and FRAMES after the last frame,
-                                6 digits each
+NAME.regs.hex 14                PE[0..3], PF[0..3], GAIN[0..3], FRAMES and FLAGS after the last
+                                frame, 6 digits each
 ============= ================= ===================================================================
 
 The register writes are sent through the register ring in the order given,
diff --git a/tests/cases/identify.regs.hex b/tests/cases/identify.regs.hex
index 2511556..db3c00e 100644
--- a/tests/cases/identify.regs.hex
+++ b/tests/cases/identify.regs.hex
@@ -11,3 +11,4 @@
 004000
 004000
 00001E
+000000
diff --git a/tests/cases/normal.regs.hex b/tests/cases/normal.regs.hex
index 0fb141f..553c2a6 100644
--- a/tests/cases/normal.regs.hex
+++ b/tests/cases/normal.regs.hex
@@ -11,3 +11,4 @@
 003000
 003000
 000010
+000010
diff --git a/tests/cases/planted.regs.hex b/tests/cases/planted.regs.hex
index 3fb1ad4..8d7125f 100644
--- a/tests/cases/planted.regs.hex
+++ b/tests/cases/planted.regs.hex
@@ -11,3 +11,4 @@
 000000
 000000
 00001E
+000000
diff --git a/tests/cases/saturate.regs.hex b/tests/cases/saturate.regs.hex
index 6eb26b6..324388c 100644
--- a/tests/cases/saturate.regs.hex
+++ b/tests/cases/saturate.regs.hex
@@ -11,3 +11,4 @@
 007FFF
 007FFF
 00000A
+000000
diff --git a/tests/cases/steady.regs.hex b/tests/cases/steady.regs.hex
index d5c6df3..3b66e4b 100644
--- a/tests/cases/steady.regs.hex
+++ b/tests/cases/steady.regs.hex
@@ -11,3 +11,4 @@
 007FFF
 007FFF
 00008C
+000010
diff --git a/tests/cases/workload.regs.hex b/tests/cases/workload.regs.hex
index b913099..9da8d40 100644
--- a/tests/cases/workload.regs.hex
+++ b/tests/cases/workload.regs.hex
@@ -11,3 +11,4 @@
 007FFF
 007FFF
 00000C
+000010
