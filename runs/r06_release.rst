=======================================
Run 6: release 1.1
=======================================

Release 1.1 of Busia-ANC is commit 1ff01ac. Run 6 built the block from a
fresh clone of that commit with build/ linked to an empty folder under
/var/cache, at 8 threads, by ``make signoff SIGNOFF_ARGS=--record``:
synthesis to GDS, the hand-off views, the whole sign-off run, the
steady-state step's power and drop, and the project's own checks, in
96 minutes. Release 1.1 is the block's first full-layer revision. It
adds spare cells for metal-only changes, orders the scan chains by clock
branch and shapes the core clock tree around its clock gates, on the RTL of
release 1.0 (commit b2b7c68).

1 Verdict
=========

Sign-off passed every check that applies, with the line below. Two targets of
the 1.1 plan are missed, the virus power (80.58 mW against release 1.0's
79.38 mW) and the steady-state step's power, and stand in the pending list
after three attempts (section 4.4), so release 1.1 is not signed off. The
release run was started three times and stopped twice before sign-off. The
start from 5f8393b was stopped when the clock power check was seen to fail on
the spare cells' open output pins (fixed in 9f4cf5c), and the start from
9f4cf5c when the test command's early run failed sign-off's exceptions check
on two functional scan_out exceptions that the scan_out gates had left
without a path (removed in 1ff01ac). Run 6 is the whole run from 1ff01ac.

.. code-block:: text

   SIGNOFF PASS busia_anc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

Each figure of revision 1.1's targets is given below beside that of run 4,
the layout of release 1.0, with the set of sinks or cells that it counts.
Slack is sign-off's, setup at the slow corner and hold at the fast one, and
the clock figures are those of the clock report on the final database with
the hand-off parasitics, in func.

.. list-table::
   :header-rows: 1
   :widths: 26 28 14 16 16

   * - Figure
     - Sinks or cells
     - Limit
     - Run 4
     - Run 6
   * - Spare groups, cells and area
     - cells named spare\_ in the final database
     -
     - none
     - 156 groups, 2,730 cells, 42,245 um2
   * - Utilization, placed, without and with the spares
     - standard cells and macros of the placed design
     - 52%, within one point
     - 51.8%
     - 52.0% and 53.0%
   * - Farthest logic cell from a spare of each type
     - logic cells of the final database, fill excluded
     - 150 um
     - no spares
     - 142.3 um (buf4)
   * - Scan wire length
     - hops from register or latch to the next scan input, buffers left out
     -
     - 180,308 um
     - 204,389 um
   * - Hold buffers on scan data inputs
     - hold buffers whose loads are scan inputs alone
     - half of run 4's
     - 587
     - 64
   * - Hold buffers in all
     - buffers of hold repair
     - half of run 4's
     - 1,129 (a)
     - 552
   * - Lock-up latches
     - scan_lockup\_ latches
     -
     - 4
     - 166
   * - Chain lengths
     - registers in each chain, spare flops out
     - within a few registers
     - 1,832, 1,831, 1,832, 1,831
     - 1,832, 1,831, 1,832, 1,831
   * - clk spread, slow and fast
     - 6,894 functional clk registers, spare flops and lock-up latches named
       out
     - 0.30 ns and 0.20 ns
     - 0.456 ns and 0.300 ns
     - 0.240 ns and 0.172 ns
   * - SRAM clock lead, least of the ten (fast)
     - each macro's A_CLK against the mean of its launching registers
     - 0.25 ns
     - 0.12 ns (tree-stage estimate)
     - 0.303 ns (FX2)
   * - Clock network power in the steady-state step (typical)
     - tree buffers and inverters, clock gates, clock muxes and clock nets
     - stated
     - 6.094 mW of 47.57 mW (12.8%)
     - 7.337 mW of 48.59 mW (15.1%)
   * - Power of the spare flops and their gates (typical)
     - spare flops and spare clock gates
     - stated
     - no spares
     - 0.066 mW (39 gates; flops and logic below 0.001 mW), in both workloads
   * - Setup, func and bist
     - every endpoint
     - +1.0 ns
     - +1.336 ns
     - +1.451 ns
   * - Setup, shift
     - every endpoint
     - as run 4
     - +15.645 ns
     - +16.390 ns
   * - Hold, every mode
     - every endpoint
     - +0.03 ns
     - +0.081 ns
     - +0.133 ns
   * - Sample inputs and outputs, setup and hold (func)
     - smp_in_* and smp_out_*
     - budgets met
     - +10.267, +2.692 ns and +6.795, +2.283 ns
     - +9.853, +2.421 ns and +6.885, +2.249 ns
   * - Ring ports and every port in shift, setup and hold
     - ring_* in func, every port in shift
     - budgets met
     - +19.108, +0.526 ns and +12.706, +0.210 ns
     - +19.174, +0.557 ns and +1.626, +0.245 ns
   * - smp_clk insertion at the sample output registers (slow)
     - the 17 registers that launch smp_out_*
     - 14.3 ns with the output path
     - 2.002 to 2.054 ns
     - 1.839 to 2.075 ns
   * - Virus power (BIST march, typical)
     - 4,000 core cycles inside the march
     - 79.4 mW
     - 79.38 mW
     - 80.58 mW (pending)
   * - Steady-state step power (typical)
     - one step after 140 frames
     - 47.8 mW
     - 47.79 mW
     - 48.80 mW (pending)
   * - Drop of the virus, VDD and VSS, at 1 and 1.25 times
     - every supply pin
     - 24 mV at 1.25 times
     - 5.98, 5.05 mV and 7.47, 6.31 mV
     - 6.06, 5.14 mV and 7.57, 6.42 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 and 1.25 times
     - every supply pin
     - 24 mV at 1.25 times
     - 3.99, 3.14 mV and 4.98, 3.92 mV
     - 3.88, 3.30 mV and 4.85, 4.12 mV
   * - Die, pads, pin shapes, grid straps and macro places
     - listing of the final DEF and the abstract
     - equal to 1.0's
     - reference
     - equal, 832 lines (``make check-outline``)
   * - Overflow over the physical capacity
     - gcell edges of global routing
     - 0
     - 0
     - 0
   * - DRC, LVS and antennas
     - the kit's deck (863 rules), every net
     - clean
     - clean
     - clean
   * - Cells and outline goal
     - synthesis without buffers and ties, die area
     - 33,000 and 7,407,107 um2
     - 33,989 and 7,407,107 um2
     - 33,989 and 7,407,107 um2

(a) ``make hold-buffers`` counts 1,129 on run 4's final DEF, where run 4's
record adds the repair stages' counts to 1,128.

3 Stage wall times
==================

The stages took the wall times below.

====================== ============ ============
Stage                  Run 4        Run 6
====================== ============ ============
Synthesis              7 s          9 s
Floorplan to placement 10 s         13 s
Clock trees            22 s         22 s
Global route           9 s          6 s
Detailed route         28 s         27 s
Finishing              17 s         11 s
GDS                    914 s        919 s
Views                  32 s         34 s
Sign-off               44 min       51 min
Steady-state IR        14 min       21 min
Own checks             about 2 min  6 min
All                    77 min       96 min
====================== ============ ============

4 Trial layouts
===============

The trial layouts below led to the flow of run 6. Each was a build of the
working flow from synthesis to the final database, judged on OpenROAD's
extraction as the clock report takes it. Trials F and G also went through
the sign-off checks that their rows name, and the setup and hold of G', P2,
J and L are those of sign-off's slack check. Each trial adds its change to
the one it names, and run 4 is the layout of release 1.0. Spread is that of
the clk registers in func at the slow and fast corners, and hold buffers are
given in all and on scan data inputs alone, as ``make hold-buffers`` counts
them. P2 and P3 are the second and third attempts at the virus power, H the
first.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 12 8 20 12

   * - Trial
     - Change
     - Spread (ns)
     - Hold buffers
     - Lock-up latches
     - Other figures
     - Verdict
   * - run 4
     - release 1.0
     - 0.456, 0.300
     - 1,129, 587
     - 4
     - scan length 180,308 um, setup +1.336 ns, hold +0.081 ns, virus
       79.38 mW
     - reference
   * - A
     - run 4 with the tree builder's own clock gate copies and its clock tree
       repair pass
     - as run 4
     -
     -
     - identical arrivals at every register
     - dropped
   * - B
     - run 4 with 183 spare groups, the stitch ordered by clock branch and
       the reorder by leaf, clocks unchanged
     - 0.531, 0.261
     - 384, 35
     - 166
     - scan length 210,264 um
     - scan part kept
   * - C
     - B with gate copies at 300 um and every gate at the centre of its
       registers
     - 0.371, 0.213
     - 483
     -
     -
     - kept
   * - D
     - C with a balance that moves late branches up and delays early ones,
       three rounds
     -
     -
     -
     - registers 0.93 to 2.35 ns at the estimate
     - dropped
   * - E
     - C with a balance that only delays early branches, aimed at the 0.9
       quantile
     - 0.406 at slow (0.16 at the estimate)
     -
     -
     - every register 0.43 ns later after the SRAM lead
     - dropped, cause found
   * - F
     - E with the SRAM lead buffer at its tree net's driver
     - 0.208, 0.109
     - 362, 49
     -
     - sign-off slack passed, electrical failed (FX2 clock edge 0.716 ns),
       virus 82.04 mW
     - kept
   * - G
     - F with a second SRAM clock buffer at the macro, balance buffers
       (sg13g2_buf_2) behind the gates aimed at the 0.75 quantile, copies at
       400 um, hold margin 0.12 ns
     - 0.210, 0.121
     - 571, 49
     - 166
     - sign-off slack, electrical, clocks, structure and constrained passed,
       setup +1.073 ns (func slow), hold +0.122 ns, virus 80.41 mW
     - kept
   * - G'
     - G with 153 spare groups on a lattice of the reach and by density,
       rather than 183
     - 0.298, 0.171
     -
     - 166
     - setup +1.384 ns, hold +0.133 ns, virus 80.37 mW, SRAM leads of CF1,
       FX0 and FX2 0.244, 0.247 and 0.155 ns at fast
     - kept
   * - H
     - G without gate copies (power attempt 1)
     - 0.328, 0.212
     -
     -
     - virus 80.46 mW
     - dropped
   * - P2
     - G' with the tree builder's slew aim loosened by 0.9 and 0.6 (power
       attempt 2)
     - 0.329, 0.224
     -
     -
     - setup +1.002 ns, virus 80.41 mW
     - dropped
   * - P3
     - G' without the non-default rule on clock wires (power attempt 3)
     - 0.265, 0.142
     -
     -
     - virus 80.37 mW
     - dropped
   * - I
     - G' with spare reach at the clock pads, the SRAM feed allowed on the
       pad's net, sg13g2_buf_4 feed
     -
     -
     -
     - leads of FX2 and FX0 0.196 and 0.244 ns, virus 80.52 mW
     - reach kept, feed dropped
   * - J
     - I with a sg13g2_buf_16 feed
     - 0.240, 0.123
     - 548, 58
     - 166
     - every lead 0.308 to 0.501 ns, setup +1.239 ns, hold +0.132 ns, virus
       80.63 mW, steady-state step 52.62 mW
     - kept
   * - K
     - J with the scan_out pads behind gates opened by scan_en
     - 0.356, 0.171
     - 548, 58
     - 166
     - steady-state step 48.75 mW, virus 80.58 mW
     - kept
   * - L
     - K with late branches taken one tree level up
     - 0.240, 0.172
     -
     - 166
     - setup +1.451 ns, hold +0.133 ns, virus 80.58 mW
     - run 6

4.1 Spares and scan order
-------------------------

Trial B placed the spare groups and stitched the chains by clock branch with
the clock trees of run 4. A lock-up latch at each of the 166 changes of
branch takes the skew between branches, so the hold buffers on scan data
inputs fell from 587 to 35 and those in all from 1,129 to 384. The chains are
longer, 210,264 um against 180,308 um, because each branch is stitched as one
block and the chain jumps between blocks. The spread grew to 0.531 ns at the
slow corner, which trial E traced to the SRAM clock lead. The scan part was
kept.

4.2 Clock gates and balance
---------------------------

The tree builder's own gate copies and its repair pass of the clock tree
(trial A) left every register's arrival as it was. The flow's own split of
the gates by region with every gate at the centre of its registers (trial C)
brought the spread to 0.371 ns and 0.213 ns. A balance that also moved late
branches up the tree (trial D) diverged at the estimate, with registers
between 0.93 and 2.35 ns, and was dropped. A balance that only delays early
branches (trial E) reached 0.16 ns at the estimate but 0.406 ns on the
extraction.

A probe of trial E's arrivals stage by stage showed every register 0.43 ns
later after the SRAM clock lead than before it. The lead's buffer stood at
the macro, so the early tree net that it was moved to carried the wire to the
macro (design review, CL-6). With the buffer at the net's driver (trial F)
the spread fell to 0.208 ns and 0.109 ns. Trial F failed sign-off's
electrical check on FX2's clock pins, whose edge was 0.716 ns after the long
wire against the macro's 0.595 ns (CL-7), and its virus drew 82.04 mW, the
clock group 6.94 mW against run 4's 4.47 mW (CL-10).

Trial G added a second buffer at each macro's clock pin, put the balance
buffers behind the clock gates, where they toggle only while the gate is
open, and aimed them at the 0.75 quantile. It passed the sign-off checks
that it was put through, with the spread at 0.210 ns and 0.121 ns. Its virus
power, 80.41 mW, stayed 1.03 mW above run 4's. Without the gate copies
(trial H) the spread grew to 0.328 ns and the power stayed at 80.46 mW, so
the copies cost no power and were kept.

4.3 Hold margin
---------------

The hold repair margin of run 4 was 0.1 ns. On the layout of run 5 the flow's
extraction timed hold up to 0.09 ns more optimistically than sign-off at the
fast corner, worst at lane registers behind deep gated branches and at most
0.06 ns at SRAM inputs, and within 0.002 ns at the slow and typical corners
(design review, CL-9). Trial G repaired hold with a margin of 0.12 ns, the
0.09 ns and the 0.03 ns that 1.1 keeps, and sign-off found +0.122 ns. It kept
571 hold buffers, above half of run 4's, against 362 in trial F.

4.4 Virus power
---------------

From trial G on, the virus drew 80.4 to 80.6 mW against run 4's 79.38 mW,
and the rise lies in the clock group. Three attempts at it each changed one
part of the tree: no gate copies (H, 80.46 mW), a looser slew aim of the
tree builder (P2, 80.41 mW with setup down to +1.002 ns) and clock wires
without the wider rule (P3, 80.37 mW). None lowered it, so the
virus power and the steady-state step stand in the pending list with their
cause. The feed of each SRAM from a high tree net, the gate copies, the 39
spare clock gates and the 166 lock-up latches all hang on the free-running
clock.

4.5 SRAM feed, scan outputs and late branches
---------------------------------------------

With 153 groups (G') three SRAM leads stayed below 0.25 ns on the hand-off
parasitics at the fast corner (CF1 0.244, FX0 0.247 and FX2 0.155 ns). Trial
I let the feed start on the clock pad's own net and gave the clock pads
spare reach, since the clk root inverter had stood 224.6 um from the nearest
spare (design review, CL-11). FX2's clock, fed by a sg13g2_buf_4 from the
pad's net, still arrived 0.57 ns late at the estimate after 1.7 mm of wire,
and its lead was 0.196 ns. A sg13g2_buf_16 feed (J) brought every lead to
0.308 to 0.501 ns (CL-12).

Trial J's steady-state step read 52.62 mW, 3.36 mW of it in the scan_out[0]
and scan_out[2] pads, because the reordered chains ended on busy registers
and the pads drove their 10 pF loads in functional operation. With an AND
gate opened by scan_en ahead of each pad (K) the step read 48.75 mW (CL-13).
That change moved cells, and a free leaf in the north-east came out 0.18 ns
over the balance aim at the estimate, spreading K's arrivals over 0.356 ns
at the slow corner. The balance now takes such a branch one tree level
higher (L), which gave 0.240 ns and 0.172 ns (CL-14). L is the flow of
run 6.

5 The GDS stage message
=======================

The GDS stage prints the line below.

.. code-block:: text

   fatal: not a git repository (or any of the parent directories): .git

It comes from the kit's seal ring. The seal-ring cell of the kit's KLayout
cell library labels the ring with the kit's version, which a helper of that
library asks of git (``git rev-parse --show-toplevel`` in the library's own
folder). The kit under /opt/pdk is installed and is no git checkout, so git
prints the line and the label reads that the version is unknown. The seal
ring is drawn and the stage goes on. The line depends on the kit's folder,
not on build/ being a link.

Up to commit f0d6d89 only the last command of the stage went into its log,
so the seal ring's output reached the terminal and a failure of the seal
ring would have shown the log of an earlier run. Both runs of the stage now
write into ``6_2_gds.log``, and make prints its last 20 lines when the stage
fails. In run 6 the line appeared in ``6_2_gds.log`` and the stage passed, in
919 s.

6 Not checked
=============

* Trials A to E and H were judged on the flow's extraction alone, and
  trials F and G by the sign-off checks named in section 4, not by a whole
  sign-off run.
* Every own check of ``make signoff`` passed in run 6 (the make target
  ended with exit 0): scan shift and its fault, the reset check on the RTL
  and on the final netlist with their faults, the floorplan check on the
  placed and the final design and its faults, the overflow fault, the IR
  maps and their faults, the views read back, the outline and its fault, the
  clock report, clock power, hold buffers and shift power (53.05 mW).
* The power targets were judged on the typical corner only, and the three
  power attempts on the virus figure only.
* No circuit simulation of the output pads at 10 pF was made (DR-9).
