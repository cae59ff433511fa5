=======================================
Run 12: release 1.7
=======================================

Release 1.7 of Busia-ANC is commit fc4da4f. It lays out release 1.6's RTL
(freeze point 84a9236) with the sample output registers on a clock of
their own, which brings the sample clock's insertion at them within its
limit, and keeps both grades on the one layout, the standard grade at
115 MHz (busia_anc) and the fast grade at 130 MHz (busia_anc_130). Run 12
built the block from a fresh clone of fc4da4f beside the folder that holds
the lock, with build/ linked to an empty folder, at 8 threads, by ``make
signoff SIGNOFF_ARGS=--record``, started on 26 December at 00:44 UTC. A
first start from commit d23602b, the change without fc4da4f, is given in
section 3.2.

1 Verdict
=========

Sign-off ended in SIGNOFF PASS on busia_anc and on busia_anc_130, each
with 30 checks passing and frozen, rebuilt, levels and record not
applicable, and compared the lock on both: none of the 33 locked files
missing or changed, no pending row off the locked list and every locked
limits file included. ``make signoff`` then ran the steady-state step of
both grades, the project's own checks and the power breakdown, and exited
with 0 after 101 minutes. Every own check passed, the clock report with
the sample clock's insertion at the output registers judged for the first
time: 1.607 ns in func and bist at the slow corner, within 2.075 ns.
``tb/pending`` holds no row at fc4da4f, so release 1.7 is signed off. The
lines below are from both sign-off runs and their reports.

.. code-block:: text

   busia_anc: SIGNOFF PASS busia_anc: 30 passed; not applicable: frozen,
       rebuilt, levels, record
   busia_anc_130: SIGNOFF PASS busia_anc_130: 30 passed; not applicable:
       frozen, rebuilt, levels, record
   busia_anc     setup/func/slow_1p08V_125C  1.5806 ns (at least 0),
       u_core/u_seq/write_zero$_DFF_PN0_/Q to u_core/u_mem_fx3/u_macro/A_DIN[63]
   busia_anc_130 setup/func/slow_1p08V_125C  0.57759 ns (at least 0), the same path
   hold/shift/fast_1p32V_m40C                0.044064 ns (at least 0), both grades,
       u_core/u_smp/u_in_fifo/g_tag[1].tag_q[1]$_DFF_P_/Q to u_core/u_seq/out_tag[1]$_DFFE_PN0P_/D
   clocks port_skew/func/slow_1p08V_125C/smp_clk  0.26938 ns (at most 1.2207),
       u_core/u_smp/u_tx/smp_out_data[4]$_DFF_PN0_/CLK at 1.443, mean 1.712;
       0 of 35 port registers over
   busia_anc     total   79.1 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   busia_anc_130 total   89.4 mW on the run test=bist, mode bist, corner typ_1p20V_25C

Every target of the specification and of release 1.6 (section 2) is met.

2 Figures
=========

Each target is given below with run 12's figure for both grades beside run
11's (release 1.6, from commit 18a47cc). Slack and power are sign-off's,
setup at the slow corner and hold at the fast one. Port slack, spread,
insertion and SRAM leads are those of the clock report on the final
database with the hand-off parasitics, in func unless the row says
otherwise, and group slacks those of ``make grade-paths`` at each grade's
period. A figure of the layout alone stands once, in the standard grade's
column, with "same" in the fast grade's.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 16 14

   * - Figure
     - Limit
     - Run 11, standard
     - Run 11, fast
     - Run 12, standard
     - Run 12, fast
   * - Setup, func and bist (slow)
     - +0.50 ns
     - +1.598 ns
     - +0.595 ns
     - +1.581 ns
     - +0.578 ns
   * - Lanes, operands unit, statistics unit, sequencer (slow)
     - +0.50 ns
     - +1.627, +1.636, +1.681, +1.799 ns
     - +0.624, +0.633, +0.678, +0.796 ns
     - +1.592, +1.595, +1.701, +1.651 ns
     - +0.589, +0.592, +0.698, +0.648 ns
   * - SRAM reads, A_DOUT to read register (slow)
     - +0.50 ns
     - +2.027 ns (PM)
     - +1.024 ns (PM)
     - +1.985 ns (FX2)
     - +0.982 ns (FX2)
   * - Enables from the sequencer and from the BIST engine (slow)
     - +0.50 ns
     - +4.105, +3.256 ns
     - +3.102, +2.253 ns
     - +4.183, +2.231 ns
     - +3.180, +1.228 ns
   * - Recovery, core reset (slow)
     - +0.50 ns
     - +1.712 ns
     - +0.709 ns
     - +1.703 ns
     - +0.700 ns
   * - Setup in shift with its port paths (slow)
     - port budgets
     - +1.557 ns
     - same
     - +1.557 ns
     - same
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.059 ns (shift), +0.089 ns (func, bist)
     - same
     - +0.044 ns (shift), +0.087 ns (func, bist)
     - same
   * - Sample inputs, setup and hold
     - 26.4 ns, 2 ns
     - +9.731, +2.445 ns
     - same
     - +9.516, +2.535 ns
     - same
   * - Sample outputs, setup and hold
     - 26.4 ns, 10 pF
     - +6.705, +2.406 ns
     - same
     - +7.341, +2.080 ns
     - same
   * - Ring ports, setup and hold
     - 40 ns
     - +19.362, +0.626 ns
     - same
     - +19.372, +0.624 ns
     - same
   * - Every port in shift, setup and hold
     - 40% of 40 ns
     - +1.556, +0.316 ns
     - same
     - +1.557, +0.290 ns
     - same
   * - smp_clk insertion at the 17 sample output registers (slow)
     - 2.075 ns
     - 2.228 to 2.260 ns, missed
     - same
     - 1.559 to 1.607 ns
     - same
   * - clk spread at the functional registers, slow and fast
     - 0.30 and 0.20 ns
     - 0.257 and 0.149 ns
     - same
     - 0.259 and 0.138 ns
     - same
   * - Clock slew at the register clock pins, every mode (typical)
     - 140 ps
     - 93.642 ps, 0 of 7,575 pins over
     - same
     - 94.191 ps, 0 of 7,575 pins over
     - same
   * - SRAM clock lead, least of the ten, fast and slow
     - 0.25 ns (fast)
     - 0.367 ns (PM), 0.878 ns (PM)
     - same
     - 0.327 ns (FX2), 0.919 ns (FX2)
     - same
   * - Hold buffers, all and on scan data inputs
     - 564
     - 272 and 33
     - same
     - 300 and 20
     - same
   * - Virus power (BIST march, typical)
     - 79.38 mW at 115 MHz
     - 79.07 mW
     - 89.37 mW
     - 79.10 mW
     - 89.40 mW
   * - Steady-state step (typical)
     - 47.79 mW at 115 MHz
     - 46.77 mW
     - 52.82 mW
     - 46.75 mW
     - 52.81 mW
   * - Drop of the virus, VDD and VSS, at 1 times
     - 19.2 mV
     - 5.88 and 4.96 mV
     - 6.64 and 5.60 mV
     - 5.88 and 4.96 mV
     - 6.64 and 5.60 mV
   * - Drop of the virus, VDD and VSS, at 1.25 times
     - 24 mV
     - 7.35 and 6.20 mV
     - 8.30 and 7.01 mV
     - 7.35 and 6.20 mV
     - 8.30 and 7.00 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 times
     - 19.2 mV
     - 3.84 and 3.09 mV
     - 4.33 and 3.49 mV
     - 3.85 and 3.25 mV
     - 4.35 and 3.67 mV
   * - Drop of the steady-state step, VDD and VSS, at 1.25 times
     - 24 mV
     - 4.80 and 3.87 mV
     - 5.42 and 4.37 mV
     - 4.81 and 4.06 mV
     - 5.43 and 4.59 mV
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 13 and 0
     - same
     - 10 and 0
     - same
   * - DRC (863 rules), LVS, antennas, density
     - clean
     - clean
     - clean
     - clean
     - clean
   * - Die, pads, pin shapes, grid and macro places
     - equal to 1.0's
     - equal (832 lines)
     - same
     - equal (832 lines)
     - same
   * - Cells (synthesis, without buffers and ties), outline goal
     - 66,000, 7,407,107 um2
     - 34,285, 7,407,107 um2
     - same
     - 34,285, 7,407,107 um2
     - same
   * - Utilization, placed, without and with the spares
     - 52%
     - 52.2% and 53.3%
     - same
     - 52.2% and 53.3%
     - same
   * - Farthest logic cell from a spare of each type, placed and final
     - 150 um
     - 138.7 and 138.7 um (nand2)
     - same
     - 138.7 and 138.7 um (nand2)
     - same
   * - Scan chains and lock-up latches
     - four of about equal length
     - 1,847 to 1,852 and 178
     - same
     - 1,847 to 1,852 and 178
     - same
   * - Faults of the gain limit flag caught by the bench
     - every one
     - 5 of 5
     - 5 of 5
     - 5 of 5
     - 5 of 5
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% (29 of 30, 1 equivalent) and 90% (18 of 20)
     - the same
     - 96.7% (29 of 30, 1 equivalent) and 90% (18 of 20)
     - the same
   * - Code coverage, lines and branches
     - 90% and 90%
     - 99.7% and 99.0%
     - the same
     - 99.7% and 99.0%
     - the same
   * - Step length
     - 4,791 and 5,416 cycles
     - 3,636 cycles
     - 3,636 cycles
     - 3,636 cycles
     - 3,636 cycles
   * - Clock network in the steady-state step (make clock-power)
     - stated
     - 6.763 of 46.55 mW (14.5%)
     - not measured
     - 6.763 of 46.54 mW (14.5%)
     - not measured

3 Sample clock insertion
========================

Run 11 (release 1.6) gave the sample clock's insertion at the 17 sample
output registers as 2.228 to 2.260 ns at the slow corner, against the
2.075 ns of the specification (section 6.1). The registers stand at their
pads along the north edge, from x = 520 to 1,980 um, while the sample tree
had its root beside the sample clock multiplexer near the centre of the
sample domain, so the clock ran from the pad in to the multiplexer
(0.78 ns) and out again through seven tree cells (1.08 ns). No project
check judged the figure, which was read from the clock report by hand.

3.1 Mend
--------

Commit 7890db6 gives the registers that launch a port group a clock of
their own. Before the trees are built, the clock tree stage takes, for each
entry of ``port_clock_groups`` (settings: the sample clock multiplexer and
``smp_out_*``), the registers that launch those ports, and moves their
clock pins to a copy of the multiplexer placed at the core edge beside the
clock pad's core pin. The copy's net is built as a tree of its own with the
sample and ring trees, so the 17 are balanced among themselves and not
against the rest of the sample domain. The copy shares the multiplexer's
select. Its test clock input stays open while the core tree is built, so
that the core tree gets no new sink, and is then fed by a buffer at the
multiplexer's output, so that in shift the 17 are clocked after the same
multiplexer as the rest of the sample domain.

The tree builder took the copy's clock input and the multiplexer's as two
sinks of one tree from the pad, and branched beside the multiplexer, so on
the first layout of the change the copy's clock ran from the pad to two
sg13g2_inv_16 about 900 um away and back (section 3.2). Commit fc4da4f
moves the copy's clock input up to the highest net of that tree with its
polarity, the root buffer's output beside the pad, and removes the tree
cells left without loads. In run 12 the path is the pad, the root
sg13g2_buf_16 beside it, the copy, and the copy's tree.

Commit d78be5d makes the clock report judge the figure: at the slow corner
it fails in func and bist when the sample clock reaches an output register
later than 2.075 ns, and ``make clock-report``, one of ``make signoff``'s
own checks, fails with it. Run on run 11's build, it failed with
"smp_clk insertion at the output registers 2.260 ns in func at
slow_1p08V_125C, above 2.075 ns".

3.2 Trials and the first start
------------------------------

Each trial ran the flow from synthesis to the ECO stage at 4 threads in a
build of its own, three side by side. T0, the flow of release 1.6 at 4
threads, gave run 11's ECO stage summary line for line, so a trial at 4
threads stands for the release flow at 8. Trials T1 to T4 were judged by the
clock report on their final database with the hand-off extraction, at both
corners, in func and shift.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Change
     - Result (slow corner unless named)
   * - T0
     - release 1.6's flow
     - ECO stage summary equal to run 11's
   * - T1
     - commit 7890db6: copy of the multiplexer with its own tree, test
       clock input fed from the multiplexer's output
     - insertion 1.790 to 1.815 ns; clk spread 0.251 ns, 0.143 ns fast;
       least SRAM lead 0.303 ns (FX2, fast); in shift the 17 at 2.492 to
       2.516 ns within clk's 2.092 to 2.516 ns
   * - T2
     - as T1, the test clock input fed from the multiplexer's own test
       clock net
     - insertion 1.782 to 1.799 ns; spread 0.243 and 0.136 ns; lead
       0.299 ns; not taken, since the feed loads a core tree net
   * - T3
     - as T1, with the copy's tree cells above its leaves moved beside the
       copy
     - insertion 1.484 to 1.856 ns, 0.37 ns apart across the bus; spread
       0.234 and 0.118 ns; lead 0.266 ns; not taken, since the latest
       register comes later than in T1 and the bus's bits no longer launch
       together
   * - T4
     - commit fc4da4f: as T1, with the copy's clock input at the root of
       the pad's tree
     - insertion 1.559 to 1.607 ns; spread 0.259 and 0.138 ns; lead
       0.327 ns; ring_clk 1.623 to 1.673 ns; in shift the 17 at 2.620 to
       2.669 ns, the latest of clk's 2.106 to 2.669 ns

Sign-off's groups structure, crossings, equiv, electrical, clocks, rtl and
gatesim passed on T1's layout, the last two in 1,018 and 1,059 s. A release
run of commit d23602b, which holds T1's flow, then ran from a fresh clone
at 8 threads (25 December, 22:49 UTC, 104 minutes). It built T1's layout,
ended in SIGNOFF PASS on both grades with the lock compared, and every own
check passed, with the insertion at 1.790 to 1.815 ns; setup +1.605 and
+0.602 ns, hold +0.072 ns, virus 79.00 and 89.29 mW, steady-state step
46.60 and 52.64 mW, clk spread 0.251 and 0.143 ns. Reading the clock path
of that layout showed the detour of the copy's clock input given in
section 3.1, so it was not released, and commit fc4da4f was made and laid
out as T4, whose ECO stage summary run 12 then gave line for line.

In T1 and run 12 the copy's tree has its root at the centre of the 17,
about 850 um east of the copy, so the western registers' clock runs east to
it and back. That route balances the bus, whose bits the board samples on
one edge; T3 removed it and made the eastern registers later.

3.3 Other port groups
---------------------

The clock report now lists the registers at each port group with their
clock arrival beside their domain's. On run 12 they give the figures below
at the slow corner in func.

.. code-block:: text

   registers at ports             count clock     min (ns)   max  domain min    max
   smp_out_* (launch)                17 smp_clk      1.559  1.607      1.559  2.002
   smp_in_* (capture)                18 smp_clk      1.799  2.002      1.559  2.002
   ring_dout ring_irq (launch)        2 ring_clk     1.631  1.673      1.623  1.673
   ring_din ring_sel_n (capture)     70 ring_clk     1.623  1.673      1.623  1.673

The sample inputs' 18 capture registers stand along the west edge and
arrive late in the sample domain; the inputs keep +9.516 ns of setup and
+2.535 ns of hold, no limit applies to their clock, and a later capture
clock helps hold. The ring domain is compact (82 registers, spread 0.050
ns) and its port registers arrive with it. The ring clock pad faces the FX1
and PM macros, which reach the core's east edge, so the root of its path to
the ring multiplexer stands in the north band about 245 um north of the
pad, and the route from there depends on the router: on d23602b's layout it
ran west round the macros and the ring domain took 1.836 to 1.885 ns, while
in run 12 it runs down the east edge and takes 1.623 to 1.673 ns. Neither
group has a limit on its clock, and their port slack is large, so neither
was changed (section 7).

4 Layout
========

Run 12 built the same layout as trial T4 of section 3.2: its ECO stage's
summary equals T4's line for line, and T4 ran at 4 threads where run 12 ran
at 8. The flow's stage summaries of run 12 are given below.

.. code-block:: text

   synthesis     34,285 cells without buffers and ties, 7,397 registers,
                 1,631 buffers, 2 ties
   clock trees   setup +0.058 ns slow, hold +0.057 ns fast (register paths)
   global route  10 gcells over the adjusted capacity, 0 over the physical
   ECO stage     cells made weaker                        2479
                 cells made stronger or faster            121
                 cells added                              194
                 nets routed again                        3950
                 register setup slack, slow (ns)          0.164 to 0.554
                 hold slack, fast (ns)                    0.111 to 0.052
                 core clock spread, slow (ns)             0.352 to 0.249
                 core clock spread, fast early (ns)       0.197 to 0.125
                 least SRAM clock lead, fast (ns)         0.261 to 0.327
                 clock nets over the slew aim             0 to 0
                 gcells over the adjusted capacity        2
                 router DRC markers                       0
   finishing     50,189 standard cells, 883,958 um2, 4,052,291 um of signal
                 wire, 0 DRC markers, 0 antenna violations

The stage summaries give -3.771 ns at the slow corner in the corner rows,
the port path from scan_en through its gate to scan_out under the layout's
constraints, which sign-off's shift mode gives +1.557 ns (run 11: -3.771
and +1.557 ns).

Sign-off's clocks check counts 35 port registers of smp_clk, the 17 output
and 18 input registers, and finds the farthest from the mean arrival
0.269 ns away at the slow corner, smp_out_data[4] at 1.443 ns against a
mean of 1.712 ns, within its 1.2207 ns. The output registers now come
earliest in the sample domain.

5 Power
=======

Sign-off's power check of each grade ran the BIST march of its own design
file, at 8.696 ns and at 7.692 ns, over windows of 58,957 to 93,737 ns and
58,957 to 89,725 ns, with 2,751.0 and 2,750.7 nJ in them. ``make
power-breakdown`` split both workloads of both grades by component beside
run 9's (release 1.4), the reference that the breakdown keeps, as below for
115 MHz.

.. code-block:: text

   component                                   cells  virus (mW)        step (mW)
                                          run 9 run 12  run 9 run 12    run 9 run 12
   Clock pads, roots and trees above gates  246    305  3.326  3.391    3.327  3.392
   SRAM clock feeds                          20     20  0.514  0.502    0.514  0.502
   Clock gates and gate copies              221    225  0.469  0.489    0.537  0.529
   Spare clock gates and their trees        158    191  0.130  0.179    0.130  0.179
   Balance buffers                          579    446  0.423  0.243    0.558  0.321
   Lock-up latches                          178    178  0.026  0.026    0.151  0.146
   Clock trees below the gates             1745   1745  0.481  0.457    1.974  1.875
   Hold buffers                             306    300  0.005  0.000    0.002  0.008
   Scan path                                 19    119  0.023  0.029    0.014  0.071
   Signal pads                               52     52  0.032  0.032    0.062  0.062
   Free-running registers                   732    733  2.980  2.987    3.438  3.433
   Registers behind a gate                 6664   6664  1.279  1.269   11.987 11.898
   Data logic                             32442  32583  1.613  1.633    9.617  9.616
   SRAM macros                               10     10 67.858 67.858   14.720 14.719
   All other rows                        136039 136325  0.001  0.001    0.001  0.001
   total                                 179411 179896 79.159 79.096   47.032 46.752

At 115 MHz the virus draws 79.10 mW, 0.03 mW above run 11 and 0.28 mW
below release 1.0's 79.38 mW, and the steady-state step 46.75 mW. The
sample output registers' own tree, the multiplexer copy and its test clock
feed are counted with the clock pads, roots and trees above the gates, which
draw 3.391 mW against run 11's 3.349 mW. At 130 MHz the virus draws
89.40 mW and the steady-state step 52.81 mW. Sign-off's static drop of the
virus lies at FX0 on VDD at both grades, and on VSS at a core tree buffer
in the north band's west at 115 MHz and at FX0 at 130 MHz. ``make
ir-maps`` drew the maps (runs/ir_virus_VDD.png, runs/ir_virus_VSS.png,
runs/ir_steady_VDD.png, runs/ir_steady_VSS.png at 115 MHz,
runs/ir_virus_130_VDD.png and runs/ir_virus_130_VSS.png at 130 MHz), and
gives 12.42 mA on average at each of the six core supply pads of a rail in
the fast grade's virus. ``make clock-power`` gives the clock network
6.763 mW of 46.54 mW in the steady-state step at 115 MHz (14.5%), and
``make shift-power`` 51.27 mW.

6 Stage wall times and continuous integration
=============================================

The stages of run 12 took the wall times below, from each stage's own timer
and, for the rest, from the times of the files that each part wrote. Both
grades' sign-off ran side by side with 7 jobs each, as did their
steady-state steps.

====================== ============ ============
Stage                  Run 11       Run 12
====================== ============ ============
Synthesis              8 s          8 s
Floorplan to placement 18 s         14 s
Clock trees            26 s         20 s
Global route           6 s          5 s
Detailed route         64 s         55 s
ECO stage              213 s        223 s
Finishing              9 s          10 s
GDS                    841 s        841 s
Views                  34 s         32 s
Sign-off               52 min       51 min (115 MHz),
                       (115 MHz),   51 min (130 MHz)
                       56 min
                       (130 MHz)
Steady-state IR        20 min       21 min
Own checks             9 min        9 min
All                    107 min      101 min
====================== ============ ============

``make test`` (the README's test command, run by the continuous
integration script) passed 17 of 17 steps in 731 s from a fresh clone of
fc4da4f with an empty home folder, its two sign-off steps taking 229 s and
222 s, within its aim of 20 minutes; at d23602b it had passed in
705 s. The tree of fc4da4f differs from the landing commit only in this
record, the README, the runs table, the documents and the recorded figures
and pictures.

``make signoff`` does not draw the layout picture, so the README's picture
was drawn after the run from run 12's final DEF by ``make picture`` in the
run's clone. The drop maps are those of ``make ir-maps`` in the run.

7 Not met or not checked
========================

Run 12 met every target, and ``tb/pending`` holds no row at fc4da4f, so
release 1.7 is signed off on both grades. No ECO or metal-only change was
made for it, so none is kept.

7.1 Weak points
---------------

* Hold in shift keeps +0.044 ns at the fast corner against the +0.03 ns
  target, from the input FIFO's tag to the sequencer's out_tag, a crossing
  from the sample domain that shift times on clk (run 11: +0.059 ns).
* The core clock's spread keeps 0.041 ns to its limit at the slow corner
  (0.259 ns). Run 11's trials showed that small changes elsewhere in the
  layout can move the balance's outcome past it.
* The fast grade keeps +0.578 ns of setup against the +0.50 ns kept for a
  later metal-only change, on the sequencer's write_zero to A_DIN[63] of
  FX3, and the lanes follow at +0.589 ns.
* Within the output registers' own tree the clock of the western registers
  runs east to the tree's root at the centre of the 17 and back, which
  keeps the bus balanced (section 3.2). The root is an sg13g2_inv_2 that the
  copy drives over about 850 um.
* In shift the 17 output registers are clocked last of all clk registers
  (2.620 to 2.669 ns at the slow corner), through the test clock feed from
  the sample multiplexer to the copy, and clk's spread in shift is
  0.563 ns (run 11: 0.487 ns). No limit applies in shift; hold there is
  repaired and checked by sign-off.
* The sample input registers and the ring clock keep the paths given in
  section 3.3, whose ring route depends on the router.
* The slew repair can still hand a net's SRAM feed, which may not be
  touched, to a buffer insertion and stop the clock tree stage, as seen on
  a trial of run 11. Run 12's layout did not meet the case.
* Carried from release 1.6: the ECO stage's own setup ended at its floor's
  margin (0.554 ns at 7.692 ns), the core reset is distributed by repair
  buffers (recovery +0.700 ns at 7.692 ns), synthesis keeps 0.30 ns of
  margin, the flow's summaries show -3.771 ns on the scan_en to scan_out
  port path, drivers that keep their size have slow edges inside the tree,
  the spare clock gate branches are weak, a sample reset shorter than 16
  clk periods is ruled out only by the specification, mutants 10, 93 and
  109 survive, the output pads are beyond their rating at 10 pF (DR-9) and
  the I/O supply is not analysed.

7.2 Not checked
---------------

* Trials T2 to T4 had no sign-off run; T1 had sign-off's groups structure,
  crossings, equiv, electrical, clocks, rtl and gatesim, and d23602b's
  first start the whole sign-off, on T1's layout.
* The steady-state step was run on the release layouts only.
* The ring clock's path was not changed, and judged only by the clock
  report's figures.
