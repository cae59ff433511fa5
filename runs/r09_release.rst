=======================================
Run 9: release 1.4
=======================================

Release 1.4 of Busia-ANC is commit f4b965a. Run 9 built the block from a
fresh clone of that commit with build/ linked to an empty folder, at 8
threads, by ``make signoff SIGNOFF_ARGS=--record``. The clone stood beside
the folder that holds the lock, so sign-off's lock check applied, where run
8's clone stood where the lock is not found. Release 1.4 is a full-layer
revision of release 1.3 with the function, register map and ID (24'hA4C002),
the die, pads, pin shapes, grid and macro places unchanged. It splits the
statistics unit's gain update over one more phase, so that the gain no longer
computes through the channel multiplexers, and holds a clock slew aim of
0.15 ns at the slow corner at every stage of the flow that changes a clock
tree. The run made synthesis to GDS, the hand-off views, the whole sign-off
run with the five faults of the gain limit flag, the steady-state step's
power and drop, the project's own checks and the power breakdown of both
workloads, in 118 minutes.

1 Verdict
=========

Sign-off ended in SIGNOFF PASS on busia_anc, with every check passing or not
applicable, and compared the lock. Its lock check found none of the 32
locked files missing or changed, no pending row off the locked list and every
locked limits file included. ``make signoff`` then ran the steady-state step
and the project's own checks, which all passed, and exited with 0 after
7,065 s. The lines below are from the end of the sign-off run and from its
report.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       21 of 21 items passed, 576 s
   PASS  slack        63 of 63 items passed, 369 s
   SIGNOFF PASS busia_anc: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup/func/slow_1p08V_125C  pass  0.63327 ns (at least 0),
       u_core/u_lanes/g_lane[4].u_lane/u_operands/q[15]$_DFF_PN0_/Q to
       u_core/u_lanes/g_lane[4].u_lane/u_partial/q[62]$_DFF_PN0_/D
   slew/func/typ_1p20V_25C     pass  89.651 ps (at most 150),
       u_core/u_lanes/g_lane[1].u_lane/u_partial/q[20]$_DFF_PN0_/CLK; 0 of 7574 pins over

``tb/pending`` holds no row at f4b965a, and every target of section 2 is met.
Release 1.4 (f4b965a) is therefore signed off. The layout of run 9 equals that
of attempt I4 (section 6) in every figure that both report, from the flow's
stage summaries to sign-off's slack, slew and virus power.

2 Figures
=========

Each target of release 1.4 is given below with run 9's figure beside release
1.3's (run 8, commit 727079f) and release 1.0's (run 4, commit eaf0dc8). Slack
and power are sign-off's, setup at the slow corner and hold at the fast one.
Port slack, spread, insertion and SRAM leads are those of the clock report on
the final database with the hand-off parasitics, in func unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Figure
     - Limit
     - Run 4 (1.0)
     - Run 8 (1.3)
     - Run 9 (1.4)
   * - Setup, func and bist (slow)
     - +0.50 ns
     - +1.336 ns
     - +0.442 ns
     - +0.633 ns
   * - Gain update, worst over the layouts of the final RTL (slow)
     - +0.50 ns
     - not listed
     - +0.442 ns
     - +1.640 ns (I1)
   * - Setup in shift with its port paths (slow)
     - port budgets
     - +15.645 ns
     - +1.215 ns
     - +1.579 ns
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.081 ns
     - +0.054 ns
     - +0.070 ns
   * - Sample inputs, setup and hold
     - 26.4 ns, 2 ns
     - +10.267, +2.692 ns
     - +9.880, +2.538 ns
     - +9.608, +2.600 ns
   * - Sample outputs, setup and hold
     - 26.4 ns, 10 pF
     - +6.795, +2.283 ns
     - +6.649, +2.273 ns
     - +6.799, +2.287 ns
   * - Ring ports, setup and hold
     - 40 ns
     - +19.108, +0.526 ns
     - +18.896, +0.635 ns
     - +19.095, +0.601 ns
   * - Every port in shift, setup and hold
     - 40% of 40 ns
     - +12.706, +0.210 ns
     - +1.215, +0.310 ns
     - +1.579, +0.271 ns
   * - smp_clk insertion at the 17 sample output registers (slow)
     - 2.075 ns
     - 2.002 to 2.054 ns
     - 1.849 to 1.975 ns
     - 1.666 to 1.976 ns
   * - clk spread at the functional registers, slow and fast
     - 0.30 and 0.20 ns
     - 0.456 and 0.300 ns
     - 0.265 and 0.158 ns
     - 0.274 and 0.175 ns
   * - Clock slew at the register clock pins, every mode (typical)
     - 150 ps, 140 ps for 1.4
     - met
     - 168.43 ps, 8 of 7,506 pins over
     - 89.651 ps, 0 of 7,574 pins over
   * - Sign-off's clocks check, every mode
     - pass
     - pass
     - fail (slew)
     - pass
   * - SRAM clock lead, least of the ten (fast)
     - 0.25 ns
     - 0.12 ns (tree-stage estimate)
     - 0.371 ns (FX0)
     - 0.317 ns (FX2)
   * - Hold buffers, all and on scan data inputs
     - 564
     - 1,129 and 587
     - 219 and 26
     - 306 and 26
   * - Virus power (BIST march, typical)
     - 79.38 mW
     - 79.38 mW
     - 78.95 mW
     - 79.16 mW
   * - Steady-state step (typical)
     - 47.79 mW
     - 47.79 mW
     - 46.52 mW
     - 47.03 mW
   * - Drop of the virus, VDD and VSS, at 1 times
     - 19.2 mV
     - 5.98 and 5.05 mV
     - 5.87 and 5.01 mV
     - 5.84 and 5.00 mV
   * - Drop of the virus, VDD and VSS, at 1.25 times
     - 24 mV
     - 7.47 and 6.31 mV
     - 7.33 and 6.27 mV
     - 7.30 and 6.24 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 times
     - 19.2 mV
     - 3.99 and 3.14 mV
     - 3.61 and 3.10 mV
     - 4.43 and 3.40 mV
   * - Drop of the steady-state step, VDD and VSS, at 1.25 times
     - 24 mV
     - 4.98 and 3.92 mV
     - 4.52 and 3.87 mV
     - 5.54 and 4.25 mV
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 4 and 0
     - 9 and 0
     - 22 and 0
   * - DRC (863 rules), LVS, antennas, density
     - clean
     - clean
     - clean
     - clean
   * - Die, pads, pin shapes, grid and macro places
     - equal to 1.0's
     - reference
     - equal (832 lines)
     - equal (832 lines)
   * - Cells (synthesis, without buffers and ties), outline goal
     - 66,000, 7,407,107 um2
     - 33,989, 7,407,107 um2
     - 33,831, 7,407,107 um2
     - 34,076, 7,407,107 um2
   * - Utilization, placed, without and with the spares
     - 52%
     - 51.8%
     - 52.0% and 53.2%
     - 52.1% and 53.2%
   * - Farthest logic cell from a spare of each type, placed and final
     - 150 um
     - no spares
     - 140.1 um
     - 149.9 and 149.0 um (nand2)
   * - Scan chains and lock-up latches
     - four, within one register
     - 1,832, 1,831, 1,832, 1,831 and 4
     - 1,832 each and 178
     - 1,849 each and 178
   * - Faults of the gain limit flag caught by the bench
     - every one
     - none listed
     - 5 of 5
     - 5 of 5
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90%
     - 96.7% and 90%
     - 96.7% (29 of 30, 1 equivalent) and 90% (18 of 20)
   * - Code coverage, lines and branches
     - 90% and 90%
     - 99.7% and 98.7%
     - 99.7% and 98.9%
     - 99.7% and 99.0%
   * - Step length, for 24 kHz
     - 4,791 cycles
     - 3,636 cycles
     - 3,636 cycles
     - 3,636 cycles
   * - Clock network in the steady-state step (``make clock-power``)
     - stated
     - 6.094 of 47.57 mW (12.8%)
     - 6.535 of 46.30 mW (14.1%)
     - 7.008 of 46.82 mW (15.0%)

The shift row gives the scan_out port path of the clock report, as run 8's
record did. Sign-off's own worst setup item in shift runs from rst_n into the
frame gate of the probe unit, +13.748 ns. The spread of the sample clock is
0.339 ns at the slow corner and that of the ring clock 0.024 ns, and the
spread of clk in shift, where every register is clocked, 0.380 and 0.194 ns.
On the final database the cells and macros fill 53.0% of the core and 54.2%
with the spares, which the floorplan check notes and does not judge. The
clock-power figure comes from OpenROAD's power report on the steady-state
step's activity, which gives 46.82 mW where sign-off gives 47.03 mW.

The gain update's slack was read on every layout of the final RTL. Sign-off's
report of run 9 lists it in func and bist at the slow corner
(``signoff/timing/func/slow_1p08V_125C/sta.tsv``, the setup ends at
``u_stats/gain``), and the attempts were judged in the same way (section 6).

=========== ==================================================== ============
Layout      Worst path into ``u_core/u_probe/u_stats/gain``        Slack (ns)
=========== ==================================================== ============
I1          ``g_step_q[1]`` to ``gain[32]``                      +1.640
I4          ``g_step_q[0]`` to ``gain[0]``                       +1.713
Run 9       ``g_step_q[0]`` to ``gain[0]``                       +1.713
=========== ==================================================== ============

The worst of them, +1.640 ns on I1, keeps 1.14 ns above the +0.50 ns target,
so the margin no longer rests on one placement. The gain update is no longer
the worst path of the statistics unit, which is the Pf update from
``high_q[0]`` to ``pf[63]`` at +1.240 ns in run 9, nor of the block. The
worst path of run 9 lies in lane 4, from its operand register to its partial
sum, at +0.633 ns.

3 Diagnosis
===========

Both misses of run 8 were diagnosed on run 8's final layout before any fix,
the gain update with ``make gain-path`` and the clock slew with ``make
clock-slew``. Each script times the final DEF in OpenROAD with the hand-off
parasitics, so that both give sign-off's figures on run 8's worst path and
worst pin.

3.1 Gain update
---------------

The path runs from ``u_core/u_probe/u_stats/channel_q`` on the free core clock
to ``u_core/u_probe/u_stats/gain`` behind the unit's work gate. The table
below compares the worst such path of run 8 with that of release 1.2 (run 7,
commit f34daca), at the slow corner in func with propagated clocks. The slack
at each stage comes from the same script on that stage's database, on the
flow's own extraction for the routed stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 7 (1.2)
     - Run 8 (1.3)
   * - Path
     - ``channel_q[1]`` to ``gain[54]``
     - ``channel_q[0]`` to ``gain[30]``
   * - Slack, final (ns)
     - +1.4241
     - +0.4418
   * - Logic levels (of them buffers and inverters)
     - 44 (10)
     - 57 (20)
   * - Clock to Q, cell delay after it, wire delay (ns)
     - 0.4174, 6.1908, 0.0342
     - 0.3726, 7.1777, 0.0913
   * - Loads of ``channel_q[0]`` and ``[1]`` (through buffers)
     - 3 (8) and 4 (7)
     - 1 (8) and 1 (7)
   * - Loads of each net of the selected pe, pf and gain operands
     - 1 to 3, 1 to 3 and 1 to 5
     - 1 to 3, 1 to 3 and 1 to 4
   * - Half perimeter of the path's nets (um)
     - 870
     - 1,662
   * - Box of the path's cells, of the unit's registers (um)
     - 138.7 x 94.5, 432.5 x 635.0
     - 173.3 x 113.4, 572.4 x 786.2
   * - Launch arrival late, capture arrival early (ns)
     - 2.2584, 2.0480
     - 2.2122, 2.0366
   * - Reconvergence credit, launch less capture less credit (ns)
     - 0.2068, +0.0036
     - 0.1420, +0.0336
   * - Launch branch below the common pin
     - 3 tree buffers, none resized, no balance buffer
     - 8 tree cells, none resized, no balance buffer
   * - Capture branch below the common pin
     - ``u_cell_copy1``, 2 balance buffers of the tree stage, 4 inverters
     - ``u_cell_copy3``, 9 tree cells, 4 made weaker by the ECO stage
   * - Slack at synthesis and placement (ns)
     - +2.458, +1.529 (release 1.1 netlist)
     - +2.043, +1.356
   * - Slack after clock tree, global route, detailed route (ns)
     - +1.631, +1.628, +1.553
     - +0.995, +0.387, +0.332

The clock side does not set the slack. Launch less capture less credit costs
run 8 only 0.03 ns more than release 1.2, neither branch holds a balance
buffer, and the capture arrives 0.01 ns earlier. The 0.98 ns between the two
layouts is 0.99 ns more cell delay and 0.06 ns more wire delay, less 0.05 ns
of setup time. About 0.2 ns of it comes from synthesis at the fold
(0f3808a), whose RTL forms ``gain_held`` from the limit compare, so that the
compare lies on the worst path with four loads. The fold's netlist is 0.20
ns slower there than release 1.1's at synthesis and 0.22 ns after placement.
The rest was lost after placement on the later flows. In run 8 the clock
tree stage took 0.36 ns, its repair adding 119 buffers and inverters to the
gain cone, and the global-route stage 0.61 ns, where repair added 110 fanout
buffers in the unit's box and the path's nets grew from 1,184 to 1,650 um.
Logic depth from synthesis and what the later stages did to the path's cells
set the slack together, so the fix shortens the logic in the RTL.

3.2 Clock slew
--------------

The typical figures come from a session of ``make clock-slew`` at the typical
corner on the hand-off parasitics, not from sign-off's clocks report, which
gives only the worst pin and the count. The session gives sign-off's 168.43
ps at ``u_core/u_seq/mem_addr[30]`` and 8 of 7,506 register clock pins over
150 ps. Of the 2,744 clock nets, 91 exceed the flow's aim of 0.15 ns at the
slow corner and 54 of them 150 ps at the typical corner. Three are the clock
ports, whose slew is set by the board's driving cell. Of the 39 nets of the
core that carry a clock, 31 are tree nets (20 drivers chosen by the clock
tree stage, 3 by the routed branch balance, 8 by the ECO stage), 4 SRAM
feeds, 2 pad nets and 2 clock multiplexer outputs. The table gives the nets
over 150 ps at the typical corner, the leaves that a later stage made weaker,
one net of each fixed-size kind and the worst spare gate branch.

.. list-table::
   :header-rows: 1
   :widths: 24 22 6 8 8 8 7 17

   * - Net
     - Driver
     - Pins
     - Wire (um)
     - Slow (ns)
     - Typical (ps)
     - Ratio
     - Driver chosen by
   * - ``clknet_sram_414449``
     - sg13g2_buf_16, SRAM feed
     - 2
     - 2,627.6
     - 0.4998
     - 419.0
     - 0.838
     - clock tree
   * - ``clknet_sram_214447``
     - sg13g2_buf_16, SRAM feed
     - 2
     - 1,905.1
     - 0.3417
     - 284.5
     - 0.833
     - clock tree
   * - ``clknet_leaf_72__00613_``
     - sg13g2_buf_2
     - 9
     - 505.4
     - 0.2745
     - 168.4
     - 0.614
     - branch balance, routed
   * - ``clknet_7_1__f__00613_``
     - sg13g2_buf_16
     - 5
     - 1,430.3
     - 0.2086
     - 169.7
     - 0.814
     - clock tree
   * - ``clknet_leaf_119__00613_``
     - sg13g2_buf_4
     - 9
     - 728.6
     - 0.2047
     - 127.3
     - 0.621
     - branch balance, routed
   * - ``clknet_leaf_113__00613_``
     - sg13g2_buf_4
     - 9
     - 747.1
     - 0.1996
     - 123.7
     - 0.619
     - branch balance, routed
   * - ``_00613_``
     - ``u_pad_clk``, pad
     - 4
     - 52.9
     - 0.1964
     - 129.0
     - 0.657
     - netlist, fixed
   * - ``clknet_leaf_171__00613_``
     - sg13g2_buf_2
     - 9
     - 242.8
     - 0.1880
     - 117.6
     - 0.626
     - ECO stage
   * - ``clknet_4_1_0__00613_``
     - sg13g2_inv_16
     - 6
     - 937.3
     - 0.1857
     - 158.5
     - 0.854
     - clock tree
   * - ``_00649_``
     - sg13g2_mux2_2, smp_clk multiplexer
     - 4
     - 361.9
     - 0.1830
     - 111.8
     - 0.611
     - netlist, fixed
   * - ``clknet_2_0__f_spare_gate_r35_clk``
     - sg13g2_buf_1, spare gate branch
     - 3
     - 1,046.7
     - 0.8393
     - 492.9
     -
     - ECO stage

Only ``clknet_leaf_72__00613_`` puts register clock pins over sign-off's
limit. The routed branch balance gave that leaf an sg13g2_buf_2 in place of
its sg13g2_buf_4 without a slew check, and the ECO stage's clock resizing
kept any slew that was already over its aim. The clock tree stage and the
ECO stage also chose leaf drivers that leave their nets over the aim, so every
stage that chooses a tree cell needs the check, not the routed balance
alone. Over the 7,506 register clock pins the ratio of typical to slow slew
lies between 0.597 and 0.757 (median 0.652), so a pin at the aim sees at most
114 ps at the typical corner. On long nets the ratio reaches 0.854, which is
why the SRAM feeds and the upper tree are judged against sign-off's limit
rather than through the ratio. The two SRAM feeds over 150 ps are driven by
sg13g2_buf_16, the kit's strongest buffer, and end at the SRAM's own pin
buffer, not at a register.

The 49 nets of spare clock gate branches were made weaker by the ECO stage
down to sg13g2_inv_1 and sg13g2_buf_1, which treated them as data cells
because their gates are tied off. They carry no clock today.

4 Setup fix
===========

4.1 RTL change
--------------

The gain update was split in the statistics unit after the freeze, for the
reason given by run 8's path report (+0.4418 ns from ``channel_q[0]`` to
``gain[30]``, 57 levels, 7.18 ns of cell delay in the 8.695 ns period). The
RTL freeze point moves from 986d580 to 20f80d8 (specification, section 9).
The three commits below make the change.

=========== ==============================================================
Commit      Change
=========== ==============================================================
77cf895     New phase OPERANDS after POWER_F registers Pe, the new Pf and
            the channel's gain (``pe_operand_q``, ``pf_operand_q``,
            ``gain_operand_q``) on the work clock, and GAIN computes from
            them. 55 cycles a channel in place of 54.
8fdfa07     Both gain steps are formed with their bounds at once, and the
            compare of the powers only selects between them.
20f80d8     The old power of the smoothed-power update comes from a
            register ``power_old``, loaded with Pe in LOAD_E and with Pf in
            POWER_E, neither written before its own update. No phase added.
=========== ==============================================================

The operands are registered after POWER_F because Pf is written at the end of
that phase and GAIN reads the new value. A copy of the RTL that loads the
operands in POWER_F fails the normal, bist and reset_min runs of the bench,
the first on model frame 2 of case ``normal`` with the line below. The gain
limit case (identify) passes on that copy, because it drives fS or e to zero.

.. code-block:: text

   slot of mark 3845: a[0] = 0f90, expected 1375 (model frame 2)

``gain_held`` is still formed in the cycle of the gain write, since the
locked bench requires FLAGS[4] to be set in that cycle. In 8fdfa07 the gain
limit reads ``below ? (G_MIN > G_MAX) : above``, which is the floor followed
by the ceiling of before. A one-off proof in Yosys of that unit against the
unit of 77cf895 proved all 657 compare points, and a copy that took
``G_MIN >= G_MAX`` as the crossing was seen to fail it.

The path gained at each step, as the table below gives. Synthesis times with
ideal clocks in its own timer, and placement in the flow's timing, also with
ideal clocks.

=================== ================= ================= ================= =================
Figure              Run 8 RTL         77cf895           8fdfa07           20f80d8
=================== ================= ================= ================= =================
Gain, synthesis     -1.408 ns, 42     -1.071 ns, 38     not recorded      not recorded
                    cells             cells
Gain, placement     +1.359 ns, 47     +1.698 ns, 38     +1.900 ns, 34     +2.083 ns
                    levels            levels            levels
Pe and Pf update,   not recorded      +1.514 ns         not recorded      +1.859 and
placement                                                                 +1.896 ns
=================== ================= ================= ================= =================

At 77cf895 the power update had become the unit's worst path, which 20f80d8
took off the channel multiplexers as well. The RTL has 7,396 registers, 68
more than release 1.3 (the operand registers, ``power_old`` and a strobe),
in four chains with 178 lock-up latches.

4.2 Update timing
-----------------

The statistics update starts at the end of the step and takes four channels
of 55 cycles, where it took 54. The sequencer takes no frame while it is
busy, and the bench asserts that no frame starts during an update. The
intervals below were measured in all twelve bench runs in the four-state
simulator with a monitor kept outside the bench, and agree with the phase
count. They are in core cycles from the last word of a frame.

================================== ================ ================
Interval                           1.3 (54 cycles)  1.4 (55 cycles)
================================== ================ ================
Step end to update end             217              221
Last word to step end              3,645.1          3,645.1
Last word to last gain write       3,845.1          3,849.1
Last word to update end            3,862.1          3,866.1
Update end to the FLAGS read       988.9            984.9
Update end to next step, workload  939.1            935.1
================================== ================ ================

The locked bench reads FLAGS 4,851 cycles after a frame's last word, and the
update ends 984.9 cycles before that read. With frames at the real rate of
4,791.7 cycles, the update ends 925.6 cycles before the next frame's last
word. In the marks and reset_sample runs, frames wait during an update, and
the next step starts 2 cycles after it ends.

4.3 Proof base, faults and mutants
----------------------------------

``make equiv-rtl`` proves the RTL equal to a base of 0f3808a's files, which
pinned the statistics unit to 0f3808a's file as well. The base list now takes
the statistics unit from the commit that changes it (``EQUIV_RTL_STATS``,
20f80d8 since f73d691) and every other file from 0f3808a, and ``make
equiv-rtl-list`` names both commits in the list's header. A base made by
taking the gates out of the new RTL would copy the enables that the proof
checks, so it is not used. On the final RTL both proofs give EQUIVALENT, and
``make equiv-rtl-fault`` still fails its missing answer load (exit 1).

The event's fault patch edits the line of ``gain_held``, which the split
moved. Its hunk stands at line 339 since f73d691 and applies with no offset.
On the final RTL, sign-off's bench, faults and mutants checks (``--only
bench,faults,mutants``) gave the figures below.

================================ =============================================
Item                             Final RTL (20f80d8)
================================ =============================================
Bench                            17 of 17 items, 12 runs and 5 faults caught
Mutants, control draw            90.0%, survivors 93 and 108
Mutants, all                     93.3%, survivor 10
New control mutant 91            ``load_operands_q`` inverted as the operand
                                 load, caught by normal
``make bench``, four-state       12 of 12 runs pass
================================ =============================================

No new mutant survives. Survivors 93 and 108 are run 8's 92 and 107 under
new numbers (test plan, section 6).

5 Clock slew fix
================

The flow holds every clock net whose driver it may size to 0.15 ns at the
slow corner at each load (specification, section 6.1). The aim was not
loosened. A repair aims at 0.14 ns, which leaves 0.01 ns for the nets that
are routed again. Nets of drivers that keep their size (clock gates, clock
multiplexers, pads and SRAM feeds) are judged against sign-off's 150 ps at
register and macro clock pins and the library's 2.51 ns elsewhere, with the
slow slew standing in for the typical one. The clock tree, route, ECO and
finishing stages end with that check and fail naming every net over its
bound. The check's own fault target, ``make clock-slew-fault``, weakens
``clknet_leaf_153__00613_`` from sg13g2_buf_4 to sg13g2_buf_1 (0.137 to
0.466 ns), and the check failed on that net. ``make signoff`` runs it.

The repair runs before each branch balance round. The balance keeps the same
bound, so that a leaf takes the weaker buffer, a branch is raised and a
driver is made stronger only where the nets stay within it, and a delay
buffer that ends above it is made stronger. The ECO stage's tree resizing
keeps its nets within the target instead of within the slew that they had,
and the stage repairs its clock nets before its last balance and hold
repair, so that both see the final tree. Loads that no driver reaches
within the aim are taken by a copy of their driver (cab672d), which keeps
their stage count, and a driver is made stronger for a late branch only
where every register below it is late too.

The ratio of typical to slow slew was read twice on run 8's layout, at the
7,506 register clock pins in the typical session of section 3.2 (0.597 to
0.757) and at the 7,516 register and macro clock pins with sign-off's typical
corner (0.57 to 0.75, median 0.63, 95th percentile 0.65). The aim of 0.15 ns
therefore keeps a register clock pin at about 112 to 114 ps at the typical
corner, within the 140 ps that release 1.4 keeps for a later metal-only
change that loads a leaf.

6 Attempts
==========

Every attempt was judged on its finished layout after the ECO stage, by
sign-off with ``--only timing,clocks`` and its own output folder, and by
sign-off's power check where the tree changed. A layout that did not finish
was not judged. The attempts A1 to A5 had release 1.3's RTL (727079f's
function) with the slew fix in a separate build, and I1 to I4 the split
statistics unit. The ECO stage's own figures are given before and after the
stage, setup at the flow's register ends. Sign-off's figures are those of the
finished layout, beside run 8's in the first row.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 24 18

   * - Attempt
     - Change
     - ECO stage (flow)
     - Sign-off
     - Verdict
   * - Run 8 (727079f)
     - release 1.3
     - setup 0.332 to 0.388, hold 0.109 to 0.051, spread 0.207 to 0.279
       and 0.093 to 0.147
     - setup +0.442, gain path +0.442, hold +0.054, slew 168.43 ps (8 of
       7,506 over), virus 78.952 mW
     - reference
   * - A1 (not committed)
     - far loads moved halfway to their driver
     - not reached, route stage's slew check failed on
       ``clknet_7_1__f`` 0.228 ns and ``clknet_8_5__f`` 0.192 ns
     - not judged
     - dropped, the move carried the driver across a macro row
   * - A2 (not committed)
     - a buffer halfway along the global route, once per stage
     - not reached, route check failed on the new buffer's net at
       0.152 ns
     - not judged
     - dropped
   * - A3 (not committed)
     - a buffer once per repair
     - setup 0.642 to 0.524
     - setup +0.610, gain path +0.625, hold +0.088, slew 92.1 ps (0 over),
       virus 79.378 mW
     - rejected for power
   * - A4 (e090d31)
     - slew fix as committed, far loads on a buffer halfway along the
       route or on a copy of the driver above 256 registers
     - stopped at its setup floor, 0.4997 against 0.50
     - not judged
     - fixed by 8ee9994
   * - A5 (8ee9994)
     - late paths repaired again before each balance round
     - setup 0.647 to 0.563, hold 0.107 to 0.064, spread 0.151 to 0.247
       and 0.084 to 0.094
     - setup +0.639, gain path +0.668, hold +0.064, slew 92.1 ps (0 of
       7,506 over), virus 79.018 mW, step 46.657 mW
     - kept
   * - I1 (flow of 25de3b6)
     - split statistics unit, no slew fix
     - setup 0.668 to 0.575, hold 0.112 to 0.079, spread 0.256 to 0.198
       and 0.183 to 0.179
     - setup +0.731, gain path +1.640, hold +0.079, clocks failed with
       156.31 ps (10 of 7,574 over)
     - slew fails, as without the fix
   * - I2 (d18d1bb)
     - split unit and slew fix
     - stopped on its fast spread, 0.152 to 0.214 (slow 0.339 to 0.365)
     - not judged
     - cause found in I3
   * - I3 (trial)
     - I2 and the ``late_below`` guard
     - stopped on its fast spread, 0.149 to 0.184 (slow 0.335 to 0.333)
     - not judged
     - fixed by cab672d
   * - I4 (cab672d)
     - copies of the driver for far loads
     - setup 0.511 to 0.543, hold 0.110 to 0.070, spread 0.244 to 0.276
       and 0.127 to 0.159, SRAM lead 0.244 to 0.321
     - setup +0.633, gain path +1.713, hold +0.070, slew 89.651 ps (0 of
       7,574 over), virus 79.159 mW
     - kept, released as f4b965a

Slack and spread (slow, then fast) are in ns, and the ECO stage's figures are
those of its own summary.

A1 moved a far load's buffer halfway towards its driver, which on two nets
carried the driver across a macro row and left them above the aim after
routing. A2 put a buffer halfway along the global route, and the route stage
failed on the new buffer's own net. A3 passed every stage and sign-off, with
its setup and gain path above +0.50 ns, but one far-load buffer put 4,342
registers one stage later, and the routed balance then inserted 497 delay
buffers (73 in run 8), which took the virus to 79.378 mW, 0.002 mW inside the
limit. It was rejected for power.

A4 stopped the ECO stage at its setup floor. The worst path was the gain
update from ``channel_q[1]`` to ``gain[34]``, +0.996 ns before the stage and
+0.4997 ns after it, with its clock arrivals unchanged (launch 4.340 to 4.344
ns, capture 3.912 to 3.917 ns). The stage's data recovery had weakened its
cells down to the 0.55 ns margin on the old wires, and their new wires took
the rest. The floor of 0.50 ns stays. Since 8ee9994 the stage repairs late
paths again on the extracted wires at the start of each balance round, and
A5 finished with every stage passing.

I1 put the split statistics unit on the flow before the slew fix. Its gain
path came out at +1.640 ns (``g_step_q[1]`` to ``gain[32]``) and the
statistics unit's worst at +1.461 ns (``power_old[0]`` to ``pf[15]``), while
the clocks check failed on clock slew, as expected without the fix. With the
fix (I2), the ECO stage stopped on its fast spread, and the balance on the
routed layout had left 0.339 ns. I3 added the guard that makes a driver
stronger for a late branch only where every register below it is late, and
stopped again. Probes in the route stage of I3 found the cause. The slew
repair's far-load buffer ``clkbuf_slew18237`` in front of ``clkbuf_7_5__f``
had put leaves 144 to 149, which clock frame and memory address registers of
the sequencer, one stage later, 0.23, 0.18 and 0.15 ns late in the three
routed balance rounds, and the slew target and the setup margin held back
every raise and stronger driver that could have brought them in. In I4 the
far loads are taken by a copy of their driver, which keeps their stage
count, and every stage passed. Its ECO stage ended at 0.543 ns of flow setup
against its floor of 0.50 ns, so the floor did not bind on the split RTL.
I4's sign-off figures gave the release commit, which adds only the empty
pending list.

7 Power breakdown
=================

``make signoff`` now breaks down both power runs of the release layout by
component with ``make power-breakdown``, sign-off's virus run into
``build/power_breakdown/virus.tsv`` and the steady-state step into
``steady.tsv``. The rows are those of run 8's record, section 3, and each
column adds up to sign-off's power_mw of its run. Run 8's virus column comes
from the same target run after run 8 on its release build, whose make signoff
did not yet call it. The table gives the rows in mW, with the cells of each.

.. list-table::
   :header-rows: 1
   :widths: 32 9 9 10 10 10 10

   * - Component
     - Cells run 8
     - Cells run 9
     - Virus run 8
     - Virus run 9
     - Virus change
     - Step run 9
   * - Clock pads, roots and trees above the gates
     - 267
     - 246
     - 3.321
     - 3.326
     - +0.005
     - 3.327
   * - SRAM clock feeds
     - 20
     - 20
     - 0.456
     - 0.514
     - +0.058
     - 0.514
   * - Clock gates and gate copies
     - 216
     - 221
     - 0.466
     - 0.469
     - +0.003
     - 0.537
   * - Spare clock gates and their trees
     - 146
     - 158
     - 0.129
     - 0.130
     - +0.001
     - 0.130
   * - Balance buffers
     - 347
     - 579
     - 0.276
     - 0.423
     - +0.146
     - 0.558
   * - Lock-up latches
     - 178
     - 178
     - 0.025
     - 0.026
     - +0.001
     - 0.151
   * - Clock trees below the gates
     - 1,745
     - 1,745
     - 0.440
     - 0.481
     - +0.041
     - 1.974
   * - Hold buffers
     - 219
     - 306
     - 0.002
     - 0.005
     - +0.003
     - 0.002
   * - Scan path
     - 164
     - 19
     - 0.026
     - 0.023
     - -0.003
     - 0.014
   * - Signal pads
     - 52
     - 52
     - 0.032
     - 0.032
     - 0.000
     - 0.062
   * - Free-running registers
     - 727
     - 732
     - 2.941
     - 2.980
     - +0.039
     - 3.438
   * - Registers behind a gate
     - 6,601
     - 6,664
     - 1.273
     - 1.279
     - +0.005
     - 11.987
   * - Data logic
     - 32,825
     - 32,442
     - 1.706
     - 1.613
     - -0.093
     - 9.617
   * - SRAM macros
     - 10
     - 10
     - 67.858
     - 67.858
     - +0.000
     - 14.720
   * - All other rows
     - 136,018
     - 136,039
     - 0.001
     - 0.001
     - +0.000
     - 0.001
   * - Total, equal to sign-off's power_mw
     - 179,535
     - 179,411
     - 78.952
     - 79.159
     - +0.207
     - 47.032

The virus rose by 0.207 mW from run 8 and stays 0.22 mW below release 1.0's
79.38 mW. The balance buffers carry most of the rise (579 against 347 cells,
+0.146 mW), followed by the SRAM clock feeds (+0.058 mW) and the clock trees
below the gates (+0.041 mW), while the data logic fell by 0.093 mW. Of the
68 new registers, 63 stand behind a clock gate, and the registers of both
kinds together add 0.045 mW. The steady-state step
drew 47.03 mW, 0.51 mW more than run 8's 46.52 mW and 0.76 mW below release
1.0's 47.79 mW. Its breakdown for run 8 was not made, so the step's rise is
not split by component here.

8 Stage wall times
==================

The stages took the wall times below, from each stage's own timer and, for
the sign-off part, from the times of the files that each step wrote.

====================== ============ ============
Stage                  Run 8        Run 9
====================== ============ ============
Synthesis              8 s          7 s
Floorplan to placement 12 s         13 s
Clock trees            18 s         24 s
Global route           6 s          9 s
Detailed route         54 s         77 s
ECO stage              171 s        191 s
Finishing              10 s         10 s
GDS                    881 s        1,036 s
Views                  29 s         44 s
Sign-off               50 min       64 min
Steady-state IR        20 min       23 min
Own checks             6 min        7 min
Power breakdown        none         1 min
All                    96 min       118 min
====================== ============ ============

Most steps of run 9 took longer than in run 8 on the same machine, which
was shared during the run (the continuous integration steps ran beside it in
its first ten minutes), and sign-off's DRC alone took 3,708 s against 2,925
s. The layout from synthesis to the final database took 5.5
minutes.

``make test`` (the README's test command, run by the continuous
integration script) passed 16 of 16 steps in 536 s from a fresh clone of
a805933 with an empty home folder, on the idle machine after run 9. That
commit's tree differs from the landing commit only in this record, its
pictures, signoff.csv and the README. From a fresh clone of f4b965a, pinned
to seven cores beside run 9's first ten minutes, it passed 16 of 16 steps in
606 s. The aim is 20 minutes.

``make signoff`` does not draw the layout picture, so the README's picture was
drawn after the run from run 9's final DEF with the flow's picture script,
as ``make picture`` draws it. The drop maps are those of ``make ir-maps`` in
the run.

9 Not met or not checked
========================

Run 9 met every target of release 1.4 and left no row for ``tb/pending``.
Setup in func and bist keeps +0.633 ns at the slow corner, the worst register
clock-pin slew is 89.651 ps at the typical corner, and the virus and the
steady-state step stay below release 1.0's power. On the final database the
floorplan check measures the spare reach from every placed core cell, the
clock trees' cells included, so the root cells of the trees lie within 149.0
um of a spare of each type.

9.1 Weak points
---------------

The items below hold on release 1.4 although its run passed.

* The spare reach has almost no room left. The farthest cell lies 149.9 um
  from a spare nand2 on the placed design and 149.0 um on the final one,
  against 150 um (run 8: 140.1 um), at the placement repair's buffer
  rebuffer4670 and at ``_53186_``, both near (1553, 1925). A later layout can
  fail the floorplan check in continuous integration through placement alone.
* The ECO stage's setup floor has little room. In run 9, as on I4, the flow's
  own register setup ended at 0.543 ns against the stage's floor of 0.50 ns,
  and the rerouting after the last balance round is not followed by another
  late-path repair.
* The virus power of run 9 (79.159 mW) leaves 0.22 mW to release 1.0's
  79.38 mW, and layouts of one flow and netlist scatter by about 0.25 mW from
  build to build. The routed balance's buffers carry most of run 9's rise
  (section 7).
* New clock buffers and driver copies are sized on estimated or earlier
  wires and judged only at the next extraction. The copies and their nets do
  not carry the tree's non-default routing rule.
* Drivers that keep their size have slow edges inside the tree, up to 0.56
  ns at the slow corner on the SRAM feed wires at the pin buffer, 0.19 ns at
  the smp_clk multiplexer output and 0.18 ns at the clk pad. They lie within
  the library's limit, and sign-off does not judge them.
* The 49 spare clock gate branches were made weaker by the ECO stage as data
  cells (up to 0.839 ns and 492.9 ps on run 8's layout). They carry no clock
  today, but a later metal-only change that enables a spare gate would clock
  registers through them.
* The statistics update now ends 984.9 cycles before the bench's FLAGS read
  and 935.1 cycles before the next step in the workload run. A step near the
  4,791-cycle limit would push the update past the FLAGS read and the next
  frame.
* Mutants 10, 93 and 108 survive, as before. The output pads stay beyond
  their rating at the 10 pF board load (DR-9, Busia-ANC design review,
  section 1), and the I/O supply is not analysed.

9.2 Not checked
---------------

* The fold's own routed layout (0f3808a) is not kept, so the loss of about
  0.8 ns at the fold that run 8's record gives could not be measured on it.
  The fold's stage figures after placement come from a build on the flow of
  f737458, identified by its stage keys.
* Which repair command of the global-route stage moved the statistics unit's
  cells in run 8 was not isolated.
* The clock slew diagnosis read func alone. Sign-off had found the same 8
  pins in shift and bist.
* The attempts I2 and I3 stopped in the ECO stage and were not judged by
  sign-off. Of the attempts, only A5 was run through the steady-state step.
* Sign-off's proof of the RTL against the netlist rests on 20,000 random
  cycles at 336 of its 24,586 compare points, the lanes' partial sums, as its
  note gives. It compares only with scan_en at 0.
* The steady-state step of run 8 was not broken down by component, so the
  rise of the step from run 8 to run 9 is not split (section 7).
