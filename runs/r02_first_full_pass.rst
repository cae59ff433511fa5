=======================================
Run 2: first full pass and sign-off
=======================================

Run 2 took the 6-lane RTL (frozen at b2b7c68) from synthesis to a routed GDS
with seal ring and fill, and through one whole sign-off run. The layout was
built from the working tree of commit 95b8340 with the clock-tree, routing and
finishing stages that the next commit adds.

1 Layout
========

The core is 1,995.84 um and the die 2,721.6 um on a side. The clock tree of
clk has 7,351 sinks, a latency of 1.74 to 2.49 ns at the slow corner and a
largest register slew of 94 ps. Global routing left 4 gcell edges over the
adjusted capacity and none over the real one. The router ended with 0
violations, and 0 antenna violations after two diodes. Hold repair added 224
buffers after the tree, 43 after global routing and 944 on extracted wires.

.. code-block:: text

   [INFO CTS-0901]  Latency 1736.7 - 2492.3 ps, skew 755.6 ps, largest slew at a register 94.3 ps
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

2 Sign-off
==========

The whole run (``signoff run signoff/busia_anc.toml``) ended in SIGNOFF FAIL.
Every check passed except the three below.

.. code-block:: text

   routing      fail   5/6
         top_layer | 55 nets above Metal5: clk on TopMetal2 at 2616.000 1495.000 um, ...
   drc          fail   3/7
         rule/M2Fil.h | 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
                        ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00) ...
         rule/M3Fil.h | 6 of ... rule/M4Fil.h | 4 of ... rule/M5Fil.h | 4 of ...
   record       error  0/1
         run | runs/signoff.csv has no row for busia_anc

The main figures of the run are given below.

=============================== ================== ==============================
Figure                          Value              Limit
=============================== ================== ==============================
Setup slack, slow corner        +1.037 ns          0
Hold slack, fast corner (shift) +0.061 ns          0
Clock slew at typical           64.5 ps            150 ps
Synthesized cells               33,989             66,000
Utilization                     52.4%              52% target
Step length                     3,636 cycles       4,791
Mutants caught                  90% and 90%        85% and 70%
Coverage, lines and branches    99.66% and 98.71%  90%
Functional workload power       36.2 mW
Static drop, functional         0.31%              1.6%
=============================== ================== ==============================

3 Causes and fixes
==================

The 55 nets above Metal5 are the signal ports, which the pad placement
declares on the bond pads' TopMetal2. The bond pad is a stack of Metal2 to
TopMetal2, so the floorplan now declares each signal port on the bond pad's
Metal5 shape. A copy of the run's DEF with only that change passed the routing
check (6 of 6).

The density markers lie in 800 um windows over the macro rows and the central
band, where the metal fill did not reach 25% on Metal2 to Metal5. The fill is
made denser in the next run.

3 Power virus
=============

The BIST march was measured in a second run of the power and drop checks
(``-D power_run=bist -D power_mode=bist -D power_window=bist_window``). It drew
78.8 mW, of which the macros took 67.9 mW, against 36.2 mW for one step of the
functional workload. The march is therefore the power virus, and the sign-off
configuration now uses it by default. The table below gives the drop of each
rail at the virus power.

====== ========= ======== ============================= ==================
Rail   Drop      Share    Worst instance                Place (um)
====== ========= ======== ============================= ==================
VDD    7.07 mV   0.59%    u_core/u_mem_fx0/u_macro      755, 2185
VSS    5.75 mV   0.48%    u_core/u_mem_cf0/u_macro      755, 1902
====== ========= ======== ============================= ==================

A steady-state step of the functional workload was measured the same way,
with the 140-frame case (``-D "power_run=workload +case=steady"``). It drew
47.5 mW (macros 14.7 mW) and dropped 0.42% (5.07 mV) at worst, so the march
stays the heavier run by 1.7 times.

The worst drop lies at FX0 and CF0 in the northwest, the macros farthest from
the east and south supply pads, as the design review expected (DR-10). Both
rails are within the 1.6% limit with a margin of 2.7 times, so no grid change
was made.

4 Not checked
=============

The bench's workload run starts from cleared memories and runs 12 frames, so
its 36.2 mW is low against the 47.5 mW of a steady-state step. The bench's
ring run fails in the four-state simulator at a
BUSY check, while it passes in Verilator, which sign-off uses. This was not
investigated.
