Model: FLAGS[4] GAIN_LIMIT, IRQ_EN[4] and ID 24'hA4C002 of revision 1.2

The reference model reads ID as 24'hA4C002, keeps five bits of FLAGS and
IRQ_EN, and sets GAIN_LIMIT whenever a probe gain update, floored to G_MIN,
exceeds G_MAX and is held there. With G_MIN above G_MAX that is every update.
make_cases.py writes FLAGS as the fourteenth expected register of each case.
check_model.py adds the check R12-6 of the flag rule (each speaker held at
G_MAX alone, held at G_MIN, a free raise, G_MIN above G_MAX while lowering and
raising, writes of 1 and of 0), and the fault gain_limit, which compares the
gain with G_MAX before the floor and makes that check fail.

diff --git a/model/busia_model.py b/model/busia_model.py
index b6473fb..d43fdf3 100644
--- a/model/busia_model.py
+++ b/model/busia_model.py
@@ -58,6 +58,19 @@ def lfsr_step(state):
     return ((state << 1) | feedback) & ((1 << LFSR_BITS) - 1)
 
 
+# ------------------------------------------------------------------------------
+# Probe gain
+# ------------------------------------------------------------------------------
+
+
+def limit_gain(gain, gain_min, gain_max):
+    """Floor to G_MIN, then hold at G_MAX. Returns the gain and whether it was held."""
+    gain = max(gain, gain_min)
+    if gain > gain_max:
+        return gain_max, True
+    return gain, False
+
+
 # ------------------------------------------------------------------------------
 # Memories
 # ------------------------------------------------------------------------------
@@ -113,15 +126,16 @@ ADAPT_C  = 1 << 1
 ADAPT_S  = 1 << 2
 PROBE_EN = 1 << 3
 
-BIST_DONE = 1 << 3
+BIST_DONE  = 1 << 3
+GAIN_LIMIT = 1 << 4
 
 # name          address  bits  access   reset
 REGISTERS = {
-    "ID":       (0x00,    24,  "R",     0xA4C001),
+    "ID":       (0x00,    24,  "R",     0xA4C002),
     "CTRL":     (0x01,     4,  "RW",    0),
     "STATUS":   (0x02,     4,  "R",     0x1),
-    "FLAGS":    (0x03,     4,  "W1C",   0),
-    "IRQ_EN":   (0x04,     4,  "RW",    0),
+    "FLAGS":    (0x03,     5,  "W1C",   0),
+    "IRQ_EN":   (0x04,     5,  "RW",    0),
     "MU_W":     (0x05,    24,  "RW",    0),
     "MU_C":     (0x06,    24,  "RW",    0),
     "MU_X":     (0x07,    16,  "RW",    0),
@@ -447,6 +461,8 @@ class BusiaModel:
                 gain = self.gain[s] + settings["gain_step"]
             else:
                 gain = self.gain[s] - settings["gain_step"]
-            self.gain[s] = min(max(gain, settings["gain_min"]), settings["gain_max"])
+            self.gain[s], held = limit_gain(gain, settings["gain_min"], settings["gain_max"])
+            if held:
+                self.registers["FLAGS"] |= GAIN_LIMIT
 
         self._publish_statistics()
diff --git a/model/check_model.py b/model/check_model.py
index e9e4a37..e471693 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -10,9 +10,9 @@ import sys
 import time
 
 import busia_model
-from busia_model import (ADAPT_C, ADAPT_S, ADAPT_W, CHANNELS, LFSR_SEEDS, PATH_DELAY,
-                         PROBE_EN, REGISTERS, BusiaModel, path_location, signed,
-                         window_address)
+from busia_model import (ADAPT_C, ADAPT_S, ADAPT_W, CHANNELS, GAIN_LIMIT, LFSR_SEEDS,
+                         PATH_DELAY, PROBE_EN, REGISTERS, BusiaModel, path_location,
+                         signed, window_address)
 from make_cases import (COEFFICIENT_ONE, FULL_SCALE, Acoustics, identification_paths,
                         misalignment, noise, preload_writes, setting_writes)
 
@@ -22,6 +22,7 @@ FAULTS = {
     "saturation": "sat wraps around instead of clamping",
     "rounding":   "rnd truncates instead of rounding half up",
     "lfsr":       "the probe LFSR taps bit 26 instead of bit 27",
+    "gain_limit": "GAIN_LIMIT compares the gain with G_MAX before the G_MIN floor",
 }
 
 # ------------------------------------------------------------------------------
@@ -37,6 +38,9 @@ def insert_fault(fault):
     elif fault == "lfsr":
         busia_model.lfsr_step = lambda state: (
             ((state << 1) | (((state >> 30) ^ (state >> 26)) & 1)) & ((1 << 31) - 1))
+    elif fault == "gain_limit":
+        busia_model.limit_gain = lambda gain, gain_min, gain_max: (
+            min(max(gain, gain_min), gain_max), gain > gain_max)
     elif fault == "delay":
         probe = BusiaModel._probe
         BusiaModel._probe = lambda model, s, j: probe(model, s, j + PATH_DELAY)
@@ -231,6 +235,59 @@ def check_difference_saturation():
         "0x7FFFFF" if extreme else "wrong", updated)
 
 
+def gain_update(model, gain, raising, gain_min, gain_max, gain_step):
+    """One statistics update from the given gains. Returns GAIN_LIMIT and the new gains."""
+    model.gain = list(gain)
+    model.power_error = [0] * CHANNELS
+    model.power_residual = [0] * CHANNELS
+    model.registers["FLAGS"] = 0
+    errors = [0 if rises else 0x4000 for rises in raising]
+    settings = {"lambda": 0, "gain_min": gain_min, "gain_max": gain_max, "gain_step": gain_step}
+    model._update_statistics(errors, [0] * CHANNELS, settings)
+    return model.registers["FLAGS"] & GAIN_LIMIT, model.gain
+
+
+def check_gain_limit():
+    flags = REGISTERS["FLAGS"][0]
+    failed = []
+
+    # zero inputs give Pe = Pf = 0, so every update raises
+    model = configured_model(setting_writes(("G_MIN", 0x1000), ("G_MAX", 0x1800), ("G_STEP", 0x0800)))
+    seen = []
+    for _ in range(3):
+        model.step([0] * CHANNELS, [0] * CHANNELS)
+        seen.append(model.read_register(flags))
+    if seen != [0, 0, GAIN_LIMIT] or model.gain != [0x1800] * CHANNELS:
+        failed.append("raising from reset")
+    model.write_register(flags, 0xFFFFEF)
+    kept = model.read_register(flags)
+    model.write_register(flags, GAIN_LIMIT)
+    if kept != GAIN_LIMIT or model.read_register(flags) != 0:
+        failed.append("write 1 to clear")
+
+    # one speaker over G_MAX at a time
+    up = [True] * CHANNELS
+    down = [False] * CHANNELS
+    for s in range(CHANNELS):
+        gain = [0x2000] * CHANNELS
+        gain[s] = 0x2E00
+        expected = [0x2400] * CHANNELS
+        expected[s] = 0x3000
+        if gain_update(model, gain, up, 0x1000, 0x3000, 0x0400) != (GAIN_LIMIT, expected):
+            failed.append("speaker %d held" % s)
+    if gain_update(model, [0x2000] * CHANNELS, up, 0x1000, 0x3000, 0x0400)[0]:
+        failed.append("unlimited raise")
+    if gain_update(model, [0x1200] * CHANNELS, down, 0x1000, 0x3000, 0x0400) != (0, [0x1000] * CHANNELS):
+        failed.append("held at G_MIN")
+
+    # G_MIN above G_MAX, lowering and raising alike
+    for raising in (down, up):
+        if gain_update(model, [0x3000] * CHANNELS, raising, 0x4000, 0x3000, 0x0400) != (GAIN_LIMIT, [0x3000] * CHANNELS):
+            failed.append("G_MIN above G_MAX, %s" % ("raising" if raising[0] else "lowering"))
+
+    return not failed, "wrong: " + ", ".join(failed) if failed else "held at G_MAX on each speaker, never at G_MIN"
+
+
 CHECKS = [
     ("sat",   lambda fault: check_saturation()),
     ("rnd",   lambda fault: check_rounding()),
@@ -238,6 +295,7 @@ CHECKS = [
     ("DR-1",  check_control_sign),
     ("DR-2",  lambda fault: check_identification()),
     ("DR-3",  lambda fault: check_difference_saturation()),
+    ("R12-6", lambda fault: check_gain_limit()),
 ]
 
 # ------------------------------------------------------------------------------
diff --git a/model/make_cases.py b/model/make_cases.py
index 72a01d5..5bc9bde 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -129,7 +129,7 @@ class Case:
 
     def expected_registers(self):
         names = (["PE%d" % m for m in range(CHANNELS)] + ["PF%d" % m for m in range(CHANNELS)]
-                 + ["GAIN%d" % s for s in range(CHANNELS)] + ["FRAMES"])
+                 + ["GAIN%d" % s for s in range(CHANNELS)] + ["FRAMES", "FLAGS"])
         return [self.model.registers[name] for name in names]
 
     def files(self):
