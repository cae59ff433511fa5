=======================================
Run 13: release 1.8
=======================================

Release 1.8 of Busia-ANC is commit acb327d. It is release 1.7 with the
core ring's VDD and VSS rings 5 um apart instead of 4 um, as the kit's
TopMetal2 rule TM2.bR asks, and with two decks of the project in
sign-off's drc that measure TM2.bR and the wide-line rules of Metal1 to
Metal5 as the kit's layout rules word them. Run 13 built the block from a
fresh clone of acb327d beside the folder that holds the lock, with build/
linked to an empty folder, at 8 threads, by ``make signoff
SIGNOFF_ARGS=--record``, started on 26 December at 17:44 UTC.

1 Verdict
=========

Sign-off ended in SIGNOFF PASS on busia_anc and on busia_anc_130, each
with 30 checks passing and frozen, rebuilt, levels and record not
applicable, and compared the lock on both: none of the 33 locked files
missing or changed and no pending row off the locked list. Its drc ran the
kit's 863 rules, the density rules and the project's two decks, with no
marker. ``make signoff`` then ran the steady-state step of both grades, the
project's own checks and the power breakdown, and exited with make's status
2 after 9,608 s, because one own check failed: ``make check-outline`` finds
101 of the 832 listed lines changed against release 1.0's grid (section 4).
Every other own check passed. ``tb/pending`` holds no row.

.. code-block:: text

   busia_anc: SIGNOFF PASS busia_anc: 30 passed; not applicable: frozen,
       rebuilt, levels, record
   busia_anc_130: SIGNOFF PASS busia_anc_130: 30 passed; not applicable:
       frozen, rebuilt, levels, record
   drc    own/topmetal2  1 rules ran
          own/metals     10 rules ran
          deck           ran 863 KLayout rules, density
   busia_anc     setup/func/slow_1p08V_125C  1.5454 ns (at least 0),
       u_core/u_seq/select_fx_row[0]$_DFF_PN0_/Q to u_core/u_mem_fx0/u_macro/A_DIN[0]
   busia_anc_130 setup/func/slow_1p08V_125C  0.5424 ns (at least 0), the same path
   hold/shift/fast_1p32V_m40C                0.071188 ns (at least 0), both grades
   busia_anc     total   79.28 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   busia_anc_130 total   89.61 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   check-outline: 202 lines differ between runs/r05_outline.txt (<) and
       build/outline/outline.txt (>)

2 TopMetal2 space beside the ring
=================================

2.1 Cause
---------

The kit's layout rules (section 5.25, TopMetal2) ask for 5.0 um of space
beside a TopMetal2 line wider than 5.0 um where the two run side by side
for more than 50.0 um (TM2.bR). The core ring has two rings 10 um wide,
horizontal on TopMetal2 along the south and north edges and upright on
TopMetal1 along the west and east ones. They stood 4.0 um apart
(``ring_spacing_um`` of the grid settings), so each of the two TopMetal2
gaps, about 2,024 um long, broke the rule.

Release 1.7's GDS was rebuilt from commit 19f3877, whose flow equals
fc4da4f's, at 4 threads, in a worktree of its own. Its final stage summary
equals run 12's. On that GDS:

* The kit's deck, with its recommended rules on as sign-off runs it, gives
  no marker of TM2.bR, in its TopMetal2 table alone as in sign-off's whole
  run.
* ``signoff/rules/topmetal2.drc`` (commit 5a11819) gives the two markers,
  and sign-off with that deck as an own deck fails on them:

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 4174 s
           fail own/topmetal2/TM2.bR: 2 of 'TopMetal2 space beside a line
           wider than 5.0 um over a run of more than 50.0 um is below 5.0 um'
           at (1360.80, 346.88) in busia_anc, (1360.80, 2374.72) in busia_anc

The kit's deck measures each TopMetal2 line against the parts of TopMetal2
that are wider than 5.0 um, with the checker's default shielding. A wide
line is there twice, as itself and as a wide part, and its own copy stands
between its neighbour and it, so two wide lines are never measured against
each other. Its rules M1.e, M1.f, Mn.e and Mn.f (sections 5.16 and 5.17)
are written the same way. On 77 planted pairs of ``make wide-space-fault``
the kit's metal1, metaln and topmetal2 tables give 22 markers and leave all
11 pairs of two wide lines unmarked, and ``scripts/drc_markers.py`` fails
on their report. The project's decks give the 33 markers of the bad pairs
and no other.

2.2 Fix
-------

The rings stand 5.0 um apart (commit 05e1f2c). The inner ring, VSS, stays
in place and the outer one, VDD, moves 1 um outward, into the 40 um gap
between core and pad ring. The VDD straps and cell rails end on it 1 um
farther out, and its vias move with it. Sign-off's drc runs both decks on
the die's GDS beside the kit's, at both grades (commits 5a11819 and
acb327d), and on run 13's GDS none of the 11 rules gives a marker.

The grid change reaches the placement. Global placement's log equals that
of the rebuilt release 1.7 up to its first timing repair, which came out
23.6 um2 larger (43,418.594 against 43,395.007 um2). The rebuild ran at 4
threads, a count that gave the same layouts as 8 threads in run 12's
trials. From there every stage gave other cells, so the whole layout is new
and every figure of section 3 was made again.

3 Figures
=========

Each target is given below with run 13's figure for both grades beside run
12's (release 1.7). Slack and power are sign-off's, setup at the slow
corner and hold at the fast one. Port slack, spread, insertion and SRAM
leads are those of the clock report on the final database with the
hand-off parasitics, in func unless the row says otherwise, and group
slacks those of ``make grade-paths`` at each grade's period, run after the
release run on its build. A figure of the layout alone stands once, in the
standard grade's column, with "same" in the fast grade's.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 16 14

   * - Figure
     - Limit
     - Run 12, standard
     - Run 12, fast
     - Run 13, standard
     - Run 13, fast
   * - Setup, func and bist (slow)
     - +0.50 ns
     - +1.581 ns
     - +0.578 ns
     - +1.545 ns
     - +0.542 ns
   * - Lanes, operands unit, statistics unit, sequencer (slow)
     - +0.50 ns
     - +1.592, +1.595, +1.701, +1.651 ns
     - +0.589, +0.592, +0.698, +0.648 ns
     - +1.622, +1.580, +1.736, +1.852 ns
     - +0.619, +0.577, +0.733, +0.849 ns
   * - SRAM reads, A_DOUT to read register (slow)
     - +0.50 ns
     - +1.985 ns (FX2)
     - +0.982 ns (FX2)
     - +2.042 ns (CF1)
     - +1.039 ns (CF1)
   * - Recovery, core reset (slow)
     - +0.50 ns
     - +1.703 ns
     - +0.700 ns
     - +1.834 ns
     - +0.831 ns
   * - Setup in shift with its port paths (slow)
     - port budgets
     - +1.557 ns
     - same
     - +1.682 ns
     - same
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.044 ns (shift), +0.087 ns (func, bist)
     - same
     - +0.071 ns (every mode)
     - same
   * - Sample inputs, setup and hold
     - 26.4 ns, 2 ns
     - +9.516, +2.535 ns
     - same
     - +9.605, +2.556 ns
     - same
   * - Sample outputs, setup and hold
     - 26.4 ns, 10 pF
     - +7.341, +2.080 ns
     - same
     - +7.234, +2.153 ns
     - same
   * - Ring ports, setup and hold
     - 40 ns
     - +19.372, +0.624 ns
     - same
     - +19.072, +0.742 ns
     - same
   * - Every port in shift, setup and hold
     - 40% of 40 ns
     - +1.557, +0.290 ns
     - same
     - +1.682, +0.322 ns
     - same
   * - smp_clk insertion at the 17 sample output registers (slow)
     - 2.075 ns
     - 1.559 to 1.607 ns
     - same
     - 1.742 to 1.751 ns
     - same
   * - clk spread at the functional registers, slow and fast
     - 0.30 and 0.20 ns
     - 0.259 and 0.138 ns
     - same
     - 0.252 and 0.147 ns
     - same
   * - Clock slew at the register clock pins, every mode (typical)
     - 140 ps
     - 94.191 ps, 0 of 7,575 pins over
     - same
     - 95.218 ps, 0 of 7,575 pins over
     - same
   * - SRAM clock lead, least of the ten, fast and slow
     - 0.25 ns (fast)
     - 0.327 ns (FX2), 0.919 ns (FX2)
     - same
     - 0.346 ns (CF1), 0.872 ns (CF1)
     - same
   * - Hold buffers, all and on scan data inputs
     - 564
     - 300 and 20
     - same
     - 247 and 22
     - same
   * - Virus power (BIST march, typical)
     - 79.38 mW at 115 MHz
     - 79.10 mW
     - 89.40 mW
     - 79.28 mW
     - 89.61 mW
   * - Steady-state step (typical)
     - 47.79 mW at 115 MHz
     - 46.75 mW
     - 52.81 mW
     - 46.81 mW
     - 52.88 mW
   * - Drop of the virus, VDD and VSS, at 1 times
     - 19.2 mV
     - 5.88 and 4.96 mV
     - 6.64 and 5.60 mV
     - 5.91 and 5.01 mV
     - 6.68 and 5.66 mV
   * - Drop of the virus, VDD and VSS, at 1.25 times
     - 24 mV
     - 7.35 and 6.20 mV
     - 8.30 and 7.00 mV
     - 7.39 and 6.26 mV
     - 8.35 and 7.08 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 times
     - 19.2 mV
     - 3.85 and 3.25 mV
     - 4.35 and 3.67 mV
     - 4.18 and 3.21 mV
     - 4.72 and 3.62 mV
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 10 and 0
     - same
     - 11 and 0
     - same
   * - DRC (863 rules and the project's 11), LVS, antennas, density
     - clean
     - clean (863 rules)
     - clean (863 rules)
     - clean
     - clean
   * - Die, pads, pin shapes, grid and macro places
     - equal to 1.0's
     - equal (832 lines)
     - same
     - 101 of 832 lines differ, all VDD grid, missed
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
     - 52.1% and 53.3%
     - same
   * - Farthest logic cell from a spare of each type, placed and final
     - 150 um
     - 138.7 and 138.7 um (nand2)
     - same
     - 140.7 and 143.3 um (buf4)
     - same
   * - Scan chains and lock-up latches
     - four of about equal length
     - 1,847 to 1,852 and 178
     - same
     - 1,848 to 1,851 and 178
     - same
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90%
     - the same
     - 96.7% (29 of 30, 1 equivalent) and 90% (18 of 20)
     - the same
   * - Code coverage, lines and branches
     - 90% and 90%
     - 99.7% and 99.0%
     - the same
     - 99.7% and 99.0%
     - the same
   * - Faults of the gain limit flag caught by the bench
     - every one
     - 5 of 5
     - 5 of 5
     - 5 of 5
     - 5 of 5
   * - Step length
     - 4,791 and 5,416 cycles
     - 3,636 cycles
     - 3,636 cycles
     - 3,636 cycles
     - 3,636 cycles
   * - Clock network in the steady-state step (make clock-power)
     - stated
     - 6.763 of 46.54 mW (14.5%)
     - not measured
     - 6.950 of 46.60 mW (14.9%)
     - not measured

The enable paths into the macros keep at least +4.439 ns from the
sequencer and +3.655 ns from the BIST engine at 8.695 ns, and +3.436 and
+2.652 ns at 7.692 ns, and the BIST compare from the read registers
+2.948 and +1.945 ns (``make grade-paths``, every enable pin of the ten
macros in func and bist). The view check matched both grades' views to
sign-off's setup (+1.545401 against +1.5454 ns, +0.542402 against
+0.5424 ns).

4 Layout
========

The flow's stage summaries of run 13 are given below.

.. code-block:: text

   synthesis     34,285 cells without buffers and ties
   clock trees   setup +0.092 ns slow, hold +0.065 ns fast (register paths)
   global route  11 gcells over the adjusted capacity, 0 over the physical
   ECO stage     cells made weaker                        1797
                 cells made stronger or faster            112
                 cells added                              216
                 nets routed again                        2998
                 register setup slack, slow (ns)          0.466 to 0.545
                 hold slack, fast (ns)                    0.115 to 0.072
                 core clock spread, slow (ns)             0.458 to 0.257
                 core clock spread, fast early (ns)       0.219 to 0.137
                 least SRAM clock lead, fast (ns)         0.290 to 0.348
                 clock nets over the slew aim             0 to 0
                 gcells over the adjusted capacity        3
                 router DRC markers                       0
   finishing     49,497 standard cells, 880,650 um2, 4,007,432 um of signal
                 wire, 0 DRC markers, 0 antenna violations

The layout of commit 05e1f2c built in the main checkout before the run
(trial layout, same settings) gave the same ECO summary line for line, and
so did the layout of commit 4c1b99a, whose grid settings differ from
acb327d's in a comment only, with the same cells in the same places after
the ECO stage.

``make check-outline`` lists 101 lines of run 13 that differ from release
1.0's listing, each once on either side, all on VDD: the two TopMetal2 and
two TopMetal1 ring lines, 65 TopMetal2 and 19 TopMetal1 strap lines that
end on the outer ring, 12 via lines (the five via layers of the stacks from
the Metal1 rails up to TopMetal1 at the ring, and seven kinds of TopVia2
array on the ring and the straps) and the line of VDD's 3,264 Metal5 fill
patches. The die, the pads and bond pads, the abstract's pins, the macros,
the obstructions and every VSS line equal release 1.0's.

5 Power
=======

At 115 MHz the virus draws 79.28 mW, 0.18 mW above run 12 and 0.10 mW
below release 1.0's 79.38 mW, and the steady-state step 46.81 mW. ``make
power-breakdown`` puts the rise in the clock pads, roots and trees above
the gates, 3.660 mW against run 12's 3.391 mW, while the balance buffers
(0.315 mW) and the trees below the gates (0.418 mW) draw less. The lines of
the virus at 115 MHz beside run 9's, the reference that the breakdown
keeps, are given below.

.. code-block:: text

   component                                        cells reference     mW  reference   change
   Clock pads, roots and trees above the gates        236       246  3.660      3.326   +0.334
   Balance buffers                                    509       579  0.315      0.423   -0.108
   Clock trees below the gates                       1492      1745  0.418      0.481   -0.063
   Data logic                                       32246     32442  1.576      1.613   -0.037
   SRAM macros                                         10        10 67.858     67.858   +0.000
   total                                           178039    179411 79.282     79.159   +0.123

At 130 MHz the virus draws 89.61 mW and the steady-state step 52.88 mW.
Sign-off's static drop of the virus lies at FX0 on VDD and at a core tree
buffer in the north band's west on VSS at both grades, with 12.45 mA on
average at each of the six core supply pads of a rail in the fast grade's
virus. ``make ir-maps`` drew the maps of runs/ (the virus and the
steady-state step at 115 MHz, the virus at 130 MHz). ``make clock-power``
gives the clock network 6.950 mW of 46.60 mW in the steady-state step at
115 MHz (14.9%), and ``make shift-power`` 51.24 mW.

6 Stage wall times and continuous integration
=============================================

The stages of run 13 took the wall times below. ``make test`` from a fresh
clone of acb327d ran beside the run's GDS stage, and the sign-off of
release 1.7's rebuilt GDS (section 2.1, 4 jobs at the lowest priority) ran
beside its first hour of sign-off, so the GDS and sign-off times are longer
than run 12's on a machine to itself.

====================== ============ ============
Stage                  Run 12       Run 13
====================== ============ ============
Synthesis              8 s          9 s
Floorplan to placement 14 s         21 s
Clock trees            20 s         28 s
Global route           5 s          7 s
Detailed route         55 s         86 s
ECO stage              223 s        247 s
Finishing              10 s         16 s
GDS                    841 s        1,422 s
Sign-off               51 min       70 min (115 MHz),
                       (both)       87 min (130 MHz)
Steady-state IR        21 min       29 min
Own checks             9 min        15 min
All                    101 min      160 min
====================== ============ ============

``make test`` (the README's test command, run by the continuous
integration script) passed 18 of 18 steps in 1,044 s from a fresh clone of
acb327d with an empty home folder, at a lowered priority beside run 13,
within its aim of 20 minutes. Its new step, ``wide-space-fault``, took
9 s. The tree of acb327d differs from the landing commit only in this
record, the README, the runs table, the documents, the recorded figures
and pictures, and the comment above the ring settings in
``flow/settings.tcl``.

``make signoff`` does not draw the layout picture, so the README's picture
was drawn after the run from run 13's final DEF by ``make picture`` in the
run's clone. The drop maps are those of ``make ir-maps`` in the run.

7 Not met or not checked
========================

7.1 Not met
-----------

* The grid of release 1.0 (``make check-outline``): 101 of 832 lines
  differ, all of them the VDD ring and what ends on it. No grid that meets
  TM2.bR can keep release 1.0's 4 um gap, so the check stays as it is and
  fails. This is the only own check that failed.

7.2 Weak points
---------------

* The standard grade's virus draws 79.28 mW, 0.10 mW below release 1.0's
  79.38 mW, while layouts of one flow and netlist scatter by about
  0.25 mW from build to build.
* The fast grade keeps +0.542 ns of setup against the +0.50 ns kept for a
  later metal-only change, on the sequencer's select_fx_row to A_DIN of
  FX0, and the ECO stage's own register setup ended at 0.545 ns at
  7.692 ns against its floor of 0.50 ns.
* The core clock's spread keeps 0.048 ns to its limit at the slow corner
  (0.252 ns).
* In shift the 17 sample output registers are clocked last of all clk
  registers (2.771 to 2.780 ns at the slow corner), and clk's spread in
  shift is 0.731 ns (run 12: 0.563 ns). Sign-off's shift port skew is
  0.418 ns against 1.2 ns, and no other limit applies in shift.
* The spares' reach grew to 140.7 um placed and 143.3 um final (buf4),
  6.7 um within the 150 um target (run 12: 138.7 um).
* The project's decks measure the five wide-line rules of the kit's
  layout rules that the kit's deck writes with a wide copy. No other rule
  of the kit's deck was read for the same pattern.
* Carried from release 1.7: the ring clock's route depends on the router,
  the slew repair can hand a dont_touch SRAM feed to a buffer insertion,
  the core reset is distributed by repair buffers, synthesis keeps 0.30 ns
  of margin, drivers that keep their size have slow edges inside the tree,
  the spare clock gate branches are weak, a sample reset shorter than 16
  clk periods is ruled out only by the specification, mutants 10, 93 and
  109 survive, the output pads are beyond their rating at 10 pF (DR-9) and
  the I/O supply is not analysed.

7.3 Not checked
---------------

* Release 1.7's rebuilt GDS had sign-off's drc alone. Its other figures
  were not judged again.
* The trial layout of 05e1f2c had sign-off's power check alone
  (79.282 mW, equal to run 13's), the clock report, ``make
  check-outline`` and the two decks run by KLayout outside sign-off.
