=======================================
Run 8: release 1.3
=======================================

Release 1.3 of Busia-ANC is commit 727079f. Run 8 built the block from
a fresh clone of that commit with build/ linked to an empty folder, at 8
threads, by ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS with the
new ECO stage, the hand-off views, the whole sign-off run with the five faults
of the gain limit flag, the steady-state step's power and drop, and the
project's own checks, in 96 minutes. Release 1.3 is a
full-layer revision. It has the function of release 1.2 in the RTL, clocks 222
registers of the register unit through clock gates, balances the core clock
tree on extracted wires, and recovers power on the routed design in the flow's
ECO stage.

1 Verdict
=========

Sign-off ended in SIGNOFF FAIL with the lines below. Its clocks check failed
on clock slew at the typical corner, where 8 of the 7,506 register clock pins
exceed the 150 ps limit in func, shift and bist, the worst with 168.43 ps at
u_core/u_seq/mem_addr[30]$_DFF_PN0_/CLK. Every other sign-off check passed.
``make signoff`` then ran the steady-state step and the project's own checks,
as it does after a failed sign-off. Every own check passed, and the target
exited with an error for the sign-off verdict alone. The cause and
the fix that was tried are given in section 7.

.. code-block:: text

   SIGNOFF FAIL busia_anc (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, record
   setup_slack_ns=0.4418 hold_slack_ns=0.054486 power_mw=78.952 die_area_um2=7.4071e+06
   drop/VDD pass 0.48875 % (at most 1.6), 5.87 mV at u_core/u_mem_fx0/u_macro (755.12, 2184.82)
   drop/VSS pass 0.41767 % (at most 1.6), 5.01 mV at clkbuf_8_1__f__00613_ (644.125, 1783.95)

The virus drew 78.95 mW and the steady-state step
46.52 mW, against release 1.0's 79.38 mW and 47.79 mW. Both power
rows of release 1.1 therefore leave the pending list. One target of the
release plan is missed as well. Setup in func and bist keeps +0.442 ns at the
slow corner against the +0.50 ns that the plan keeps for later metal-only
changes (section 8). The clock slew stands in the pending list as
``busia_anc:clocks:slew/*`` and the setup margin as ``timing/setup_margin``.
Release 1.3 (727079f) is not signed off.

2 Figures
=========

Each figure of the release targets is given below beside release 1.0's (run 4,
commit eaf0dc8) and release 1.2's (run 7, commit f34daca). Slack and power are
sign-off's, setup at the slow corner and hold at the fast one. The clock
figures are those of the clock report on the final database with the hand-off
parasitics, in func. Release 1.2 changed no cell of release 1.1, and the
figures that run 7 did not measure for it are release 1.1's, marked run 6.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Figure
     - Limit
     - Run 4 (1.0)
     - Run 7 (1.2)
     - Run 8 (1.3)
   * - Setup, func and bist (slow)
     - +0.50 ns
     - +1.336 ns
     - +1.393 ns
     - +0.442 ns
   * - Setup, shift (slow)
     - port budgets
     - +15.645 ns
     - +1.626 ns
     - +1.215 ns
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.081 ns
     - +0.133 ns
     - +0.054 ns
   * - Sample inputs, setup and hold (func)
     - 26.4 ns, 2 ns
     - +10.267, +2.692 ns
     - +9.853, +2.421 ns (run 6)
     - +9.880, +2.538 ns
   * - Sample outputs, setup and hold (func)
     - 26.4 ns, 10 pF
     - +6.795, +2.283 ns
     - +6.885, +2.249 ns (run 6)
     - +6.649, +2.273 ns
   * - Ring ports, setup and hold (func)
     - 40 ns
     - +19.108, +0.526 ns
     - +19.174, +0.557 ns (run 6)
     - +18.896, +0.635 ns
   * - Every port in shift, setup and hold
     - 40% of 40 ns
     - +12.706, +0.210 ns
     - +1.626, +0.245 ns (run 6)
     - +1.215, +0.310 ns
   * - smp_clk insertion at the 17 sample output registers (slow)
     - 2.075 ns
     - 2.002 to 2.054 ns
     - 1.839 to 2.075 ns
     - 1.849 to 1.975 ns
   * - clk spread at the functional registers, slow and fast
     - 0.30 and 0.20 ns
     - 0.456 and 0.300 ns
     - 0.240 and 0.172 ns (run 6)
     - 0.265 and 0.158 ns
   * - Clock slew at the register clock pins, every mode (typical)
     - 150 ps
     - met
     - met
     - 168.43 ps, 8 of 7,506 pins over
   * - SRAM clock lead, least of the ten (fast)
     - 0.25 ns
     - 0.12 ns (tree-stage estimate)
     - 0.303 ns (FX2, run 6)
     - 0.371 ns (FX0)
   * - Hold buffers, all and on scan data inputs
     - 564
     - 1,129 and 587
     - 552 and 64 (run 6)
     - 219 and 26
   * - Virus power (BIST march, typical)
     - 79.38 mW
     - 79.38 mW
     - 80.66 mW
     - 78.95 mW
   * - Steady-state step (typical)
     - 47.79 mW
     - 47.79 mW
     - 48.88 mW
     - 46.52 mW
   * - Drop of the virus, VDD and VSS, at 1 times
     - 19.2 mV
     - 5.98 and 5.05 mV
     - 6.07 and 5.15 mV
     - 5.87 and 5.01 mV
   * - Drop of the virus, VDD and VSS, at 1.25 times
     - 24 mV
     - 7.47 and 6.31 mV
     - 7.58 and 6.44 mV
     - 7.33 and 6.27 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 times
     - 19.2 mV
     - 3.99 and 3.14 mV
     - 3.89 and 3.30 mV
     - 3.61 and 3.10 mV
   * - Drop of the steady-state step, VDD and VSS, at 1.25 times
     - 24 mV
     - 4.98 and 3.92 mV
     - 4.86 mV and not recorded
     - 4.52 and 3.87 mV
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 4 and 0
     - 8 and 0 (fresh global route)
     - 9 and 0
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
     - 34,299 (patched RTL), 7,407,107 um2
     - 33,831, 7,407,107 um2
   * - Utilization, placed, without and with the spares
     - 52%
     - 51.8%
     - 52.0% and 53.0% (run 6)
     - 52.0% and 53.2%
   * - Farthest logic cell from a spare of each type
     - 150 um
     - no spares
     - 142.3 um (run 6)
     - 140.1 um
   * - Scan chains and lock-up latches
     - four, within one register
     - 1,832, 1,831, 1,832, 1,831 and 4
     - 1,832, 1,831, 1,832, 1,831 and 166 (run 6)
     - 1,832 each and 178
   * - Faults of the gain limit flag caught by the bench
     - every one
     - none listed
     - none listed
     - 5 of 5
   * - Clock network in the steady-state step (``make clock-power``)
     - stated
     - 6.094 of 47.57 mW (12.8%)
     - 7.337 of 48.59 mW (15.1%, run 6)
     - 6.535 of 46.30 mW (14.1%)

The worst setup path is from channel_q[0] to gain[30] (u_core/u_probe/u_stats,
+0.442 ns), the statistics unit's gain update, which was also the worst path
on the layout of commit 900c8db (from channel_q[0] to gain[35], +0.142 ns,
section 4.5). The release commit keeps the flow of commit b12f412, whose trial
layout gave +0.653 ns on a lane path, and changes only the spare groups
(section 4.6).

3 Power diagnosis
=================

Before any power change, the power of release 1.0 (run 4's layout, rebuilt at
commit 038a623) and of the fold (commit 0f3808a, release 1.2's function in the
RTL on the flow of release 1.1) was broken down by component. Each layout was
measured by sign-off's power check on its own final DEF and netlist, with the
activity of its own bench run, at the typical corner, and ``make
power-breakdown`` gave every instance of sign-off's per-instance table to one
row. The rebuilt release 1.0 gave run 4's figures in every recorded digit
(79.3806 mW and 47.7861 mW) and its 46,349 cells.

A net's switching power stays with the cell that drives it, as the timer gives
it, so a buffer's row holds the wire that it drives. A register's row holds
its whole power, clock pin and output net, and a clock gate's row holds the
net to its registers' clock pins. Lock-up latches are counted by the net that
clocks them. Data logic belongs to the nearest register, macro, gate enable or
pad that it feeds. The table gives the rows that change or are large, the rest
summed in one row, in mW. Every row adds up to sign-off's power_mw within
0.001 mW, or the script fails.

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 8 8 9 8 8 9

   * - Component
     - Cells 1.0
     - Cells fold
     - Virus 1.0
     - Virus fold
     - Virus change
     - Step 1.0
     - Step fold
     - Step change
   * - clk pad, root and tree above the gates
     - 215
     - 284
     - 3.465
     - 4.125
     - +0.660
     - 3.465
     - 4.125
     - +0.660
   * - SRAM clock feeds
     - 10
     - 20
     - 0.063
     - 0.471
     - +0.409
     - 0.063
     - 0.471
     - +0.409
   * - Clock gates and gate copies
     - 164
     - 207
     - 0.303
     - 0.466
     - +0.163
     - 0.401
     - 0.510
     - +0.109
   * - Spare clock gates and their trees
     - 0
     - 151
     - 0.000
     - 0.129
     - +0.129
     - 0.000
     - 0.129
     - +0.129
   * - Balance buffers
     - 2
     - 100
     - 0.004
     - 0.050
     - +0.046
     - 0.004
     - 0.091
     - +0.087
   * - Lock-up latches, gated clock net
     - 2
     - 163
     - 0.000
     - 0.019
     - +0.019
     - 0.000
     - 0.144
     - +0.144
   * - Lock-up latches, free-running clock net
     - 2
     - 3
     - 0.002
     - 0.007
     - +0.005
     - 0.002
     - 0.006
     - +0.005
   * - Clock trees below the gates
     - 1,253
     - 1,618
     - 0.537
     - 0.513
     - -0.023
     - 2.064
     - 2.125
     - +0.061
   * - Hold buffers
     - 1,129
     - 645
     - 0.007
     - 0.007
     - 0.000
     - 0.102
     - 0.033
     - -0.069
   * - Scan path
     - 186
     - 100
     - 0.002
     - 0.009
     - +0.008
     - 0.177
     - 0.042
     - -0.136
   * - Signal pads
     - 52
     - 52
     - 0.037
     - 0.032
     - -0.005
     - 0.596
     - 0.062
     - -0.533
   * - Free-running registers, all units
     - 947
     - 949
     - 4.031
     - 4.068
     - +0.037
     - 4.472
     - 4.529
     - +0.057
   * - Registers behind a gate, all units
     - 6,379
     - 6,379
     - 1.297
     - 1.279
     - -0.018
     - 12.042
     - 11.954
     - -0.088
   * - Data logic, all units
     - 32,292
     - 33,071
     - 1.662
     - 1.698
     - +0.036
     - 9.574
     - 9.521
     - -0.053
   * - SRAM macros
     - 10
     - 10
     - 67.858
     - 67.858
     - 0.000
     - 14.719
     - 14.720
     - +0.001
   * - All other rows
     - 135,482
     - 134,590
     - 0.113
     - 0.107
     - -0.006
     - 0.105
     - 0.105
     - 0.000
   * - Total, equal to sign-off's power_mw
     - 178,125
     - 178,342
     - 79.381
     - 80.838
     - +1.457
     - 47.786
     - 48.567
     - +0.781

The clock network carries the rise. Its rows hold 1.398 of the virus's 1.457
mW rise and 1.595 mW in the step, where the scan_out gates, the shorter scan
path and fewer hold buffers take 0.74 mW off again. The tree above the gates
grew in the branches that reach the gates, which reached 244 gate clock pins
(164 gates of the RTL, 43 copies and 37 spare gates) against 164, while its
leaves of free registers stayed at 1.80 mW. Each sg13g2_buf_16 SRAM feed with
its long wire draws 0.020 to 0.060 mW, where the sg13g2_buf_4 at the pins
draws 0.006 mW.

The lock-up latches are not the cause that the pending rows gave. The stitch
clocks each latch from its launching register's clock net, and on the fold's
final DEF 152 latches sit on their launching register's branch (3 of them on
the free clock, launched by free registers) and 14 on a copy of its gate. All
166 draw 0.025 mW of the virus and 0.150 mW of the step.

Of the rows that are large in absolute terms, the macros are set by the
workload. The 949 free-running registers draw 4.07 mW of the virus and the
tree leaves that clock them alone another 1.80 mW. The register unit holds 239
of them, loaded only by ring commands yet clocked in every cycle (1.18 mW),
and the lanes, the sequencer and the operand stage hold most of the rest,
which load in every cycle of a step.

4 Attempts
==========

The changes below work at the rows of the table, the branches of the tree
above the gates first, then the free-running registers and the sizes of the
clock tree's cells. The fix of the flow's extraction was found on the way,
and so were two faults of the last layouts, the setup of the rebalanced tree
and the reach of the spare cells (sections 4.5 and 4.6). The reach was fixed
before the release run. The setup was met on the trial layout of commit
b12f412 but missed again on the release layout (section 8). Each change was
judged as the release plan says. A change of the layout alone
was judged by sign-off's power check on its own finished layout, or by
OpenROAD's power on the fold's saved activity where only cell sizes changed. A
change of the RTL was judged by sign-off's power check on its own netlist and
DEF. The figures are before and after the change, on the layout that its row
names.

.. list-table::
   :header-rows: 1
   :widths: 20 22 11 11 12 12 8 10

   * - Attempt
     - Layout
     - Virus (mW)
     - Step (mW)
     - Setup and hold (ns)
     - Spread, slow and fast (ns)
     - Hold buffers
     - Verdict
   * - Flow extraction with the cut resistances, routed branch balance,
       hold margin 0.05 ns (3079851)
     - fold netlist
     - 80.838 to 81.022
     - not run
     - +0.324 to +0.587, +0.102 to +0.110
     - 0.407, 0.281 to 0.193, 0.182
     - 645 to 311
     - kept
   * - Spare clock gates on the nearest free leaf (d7ec674)
     - fold netlist, flow of 3079851
     - 81.022 to 80.724
     - not recorded
     - not recorded
     - 0.193, 0.182 to 0.204, 0.094
     -
     - reverted (687cabe)
   * - Weaker leaf buffer instead of a delay buffer (f737458)
     - fold netlist, flow of d7ec674
     - 80.724 to 80.515
     - 48.436
     - not recorded
     - 0.204, 0.094 to 0.211, 0.104
     - 257
     - kept
   * - Gating 1, register unit behind 12 gates (37aa31f, 986d580)
     - own netlist, flow of the fold
     - 80.838 to 79.136
     - 48.567 to 46.968
     - +0.320 to +0.510, +0.132 to +0.131 (flow)
     - 0.263, 0.134
     - 645 to 603
     - kept
   * - Gating 2, gating 1 and the 35 free registers of each lane
     - own netlist, flow of the fold
     - 79.136 to 78.064
     - 46.968 to 47.778
     - +0.633, +0.130 (flow)
     - 0.212, 0.114
     - 627
     - rejected
   * - ECO stage A5 (c7a674b)
     - fold netlist, flow of the fold
     - 80.838 to 80.258
     - 48.567 to 47.565
     - +0.324 to +0.430, +0.102 to +0.079
     - 0.407, 0.281 to 0.398, 0.283
     - 645 to 645
     - kept
   * - ECO stage on the flow of 3079851 (d714502)
     - fold netlist
     - 80.786 to 80.274
     - not run
     - +0.272 to +0.352, +0.100 to +0.090
     - 0.213, 0.183 to 0.242, 0.165
     - 291 to 291
     - kept
   * - ECO stage with the branch balance after its resizing, spare gates in
       the tree again (687cabe, 900c8db)
     - gated netlist
     - 79.356 to 78.706
     - 46.229
     - +0.142, +0.066
     - 0.168, 0.104
     - 285
     - kept, setup fixed by b12f412
   * - Setup guard of the balance, resizing aim and limit 0.27 and 0.18 ns
     - gated netlist
     - not run
     - not run
     - not run
     - stage failed, 0.273 (flow)
     -
     - failed
   * - The same with the stage's limit at 0.29 ns
     - gated netlist
     - not run
     - not run
     - not run
     - stage failed, 0.299 (flow)
     -
     - failed
   * - The same with the guard's margin at 0.55 ns
     - gated netlist
     - not run
     - not run
     - not run
     - stage failed, 0.324 (flow)
     -
     - failed
   * - Setup guard at 0.55 ns, resizing aim 0.20 and 0.12 ns, limit 0.28
       and 0.18 ns, spares for every placeable point (656ac9b, b12f412)
     - gated netlist
     - 78.706 to 78.931
     - not run
     - +0.142 to +0.653, +0.066 to +0.073
     - 0.168, 0.104 to 0.236, 0.182
     - 285 to 214
     - kept

Setup and hold in the table are sign-off's except where marked (flow), which
are the flow's own final reports. A spread marked (flow) is the ECO stage's
own figure at the slow corner, on which it stopped. The worst flow paths of
the gated layouts exclude the four scan_out port paths, which the flow's
merged constraints time against the functional clock.

4.1 Flow extraction and branch balance
--------------------------------------

The platform's estimate values left every cut at 0.002 ohm in the database,
and the flow's extraction read them, so a clock leaf extracted at 55 ohm where
sign-off's extraction finds 308 ohm. The flow balanced the tree and repaired
hold on wires without vias, and the fold's tree came out at 0.407 ns and 0.281
ns of spread with 645 hold buffers, against 0.27 ns in the flow's own timing.
Extraction now sets the technology LEF's cut resistances, and the branch
balance runs three more rounds on the extracted clock nets after detailed
routing, the last one only delaying. The hold margin fell from 0.12 to 0.05
ns, since the flow now times hold as sign-off does. The fold's netlist then
gave 0.193 ns and 0.182 ns of spread, 311 hold buffers and +0.587 ns of setup.
Its virus rose by 0.18 mW. The routed balance had added 217 buffers, which
drew 0.24 mW.

4.2 Spare gates and leaf buffers
--------------------------------

Taking each spare clock gate's clock from the nearest free leaf with room took
the core tree's wire from 230 to 202 mm and the virus to 80.724 mW. On the
gated RTL the leaves of the register unit left no room for all of them, wires
of up to 823 um were needed, and the spare gates with their wires drew 0.141
mW against 0.075 mW as tree sinks, so the change was reverted. Before the
balance's last round, an early leaf of free registers now takes the next
weaker buffer instead of a delay buffer in front of it, which gained 0.21 mW.

4.3 RTL clock gating
--------------------

The register unit's configuration registers, answer, window command, FRAMES
and STEP_MAX load only on a ring command or at a step's end, yet were clocked
in every cycle. Gating 1 put 222 of its 239 registers behind 12 clock gates,
each enabled by its registers' exact load condition, and ``make equiv-rtl``
proved the RTL equal to the fold's with the gates read as enables, in 24 s.
The register unit's free registers fell from 1.181 mW to 0.088 mW of the virus
and the tree above the gates from 4.125 to 3.526 mW. Gating 2 also gated the
lanes' free registers, which gained 1.07 mW in the virus, where the lanes are
idle, but cost 0.81 mW in the step. The lanes work in every cycle of a step,
so their gates never close there, and their trees below the gates (+0.559 mW),
balance buffers and enable logic only add. The sequencer and the operand stage
work through the whole step as well, so they were not gated. A gate for the
operand stage's dispatch delay, worth about 0.16 mW of the virus, was dropped.
Its exact enable reads a field that synthesis otherwise removes, which kept
four more registers, and without that field the proof gave no answer.

4.4 ECO stage
-------------

The stage makes cells one drive weaker where every path through them keeps
0.55 ns of setup, the core clock tree's buffers and inverters included where
the spread and the SRAM leads keep their limits, and routes only the changed
nets again. Its five settings on the fold are given below, with power from
OpenROAD on the fold's saved activity (80.894 mW and 48.349 mW before, where
sign-off gave 80.838 mW and 48.567 mW), and setup, hold and spread timed on
the hand-off parasitics, which give sign-off's slack on the fold.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Setting
     - Cells weaker
     - Virus (mW)
     - Step (mW)
     - Setup, hold (ns)
     - Spread (ns)
   * - A1, data cells only
     - 1,086
     - 80.884
     - 48.266
     - 0.315, 0.101
     - 0.413, 0.283
   * - A2, A1 and the clock tree, slew aim 0.10 ns
     - 1,761
     - 80.555
     - 47.812
     - 0.358, 0.096
     - 0.355, 0.281
   * - A3, clock slew aim 0.15 ns
     - 2,470
     - 80.317
     - 47.347
     - 0.403, 0.079
     - 0.396, 0.282
   * - A4, A3 and a slew aim of 0.30 ns inside the tree
     - 2,565
     - 80.306
     - 47.310
     - 0.398, 0.079
     - 0.354, 0.264
   * - A5, A3 and faster delay cells on late paths
     - 2,471
     - 80.314
     - 47.347
     - 0.430, 0.079
     - 0.398, 0.283

A1 gained almost nothing, because the data cells that can be made weaker
hardly switch. A2 failed its own hold check after routing (0.118 ns against
0.120 ns). A4's second slew aim gained 0.01 mW and 0.04 mW and was not kept.
A5 is the stage, which sign-off confirmed at 80.258 mW and 47.565 mW.

On the gated RTL, the weaker tree cells and their new wires took the spread
from 0.222 to 0.333 ns in the flow's timing, beyond the specification's
limits. At commit 900c8db the stage ran the branch balance again on the
extracted wires of the changed layout, repaired hold where newly missed, and
let the spread grow only to 0.27 ns slow and 0.18 ns fast during the
resizing. The virus fell from 79.356 mW, measured with the stage before its
balance and the spare gates on any free net, to 78.706 mW, with 0.168 ns and
0.104 ns of spread, and the steady-state step drew 46.229 mW. Setup, however,
fell to +0.142 ns (section 4.5).

4.5 Setup guard and spread aims
-------------------------------

On the layout of 900c8db, sign-off's slack check found +0.142 ns of setup in
func and bist at the slow corner, on the statistics unit's gain update from
channel_q[0] to gain[35] (u_core/u_probe/u_stats). The balance after the
resizing had delayed the branch that launches this path. The fold's synthesis
had already left the gain update about 0.8 ns slower than release 1.2's, 61
paths lay below 0.55 ns in the flow's timing, and neither the stage's
stronger cells nor the router's setup repair reached them. The balance now
raises or delays a branch only as far as its paths keep 0.55 ns of setup,
the flow's margin and 0.05 ns for the nets routed again.

With that guard, the balance could no longer bring back the spread that the
resizing had allowed itself, and the stage stopped on its own spread check
three times, at 0.273 ns with aim and limit at 0.27 ns, at 0.299 ns with the
limit at 0.29 ns, and at 0.324 ns with the guard's margin at 0.55 ns. The
resizing now aims at 0.20 ns slow and 0.12 ns fast, which leaves the balance
a tree that it can align within the guard, and the stage fails beyond 0.28
and 0.18 ns, the specification's limits less the 0.02 ns by which the flow's
timing and the clock report differ. Sign-off's slack check on the layout of
commit b12f412 gave the items below, setup in func (bist gave the same path)
and hold at the fast corner.

.. code-block:: text

   setup/func/slow_1p08V_125C  pass  0.65282 ns (at least 0),
       u_core/u_lanes/g_lane[0].u_lane/u_operands/q[2]$_DFF_PN0_/Q to
       u_core/u_lanes/g_lane[0].u_lane/u_partial/q[31]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   pass  0.073033 ns (at least 0),
       u_core/u_lanes/u_operands/u_block/q[376]$_DFF_PN0_/Q to
       u_core/u_lanes/u_operands/u_block/q[378]$_DFF_PN0_/SCD

The clock report gave 0.236 and 0.182 ns of spread and a least SRAM lead of
0.401 ns (FX3), and the sample clock reached its output registers in 1.718 to
1.873 ns. ``make hold-buffers`` counted 214 hold buffers and 178 lock-up
latches. The virus rose from 78.706 to 78.931 mW, within the scatter between
layouts of section 8, with the spare groups of section 4.6 in the layout as
well.

4.6 Spare reach
---------------

At commit 900c8db, ``make test`` from a fresh clone failed one of its 16
steps, the floorplan check of the placed design. Every one of the nine spare
types lay beyond 150 um of some logic cell, 206.8 um at the worst, at the
placement repair's buffer load_slew14933. The spare stage placed its groups
within reach of the cells of global placement, and repair then buffered long
nets across rows that global placement had left empty, up to 258 um from the
nearest spare on the fold's layout. The spare stage now also reaches every
placeable point of the core, sampled on a grid of 65 um along the rows. On
the gated RTL it placed 158 groups and 40 spare gates, and the nearest spare
of each type came within 148.4 um of every logic cell of the final database.

At commit 6cb7494 continuous integration passed 15 of its 16 steps in 8 min
1 s and failed the same check again. On the placed design the repair buffer
rebuffer2518 (at 560.2 um, 1234.2 um) lay 151.7 um from its nearest xor2,
spare_g051_xor2_0. A grid of half the reach left room between its samples
for a point beyond the reach of every group, although each sample was within
it. The release run that had started from 6cb7494 was stopped by hand in its
GDS stage. At commit 727079f the empty rows are sampled on a grid of 20 um
(setting ``spare_sample_um``), the margin that the reach of 130 um leaves
below the 150 um limit. The spare stage then placed 173 groups (114 on the
lattice and by density, 59 for reach) and 44 spare gates, 46,877 um2 in all,
and the nearest spare of each type lay within 138.2 um of every placed logic
cell, nand2 the farthest. Run 8 was started again from a fresh clone of that
commit.

5 ECO stage in run 8
====================

The stage's summary of run 8 gives the lines below.

.. code-block:: text

   cells made weaker                        3235
   cells made stronger or faster            6
   cells added                              168
   nets routed again                        5955

On the layout of 900c8db the stage made 2,909 cells weaker and 2 stronger,
added 183 and routed 5,097 nets again in 214 s. On the trial layout of
b12f412, whose flow the release commit keeps, it made 3,188 cells weaker.

6 Stage wall times
==================

The stages took the wall times below. Run 6 is the last full-layer release
run.

====================== ============ ============
Stage                  Run 6        Run 8
====================== ============ ============
Synthesis              9 s          8 s
Floorplan to placement 13 s         12 s
Clock trees            22 s         18 s
Global route           6 s          6 s
Detailed route         27 s         54 s
ECO stage              none         171 s
Finishing              11 s         10 s
GDS                    919 s        881 s
Views                  34 s         29 s
Sign-off               51 min       50 min
Steady-state IR        21 min       20 min
Own checks             6 min        6 min
All                    96 min       96 min
====================== ============ ============

``make test`` took 454 s from a fresh clone with an empty build
folder at the release commit, the proof of the RTL against the fold's RTL
(28 s) and its fault copy (73 s) included. At commit 900c8db it took 8 min
11 s and at commit 6cb7494 8 min 1 s, and both times it failed the floorplan
check (section 4.6).

7 Clock slew
============

Sign-off's clocks check gave the figures below for run 8, the same in each of
func, shift and bist at the typical corner.

================================ =======================================
Figure                           Run 8
================================ =======================================
Check items                      slew/func, slew/shift, slew/bist
Worst slew at a register clock   168.43 ps, limit 150 ps
Worst pin                        u_core/u_seq/mem_addr[30]$_DFF_PN0_/CLK
Register clock pins over         8 of 7,506
================================ =======================================

The release build shows the cause. The leaf net ``clknet_leaf_72__00613_``,
which clocks mem_addr[30], has 9 pins and is driven by an sg13g2_buf_2
already after detailed routing (5_2_route). The branch balance gave that
early leaf the weaker buffer in place of a delay buffer (section 4.2), and
that step has no slew guard. The ECO stage's clock resizing then keeps each
net's slew within what it was before or within 0.15 ns at the slow corner,
whichever is higher, so it does not repair a slew that was already over the
limit.

A fix was tried on a trial build after run 8 had started, and was not
committed. The balance keeps a weaker leaf buffer only where the slew at its
loads stays within 0.12 ns at the slow corner. On that trial the ECO stage
stopped at its own setup floor, with setup falling from 0.545 to 0.455 ns in
its timing, and from 0.545 to 0.472 ns with the resizing's setup margin raised
from 0.55 to 0.60 ns. That layout was not finished, so the fix is open. The
next release needs the slew guard of the balance and an ECO stage that keeps
its setup floor with it. Until then the failure stands in the pending list
as ``busia_anc:clocks:slew/*``.

8 Not met or not checked
========================

* Sign-off's clocks check failed on clock slew at 8 of the 7,506 register
  clock pins (168.43 ps against 150 ps), so run 8 ended in SIGNOFF FAIL and
  release 1.3 is not signed off (section 7). The slew guard that was tried
  for it has no finished layout.

* Setup in func and bist keeps +0.442 ns at the slow corner on run 8's
  layout, against the +0.50 ns that the plan keeps for later metal-only
  changes, on the statistics unit's gain update. The fold's synthesis of the
  statistics unit left that path about 0.8 ns slower than release 1.2's,
  whose worst path was the core reset's recovery at +1.393 ns. Its slack
  depends on placement. Over the layouts of release 1.3's RTL it moved
  between +0.14 and +0.65 ns, and from the trial layout of b12f412 to run 8
  only the spare groups changed, and the placement with them. Neither the
  ECO stage's late-path repair nor the router's setup repair reaches it.
  Sign-off's own setup limit is met. The miss stands in the pending list as
  ``timing/setup_margin``.
* The flow's extraction hid the fold's timing. The fold's +0.324 ns of setup
  and 645 hold buffers went with a spread of 0.41 ns that the flow saw as
  0.27 ns, and the same netlist gave +0.587 ns and 311 buffers once the flow
  extracted the vias (section 4.1). The margins of release 1.1's flow rested
  on the wrong wires.
* Layouts of one flow and netlist scatter by about 0.25 mW of virus power
  from one build to the next, which is as large as some single gains of
  section 4. Those gains rest on one layout each.
* The steady-state step was not run for the flow fix, for the ECO stage on
  the flow of 3079851 or for the trial layout of b12f412, since each run
  takes about 20 minutes, and no step figure is recorded for the spare
  gates. The attempts of section 4 were judged at the typical corner only.
* The trials of the setup guard that stopped on the stage's spread check
  were not finished, so they have no sign-off figures.
* ``make power-breakdown`` is not part of ``make signoff``, so the table of
  section 3 was made for release 1.0 and the fold, not for run 8.
* The restart term of the flag's event is neither simulated nor covered by a
  fault, because a restart in the cycle of a gain update cannot be brought
  about at the ports.
