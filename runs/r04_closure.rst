=======================================
Run 4: closure from an empty build
=======================================

Run 4 is the closure of the block: ``make signoff`` from a fresh clone with
an empty build folder, synthesis to GDS, the whole sign-off run with
``--record``, the steady-state step's power and drop, and the project's own
checks. It was preceded by run 4a, the same command at commit 434988e on the
flow of run 3, and by six trial layouts that were judged by sign-off's slack
check alone.

1 Run 4a: the flow of run 3 from an empty build
===============================================

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 434988e
took 64 minutes and ended in SIGNOFF PASS, with 29 checks passed and every own
check passed. Its layout was the same as run 3's by content (the same cell
count, area and slacks), and its recorded figures equalled the committed
``signoff.csv``, so the drc failure of run 3 was the fill alone. It had no
failure to burn down, and the rest of this run is about margin, the clock
tree, the supply pads and the records.

.. code-block:: text

   SIGNOFF PASS busia_anc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   drc pass (2987 s)  deck pass ran 863 KLayout rules, density
   setup_slack_ns=0.26627 hold_slack_ns=0.081368 power_mw=78.808

2 Setup margin
==============

2.1 Cause of the fall from run 2 to run 3
-----------------------------------------

Runs 2 and 3 were made from the same synthesized netlist. The twenty worst
setup paths of each (func, slow corner, read from sign-off's layout and
parasitics) lie between +1.04 and +1.32 ns in run 2. In run 3 all but four lie
in the same range, and the four are bits 3, 4, 7 and 8 of lane 1's operand
register, at +0.27 to +0.94 ns. Both runs place the cells of that path at the
same points. The path leaves the sequencer's dispatch register at
(1,375, 1,463) um, runs east to the operand multiplexer by the macros' read
data at (1,710, 1,701), and then 700 um west to lane 1's register at
(975, 1,357). Three single-drive gates (a22oi_1, a221oi_1 and nand3_1) each
drive 300 to 400 um of wire, with edges of 1.0 to 1.7 ns, and take 3.6 ns
between them.

.. code-block:: text

   run 2  u_core/u_lanes/g_lane[1].u_lane/u_operands/q[3]   +1.264 ns
   run 3  u_core/u_lanes/g_lane[1].u_lane/u_operands/q[3]   +0.266 ns
          _30127_/Y (1437, 1459) to _46188_/B1 (1710, 1701): 1.75 ns (run 2: 1.24 ns)
          through rebuffer3409, rebuffer6528, rebuffer6529, fanout8754, rebuffer6530
          _46188_ a22oi_1  89.8 fF  1.18 ns edge  1.02 ns
          _46193_ a221oi_1 86.2 fF  1.72 ns edge  1.24 ns
          _46197_ nand3_1  59.8 fF  1.00 ns edge  1.32 ns

The difference between the runs is the repair's buffering of the select net:
run 3 strung an inverter and four single-drive buffers over about 500 um of
wire, which cost 0.51 ns more than run 2's buffering of the same net. The
repair left it and the weak gates because the flow saw +0.852 ns on this path where sign-off saw
+0.266 ns. The kit's extraction rules are nominal only, and sign-off takes
the slow corner's capacitance times 1.12 and the fast one's times 0.88, while
the flow timed both on the nominal figure. On these wire-dominated nets that
is 13 to 15% more load and 0.59 ns of slack.

2.2 Fixes
---------

Every fix below comes from the path above, and each was judged on a trial
layout by sign-off's slack check (``--only slack``) before the next.

* Each corner is timed on a copy of the extracted SPEF with its capacitance
  scaled as sign-off scales it (``flow/scale_spef.py``). The flow then read
  +0.279 ns where sign-off read +0.382 ns, no longer above it.
* Repair on extracted wires keeps 0.5 ns of setup in hand.
* Data nets are repaired to 0.8 ns of slew (a margin of 68% on the library's
  2.5 ns), so that single-drive gates on long wires are sized up or buffered.
  The first trial set the limit with set_max_transition on the design, which
  the tree builder also took for the clock nets; the margin of repair_design
  leaves the trees alone.
* The SRAM clock lead no longer chooses the clock pad's net (section 3.3).

The trials are listed below in order. Sign-off figures are func at the slow
corner for setup and the worst mode at the fast corner for hold.

===== ================================================ ========== ========= ========
Trial Change                                           Setup (ns) Hold (ns) Cells
===== ================================================ ========== ========= ========
4a    none (flow of run 3)                             +0.266     +0.081    44,532
1     data slew 0.8 ns by set_max_transition           +0.382     +0.109    46,016
2     and corner capacitance scaling                   +0.382     +0.103    45,968
3     and 0.5 ns setup margin on extracted wires       +0.573     +0.103    45,968
4     and the router's tree evening after the tree     +1.019     +0.113    46,348
5     as 3, slew by repair margin, south pad stubs     +0.622     +0.100    46,768
6     and SRAM clock buffers off the pad's net         +1.336     +0.081    46,349
===== ================================================ ========== ========= ========

Trial 4 was dropped although its setup was better. It raised the registers'
mean clock latency from 2.94 to 3.17 ns and their spread from 0.38 to 0.47 ns
at the slow corner, and it added 1,364 hold buffers against 978. Trial 6 is
the flow of run 4.

3 Clock trees
=============

3.1 What the skew figure holds
------------------------------

The tree builder reported 1,735 to 2,491 ps of latency and 755 ps of skew for
clk in run 3 (and run 4a). Those figures count the 146 clock gates' own clock
pins, which the builder drives early on purpose, since each gate's subtree
follows it. Its own warning says so.

.. code-block:: text

   [WARNING CTS-0927] clk reaches a clock gate or divider 1277.9 ps before its last register. Reports count that as skew; it passes -max_skew.

At the registers alone, with sign-off's parasitics, run 4a's clk arrivals lie
between 2.355 and 2.721 ns at the slow corner (0.366 ns), and 90% of them
within 0.145 ns. At the fast corner they lie between 1.007 and 1.206 ns. The
latest registers are FX0's read registers in the northwest, the earliest the
probe statistics by the lanes.

3.2 SRAM clock lead
-------------------

The lead is meant to be 0.3 ns at the fast corner against the mean of the
registers that launch into each macro. Against the mean of all clk registers
it came to 0.17 to 0.45 ns in run 4a. At the slow corner the same buffers lead
by 0.63 to 1.30 ns, since every delay of the tree grows there.

3.3 A root net loaded by macros
-------------------------------

In trial 5 the lead moved four macros' buffers onto the clock pad's own net,
because no lower net of their branches arrived early enough. Their wires to
the far macros loaded the pad with 0.44 pF, its edge grew to 1.19 ns, and the
whole core tree came 0.5 ns later (mean 3.00 ns against 2.50 ns). The pad's net
is now never a candidate, and where no tree net is early enough the earliest
one serves. Run 4's lead report, at the fast corner on estimated wires, gives
leads of 0.12 to 0.41 ns against the mean of each macro's launching
registers, six of them short of 0.3 ns. Hold repair made up the rest: the
worst hold slack at an SRAM input is +0.114 ns at sign-off (XU, A_DIN[19]),
against +0.145 ns in run 4a.

.. code-block:: text

   macro                           launch    target   arrival
   u_core/u_mem_fx1                 0.800     0.500     0.388
   u_core/u_mem_fx3                 0.799     0.499     0.684
   u_core/u_mem_ref                 0.805     0.505     0.621
   u_core/u_mem_xu                  0.827     0.527     0.642

3.4 Skew, insertion and hold buffers
------------------------------------

The clock report of run 4 (``make clock-report``, on the final database with
the hand-off parasitics, one corner to a session) gives the figures below.

============ ========== ======== ============== ========= =========== ===========
Clock        Corner     Sinks    Insertion (ns) Skew (ns) p5 to p95   Run 4a skew
============ ========== ======== ============== ========= =========== ===========
clk          slow       6,894    2.192 - 2.647  0.456     0.338       0.366
clk          typical    6,894    1.405 - 1.771  0.366     0.275       0.273
clk          fast       6,894    0.951 - 1.251  0.300     0.238       0.198
smp_clk      slow       350      1.961 - 2.146  0.186     0.135       0.222
smp_clk      typical    350      1.213 - 1.335  0.122     0.078       0.135
smp_clk      fast       350      0.781 - 0.867  0.085     0.049       0.090
ring_clk     slow       82       1.564 - 1.662  0.098     0.097       0.093
ring_clk     typical    82       0.988 - 1.048  0.060     0.059       0.055
ring_clk     fast       82       0.650 - 0.687  0.037     0.036       0.031
============ ========== ======== ============== ========= =========== ===========

Skew is the spread of the registers' clock arrivals in func, from the first
to the last. In shift every register runs on clk, whose 7,326 registers then
spread over 0.494 ns at the slow corner. Of the 7,326 registers, 6,379
(87.1%) are clocked behind a clock gate.

The spread at the registers did not fall with these changes. The late
registers of run 4 sit behind clock gates with deep subtrees of their own, the
read registers of XU, FX2 and FX3 and parts of lanes 2 and 4, whose gate is
placed no earlier than the free registers' branch. The builder balances gated
and free branches on estimated wires and reports the result within its
0.25 ns limit. The router's own evening pass, tried after the tree (trial 4)
and on the routed trees, made the spread wider or changed nothing, so it is
not used, and the spread is left as an open item.

Hold buffers fell from 1,177 in run 4a (2 and 220 at the tree, 38 at global
route, 917 after detailed routing) to 1,128 in run 4 (353, 107 and 668). Of
run 4's buffers, 587 sit on scan data inputs alone, where a chain hop has no
logic and the 0.1 ns hold margin with any skew between neighbours needs a
delay cell, 381 on functional data inputs (56 of them shared with a scan
input), 40 on SRAM address and data pins and 10 on reset pins. In run 4a, 852
of the 1,177 sat on scan data inputs. Setup WNS rose from +0.266 to
+1.336 ns over the same change (section 7).

3.5 Sample bus
--------------

The sample bus leaves 14.3 ns for the clock pad, the tree, the launch register
and the output pad. The clock report gives smp_clk's insertion at the 17
registers that launch smp_out_* and the worst slack of the sample ports in
func below. Spreading the tree did not lengthen that clock: its insertion at
the output registers is 2.00 to 2.05 ns at the slow corner, and smp_out_*
keep 6.8 ns of setup slack there.

========== =============== ================= ================ ================
Corner     smp_clk at the  smp_out_* setup   smp_out_* hold   smp_in_* setup,
           output regs     (ns)              (ns)             hold (ns)
========== =============== ================= ================ ================
slow       2.002 - 2.054   +6.795            +6.009           +10.267, +3.746
fast       0.816 - 0.822   +10.953           +2.283           +12.449, +2.692
========== =============== ================= ================ ================

4 Testbench and mutants
=======================

4.1 The ring run
----------------

The ring run failed in the simulator's Verilator build (``make bench``)
while it passed in Verilator itself, which sign-off runs, and in the
simulator's four-state build. The bench drove ring_sel_n low and ring_din high
at 1,114,157.9 ns, exactly on the 11,142nd rising edge of ring_clk, which
samples them. That build let the ring's shift register take the new inputs
on that edge, so it loaded 0x80000001 in place of holding 0x40000000, and
every bit that the bench then read came one place early. The RTL held no X
there. The fix is in the bench: ring frames start 10 ns after the edge, also
around the ring reset (design review, CL-4). ``make bench-four-state`` now
runs all twelve runs in the four-state simulator (12 passed in 42 s in
``make test``), and the bench check of run 4 passed all twelve in Verilator.

.. code-block:: text

   [1118157.9 ns] frame during a window access shifted out 80000001 (DONE 1 BUSY 0 NRDY 0 ERR 0 data 000001), expected BUSY alone

4.2 Mutants
-----------

Mutant 21 (the REF macro's BIST clock inverted) is now caught by the
``bist_fault`` run, whose fault bench plants retention and stuck bits in the
REF, XU and PH memory models during BIST (design review, CL-5). Mutant 10
(the XU read enable asserted during writes) survives: on the kit's SRAM
models it equals the original at the ports in 56,169 cycles with scan_en low,
in shift the read registers take their scan input, and the equivalence
checker reached no answer within its budget. The test plan gives both cases
in full. Mutant 26 was proved equivalent by sign-off.

.. code-block:: text

   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

5 Routing
=========

Global routing now reports two figures, and the stage fails on the second:
gcells over the adjusted capacity (the congestion report, against the
capacity left after the layer adjustments of the settings) and gcell edges
over the physical tracks (read from the router's own overflow line by
``tools/route_overflow.sh``). ``make route-overflow-fault`` shows the check
failing on two planted logs, one with edges that have no free track and one
that leaves an overflow without its line.

======== ============================ ==============================
Run      Over the adjusted capacity   Over the physical capacity
======== ============================ ==============================
2        4                            0
3, 4a    9                            0
4        4                            0
======== ============================ ==============================

.. code-block:: text

   route overflow: 4 gcells over the adjusted capacity, 0 over the physical capacity
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1180.8, 878.4) (1209.6, 907.2) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.

Detailed routing ended with no marker of the router's checker and no antenna
violation, and sign-off's routing check found no open, short or rule
violation on 46,980 signal nets.

6 IR drop
=========

Both workloads were run on run 4's layout: the power virus (the BIST march)
in the whole sign-off run, and the steady-state step of the functional
workload by ``make ir-steady``. The south supply pads' stubs (design review,
CL-3) lowered the virus drop from 7.07 to 5.98 mV on VDD and from 5.75 to
5.05 mV on VSS. The power-integrity section of the specification gives the
maps, the worst instances of each rail, the pad currents and the grid-change
list.

============================ ================ ================ ================
Workload, power (typical)    Rail             Drop (mV, %)     At 1.25 times
============================ ================ ================ ================
BIST march, 79.4 mW          VDD              5.98, 0.498%     7.47 mV, 0.623%
BIST march, 79.4 mW          VSS              5.05, 0.421%     6.31 mV, 0.526%
Steady-state step, 47.8 mW   VDD              3.99, 0.332%     4.98 mV, 0.415%
Steady-state step, 47.8 mW   VSS              3.14, 0.262%     3.92 mV, 0.327%
============================ ================ ================ ================

The limits are 1.6% at the virus power and 2% (24 mV) at 1.25 times it. The
virus's worst drop on both rails is at FX0 in the northwest (755.1, 2184.8)
on VDD and (755.1, 2113.1) on VSS, the macro farthest from the east and south
pads. The steady step's is in the lanes at the centre of the core.

7 Sign-off
==========

Run 4 was made by ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit eaf0dc8 with build/ linked to an empty folder under /var/cache, at
8 threads. Sign-off ended in SIGNOFF PASS with 29 checks passed, as in run
4a, and ``signoff.csv`` was recorded from it. The classes that the closure
had to hold are compared below, run 4a first.

============================ ============================ ============================
Class                        Run 4a (434988e)             Run 4 (eaf0dc8)
============================ ============================ ============================
Setup, func slow             +0.266 ns                    +1.336 ns
Hold, shift fast             +0.081 ns                    +0.081 ns
Electrical                   28 of 28 items               28 of 28 items
Routing, antennas            0 violations, 0 nets         0 violations, 0 nets
DRC, 863 rules with density  0 markers                    0 markers
LVS                          26 of 26 items               26 of 26 items
IR, virus, VDD and VSS       0.590% and 0.479%            0.498% and 0.421%
Goals                        3,636 cycles, 7,407,107 um2  3,636 cycles, 7,407,107 um2
Record                       equal to run 3's figures     recorded from this run
============================ ============================ ============================

.. code-block:: text

   SIGNOFF PASS busia_anc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C pass 1.3358 ns (at least 0), u_core/u_probe/u_stats/channel_q[0]$_DFFE_PN0P_/Q to u_core/u_probe/u_stats/pf[14]$_DFFE_PN0P_/D
   hold/shift/fast_1p32V_m40C pass 0.080913 ns (at least 0), u_core/u_lanes/g_lane[2].u_lane/u_product/q[37]$_DFF_PN0_/Q to u_core/u_lanes/g_lane[2].u_lane/g_entry[1].u_entry/q[31]$_DFF_PN0_/SCD
   drop/VDD pass 0.49833 % (at most 1.6), 5.98 mV at u_core/u_mem_fx0/u_macro (755.12, 2184.82)
   drop/VSS pass 0.42075 % (at most 1.6), 5.05 mV at u_core/u_mem_fx0/u_macro (755.12, 2113.05)
   deck pass ran 863 KLayout rules, density
   die_area_um2 pass 7.4071e+06 (at most 7.4071e+06)
   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The worst setup path moved from the lanes' operand registers to the probe
statistics. The wall time of each stage is given below.

====================== ============ ============
Stage                  Run 4a       Run 4
====================== ============ ============
Synthesis              6 s          7 s
Floorplan to placement 8 s          10 s
Clock trees            12 s         22 s
Global route           5 s          9 s
Detailed route         9 s          28 s
Finishing              3 s          17 s
GDS                    787 s        914 s
Views                  none         32 s
Sign-off               50 min       44 min
Steady-state IR        none         14 min
Own checks             about 3 min  about 2 min (b)
All                    64 min       77 min
====================== ============ ============

(b) Until the failing floorplan planter (section 8), and about 2 minutes for
the own checks run after it.

In sign-off, drc (the kit's deck on one core for its extra rules) is the
last check to end, after 44 minutes, and rtl, mutants and lvs end between 22
and 28 minutes.

8 Not checked
=============

* make signoff of run 4 stopped its own checks at the floorplan check's
  planted faults: the planter looked for the first scan register on the
  scan input's own net, where repair now puts a buffer. It was mended in
  commit 47ec274, and the own checks that were left out passed on run 4's
  build from commit c302ec1, whose make signoff runs every own check even
  after a failure. The scan shift through all four chains and the reset
  check had passed in run 4 itself.
* The clk registers' spread (0.456 ns at the slow corner) is wider than in
  run 4a, and its cause, the balance of gated against free branches, was not
  removed (section 3.4).
* The power of the shift mode was not measured, since sign-off's power
  check runs the testbench and no bench run shifts the chains.
* Hold into the SRAMs is +0.114 ns at worst, but it was not broken out per
  macro.
