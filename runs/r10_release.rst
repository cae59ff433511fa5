=======================================
Run 10: release 1.5
=======================================

Release 1.5 of Busia-ANC is commit 38fb8d3. It adds a fast grade of the
same die: one RTL, one layout and one GDS go through sign-off at 130 MHz
(busia_anc_130, core clock 7.692 ns) and at 115 MHz (busia_anc, 8.695 ns).
Both passed, but two targets of the release were missed, so release 1.5 is
not signed off (section 1).
The layout is closed at 7.692 ns, and the standard grade's figures are those
of the same layout timed at 8.695 ns. The RTL is release 1.4's, unchanged,
so the freeze point stays at 20f80d8. Run 10 built the block from a fresh
clone of 38fb8d3 beside the folder that holds the lock, with build/ linked
to an empty folder, at 8 threads, by ``make signoff SIGNOFF_ARGS=--record``,
which runs both grades' sign-off side by side.

The first start of run 10, from a fresh clone of 38fb8d3 on 24 December at
22:57, ended in SIGNOFF PASS on both configurations and wrote the rows of
runs/signoff.csv. Its build folder was lost with the machine that held it
before its own reports had been read in full, so run 10 was made again from
a new fresh clone of the same commit on 25 December at 01:41, in the same
way. Both starts wrote the same rows of runs/signoff.csv, and every figure
of this record comes from the second, which is the run named run 10 below.

1 Verdict
=========

Sign-off ended in SIGNOFF PASS on busia_anc_130 and on busia_anc, each with
every check passing or not applicable, and compared the lock on both. Each
lock check found none of the 33 locked files missing or changed, no pending
row off the locked list and every locked limits file included.
``make signoff`` then ran the steady-state step of both grades, the
project's own checks and the power breakdown, which all passed, and exited
with 0 after 13,900 s. The lines below are from the end of both
sign-off runs and from their reports.

.. code-block:: text

   busia_anc_130: PASS  lock         3 of 3 items passed, 0 s
   busia_anc_130: PASS  slack        63 of 63 items passed, 673 s
   busia_anc_130: PASS  clocks       21 of 21 items passed, 1324 s
   busia_anc_130: PASS  power        5 of 5 items passed, 3205 s
   busia_anc_130: PASS  ir           2 of 2 items passed, 4017 s
   busia_anc_130: SIGNOFF PASS busia_anc_130: 30 passed; not applicable:
       frozen, rebuilt, levels, record
   busia_anc: SIGNOFF PASS busia_anc: 30 passed; not applicable: frozen,
       rebuilt, levels, record
   busia_anc_130 setup/func/slow_1p08V_125C  0.57462 ns (at least 0),
       u_core/u_bist/check_one_q[2]$_DFF_PN0_/Q to
       u_core/u_bist/mismatch_q[2]$_DFF_PN0_/D
   busia_anc setup/func/slow_1p08V_125C      1.5776 ns (at least 0), the same path
   hold/shift/fast_1p32V_m40C                0.067398 ns (at least 0), both grades,
       u_core/u_ring/command[7]$_DFFE_PP_/Q to u_core/u_regs/mu_w[7]$_DFF_PN0_/D
   busia_anc_130 total   89.54 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   busia_anc total       79.21 mW on the run test=bist, mode bist, corner typ_1p20V_25C

Every target of release 1.5 (section 2) is met but two: the sample clock's
insertion below, and the time of ``make test``, which misses its aim on this
machine (section 7). The clock report
gives the sample clock's insertion at the 17 sample output registers as
2.045 to 2.157 ns at the slow corner, against the 2.075 ns that release 1.2
set and that no later release may exceed (run 9: 1.666 to 1.976 ns). The
project's own checks do not judge that figure, and it was found when the
run's figures were read. ``tb/pending`` held no row at 38fb8d3, and the row
was added after the run with its cause (section 8), so release 1.5
(38fb8d3) is not signed off, and release 1.4 stays the signed-off release
of the standard grade. The worst setup path is the same in both grades and
in func and bist, the BIST compare from ``u_core/u_bist/check_one_q[2]`` to
``mismatch_q[2]``, and the three next groups lie within 0.025 ns of it: the
operands unit's frame register from a lane result (+0.590 ns at 7.692 ns),
the sequencer's address (+0.591 ns) and lane 1's partial sum (+0.600 ns).

2 Figures
=========

Each target of release 1.5 is given below with run 10's figure for both
grades beside run 9's (release 1.4, commit f4b965a, 115 MHz). Slack and
power are sign-off's, setup at the slow corner and hold at the fast one.
Port slack, spread, insertion and SRAM leads are those of the clock report on
the final database with the hand-off parasitics, in func unless the row says
otherwise, at each grade's period. A figure of the layout alone stands once,
in the standard grade's column, with "same" in the fast grade's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - Figure
     - Limit
     - Run 9 (1.4, 115 MHz)
     - Run 10, standard (115 MHz)
     - Run 10, fast (130 MHz)
   * - Setup, func and bist (slow)
     - +0.50 ns
     - +0.633 ns
     - +1.578 ns
     - +0.575 ns
   * - Statistics unit: gain, Pe and Pf updates (slow)
     - +0.50 ns
     - +1.713, +1.240 (Pf) ns
     - +1.982, +1.751, +1.782 ns
     - +0.979, +0.748, +0.779 ns
   * - Lane partial sum, operands unit, sequencer (slow)
     - +0.50 ns
     - +0.633 ns (lane 4)
     - +1.603, +1.593, +1.594 ns
     - +0.600, +0.590, +0.591 ns
   * - SRAM reads, A_DOUT to read register (slow)
     - +0.50 ns
     - not listed
     - +2.051 ns (FX3)
     - +1.048 ns (FX3)
   * - Enables from the sequencer and from the BIST engine (slow)
     - +0.50 ns
     - not listed
     - +4.122, +1.957 ns
     - +3.119, +0.954 ns
   * - Recovery, core reset (slow)
     - +0.50 ns
     - not listed
     - +1.627 ns
     - +0.624 ns
   * - Setup in shift with its port paths (slow)
     - port budgets
     - +1.579 ns
     - +1.627 ns
     - same
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.070 ns
     - +0.067 ns (shift), +0.075 ns (func, bist)
     - same
   * - Sample inputs, setup and hold
     - 26.4 ns, 2 ns
     - +9.608, +2.600 ns
     - +9.734, +2.393 ns
     - same
   * - Sample outputs, setup and hold
     - 26.4 ns, 10 pF
     - +6.799, +2.287 ns
     - +6.719, +2.348 ns
     - same
   * - Ring ports, setup and hold
     - 40 ns
     - +19.095, +0.601 ns
     - +19.325, +0.581 ns
     - same
   * - Every port in shift, setup and hold
     - 40% of 40 ns
     - +1.579, +0.271 ns
     - +1.627, +0.255 ns
     - same
   * - smp_clk insertion at the 17 sample output registers (slow)
     - 2.075 ns
     - 1.666 to 1.976 ns
     - 2.045 to 2.157 ns, missed
     - same
   * - clk spread at the functional registers, slow and fast
     - 0.30 and 0.20 ns
     - 0.274 and 0.175 ns
     - 0.254 and 0.136 ns
     - same
   * - Clock slew at the register clock pins, every mode (typical)
     - 140 ps
     - 89.651 ps, 0 of 7,574 pins over
     - 89.532 ps, 0 of 7,574 pins over
     - same
   * - SRAM clock lead, least of the ten, fast and slow
     - 0.25 ns (fast)
     - 0.317 ns (FX2), slow not listed
     - 0.364 ns (FX0), 0.923 ns (CF0)
     - same
   * - Hold buffers, all and on scan data inputs
     - 564
     - 306 and 26
     - 320 and 19
     - same
   * - Virus power (BIST march, typical)
     - 79.38 mW at 115 MHz
     - 79.16 mW
     - 79.21 mW
     - 89.54 mW
   * - Steady-state step (typical)
     - 47.79 mW at 115 MHz
     - 47.03 mW
     - 46.86 mW
     - 52.93 mW
   * - Drop of the virus, VDD and VSS, at 1 times
     - 19.2 mV
     - 5.84 and 5.00 mV
     - 5.94 and 5.03 mV
     - 6.72 and 5.68 mV
   * - Drop of the virus, VDD and VSS, at 1.25 times
     - 24 mV
     - 7.30 and 6.24 mV
     - 7.43 and 6.29 mV
     - 8.40 and 7.10 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 times
     - 19.2 mV
     - 4.43 and 3.40 mV
     - 3.62 and 3.17 mV
     - 4.09 and 3.58 mV
   * - Drop of the steady-state step, VDD and VSS, at 1.25 times
     - 24 mV
     - 5.54 and 4.25 mV
     - 4.52 and 3.96 mV
     - 5.11 and 4.47 mV
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 22 and 0
     - 18 and 0
     - same
   * - DRC (863 rules), LVS, antennas, density
     - clean
     - clean
     - clean
     - clean
   * - Die, pads, pin shapes, grid and macro places
     - equal to 1.0's
     - equal (832 lines)
     - equal (832 lines)
     - same
   * - Cells (synthesis, without buffers and ties), outline goal
     - 66,000, 7,407,107 um2
     - 34,076, 7,407,107 um2
     - 34,556, 7,407,107 um2
     - same
   * - Utilization, placed, without and with the spares
     - 52%
     - 52.1% and 53.2%
     - 52.2% and 53.3%
     - same
   * - Farthest logic cell from a spare of each type, placed and final
     - 150 um
     - 149.9 and 149.0 um (nand2)
     - 133.1 and 135.3 um (nand2)
     - same
   * - Scan chains and lock-up latches
     - four, within one register
     - 1,849 each and 178
     - 1,849 each and 178
     - same
   * - Faults of the gain limit flag caught by the bench
     - every one
     - 5 of 5
     - 5 of 5
     - 5 of 5
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% (29 of 30, 1 equivalent) and 90% (18 of 20)
     - 96.7% (29 of 30, 1 equivalent) and 90% (18 of 20)
     - the same
   * - Code coverage, lines and branches
     - 90% and 90%
     - 99.7% and 99.0%
     - 99.7% and 99.0%
     - the same
   * - Step length
     - 4,791 and 5,416 cycles
     - 3,636 cycles
     - 3,636 cycles
     - 3,636 cycles
   * - Clock network in the steady-state step (make clock-power)
     - stated
     - 7.008 of 46.82 mW (15.0%)
     - 6.999 of 46.64 mW (15.0%)
     - not measured

The clock report ran at both periods (``build/clock_report`` and
``build/clock_report_130``), and its two sets of reports differ only in the
period that they name. The ports are timed against their own clocks in func
and bist and against the 40 ns shift clock in shift, and the trees do not
depend on the core period, so port slack, spread, insertion and SRAM leads
are the same at both grades. The shift row gives the port path from scan_en
through its gate to scan_out[2], which sign-off's shift mode gives as
+1.627 ns too. Hold does not depend on the period, and sign-off gives the
same hold figures to both grades. The enable row gives A_MEN of FX3 from the
sequencer and A_BIST_MEN of FX2 from the BIST engine, the worst of their
kind, and the recovery row the core reset synchronizer's path to the read
registers of FX0. The SRAM lead at the slow corner is the least of the ten
in the clock report, against the 0.39 ns that the 512x64 reads need at
7.692 ns (specification, section 6.6). The fast grade has no power limit of
its own, and ``make clock-power`` reads the standard grade's steady-state
step only.

The standard grade draws 46.86 mW in the steady-state step, 0.17 mW less
than run 9 and 0.93 mW below release 1.0's 47.79 mW, and 79.21 mW in the
virus, 0.05 mW more than run 9 and 0.17 mW below release 1.0's 79.38 mW. The
steady-state step's worst drop lies at the core clock's
tree buffers clkbuf_3_0__f__00613_ (VDD) and clkbuf_leaf_22__00613_ (VSS)
in the central band. On the final database the cells and macros fill 53.1%
of the core and 54.3% with the spares, which the floorplan check notes and
does not judge. Sign-off's proof of the netlist against the RTL rests on
20,000 random cycles at 337 of its 24,586 compare points, the lanes' partial
sums, and compares with scan_en at 0 only.

3 Diagnosis
===========

Release 1.4's RTL was synthesized, placed, routed and timed at 7.692 ns with
scan flops, clock gates, 5% OCV and 0.26 ns of setup uncertainty, on the
flow of release 1.4 with only the core period changed (trial D0, commit
3e1d6ee). Sign-off timed its routed DEF at the slow corner with
``--only timing,clocks`` on busia_anc_130, and ``make grade-paths`` tabled
the endpoints on sign-off's own parasitics.

The plan's figures scaled run 9's slack by the period, which put the lane
multiply at about -0.37 ns. They did not occur. Synthesis builds each adder
and product for the period that it is given, so at 7.692 ns it built the
lane faster (34,620 logic cells against 34,076) and estimated the lane with
0.13 ns to spare. No endpoint of the routed layout was below +0.50 ns. The
table gives each group's worst setup path in func. Bist differs only in the
macro inputs, whose worst is +1.251 ns (A_BIST_MEN of FX2).

.. code-block:: text

   group        ends  <0.50  worst   levels   ck-q   cell   wire   skew
   lanes        2684      0 +0.823  29 ( 5)  0.391  5.756  0.051 -0.233
   operands     2243      0 +0.994  32 ( 2)  0.438  5.640  0.026 -0.174
   read fx2       67      0 +0.882   0 ( 1)  6.790  0.116  0.001 +0.572
   read (other)  475      0 +1.024 to +2.877 (cf0 cf1 fx0 fx1 fx3 pm xu ref ph)
   bist           63      0 +1.122   7 ( 7)  0.341  5.423  0.176 -0.263
   sequencer     269      0 +1.115  15 ( 3)  0.494  5.203  0.049 -0.253
   statistics    513      0 +0.837  33 ( 4)  0.374  5.776  0.020 -0.264
   registers     103      0 +1.248  36 ( 4)  0.463  5.121  0.020 -0.379
   sample        180      0 +3.389   6 ( 0)  0.721  2.283  0.036 -0.791
   sram (pins)  1518      0 +1.251   0 (13)  0.400  4.316  0.116 -1.005
   all         15635      0 +0.823
   recovery     6929      0 +0.681  (core reset synchronizer to a lane entry)

Levels count the cells after the launching pin, with buffers and inverters
in parentheses. Cell delay carries every path of the lanes, the operands
unit, the statistics unit and the register unit: logic depth sets them, and
wire is under 0.06 ns on each. The SRAM reads are set by the macros: A_DOUT
takes 6.77 to 6.79 ns derated on the 512x64 macros, 6.61 ns on the 512x16
and 5.30 ns on the 256x16, the read register stands 38 to 53 um from its
pin with one buffer in front on the 512x64 macros and none on the others,
and the SRAM clock leads its read registers by 0.86 to 1.22 ns at the slow
corner (0.30 ns at the fast corner, the flow's setting). The sequencer's
enables keep +2.99 ns or more (A_MEN of FX3), the enables from the BIST
registers that reach all ten macros +1.25 ns (A_BIST_MEN of FX2), and the
BIST compare from the read registers +2.75 ns or more.

What failed was the clock tree, so the clock sets the grade. After routing
the core clock's registers spread over 0.380 ns at the slow corner, and the
ECO stage ended at 0.435 ns, against 0.30 ns, which stopped the flow. The
tree builder had clocked the lane operand, coefficient and register-unit
branches 0.09 to 0.26 ns early, and the branch balance may delay a branch
only where its launched paths keep 0.55 ns plus a 0.10 ns buffer. The worst
launched path of every such branch was a half-cycle scan path through a
lock-up latch into an SCD pin, 0.58 to 0.72 ns, because the layout's
constraints, which hold every mode at once, timed shift paths against the
7.692 ns core clock. The skew column above shows how much of each group's
slack came from an early launch.

4 Fixes
=======

4.1 Constraints
---------------

SCD pins and lock-up latches take data only while scan_en is high, in the
shift mode at 40 ns, so the layout's constraints give them the ports' shift
cycles (five of 7.692 ns for setup, hold at the launch edge). Trial A1 then
stopped in the ECO stage on its setup floor at -0.055 ns: a path from the
ring command register to the register unit's answer, clocked by clk through
the test clock mux, is one core period long in test mode, while as a
ring_clk crossing it keeps +1.117 ns within its 7.692 ns bound. Paths
between the sample and ring registers and the core registers exist against
clk only in test mode, so they get the shift cycles too, and the functional
crossings keep their one-period bound, which outranks a multicycle.
Sign-off's modes time all of these paths: func and bist hold scan_en and
test_mode low, and shift times them at 40 ns.

The crossing bounds follow the grade. Each configuration gives its modes the
core period as CORE_PERIOD_NS, and the functional constraints bound the data
paths of the three asynchronous crossings to it. The constraints as each
sign-off run read them (timing/func/slow_1p08V_125C/effective.sdc) give:

.. code-block:: text

   configuration  clk period  clk to smp_clk  clk to ring_clk  smp_clk to clk  ring_clk to clk
   busia_anc      8.695 ns    8.695 ns        8.695 ns         8.695 ns        8.695 ns
   busia_anc_130  7.692 ns    7.692 ns        7.692 ns         7.692 ns        7.692 ns

Each bound is a ``set_max_delay -ignore_clock_latency`` between the two
clocks, in func as in bist. The layout's constraints set the same
7.692 ns, and the hand-off views write each grade's bounds into
``busia_anc_func.sdc`` and ``busia_anc_130_func.sdc``. The reset and scan
input ports keep their bound of 24 ns in both.

4.2 Synthesis margin
--------------------

Synthesis reads its own constraints, which add 0.30 ns of setup uncertainty
to clk, because the layout keeps 0.50 ns for metal-only changes and the lane
multiply left synthesis 0.13 ns and the routed layout 0.31 to 0.48 ns. At
0.40 ns synthesis removed four unread registers of the operands unit's
dispatch delay (7,392 of 7,396), which sign-off's RTL check cannot follow,
and so did 0.30 ns when synthesis also saw the test-mode paths relaxed (A2).
Synthesis therefore keeps those paths at one core period, as release 1.4
built them. With the margin, synthesis met 7.692 ns with 0.06 ns to spare on
its own 0.56 ns uncertainty, for 0.01% more area. A synthesis at high effort
was tried and not taken: it met with 0.007 ns to spare and removed eight
registers.

4.3 Clock tree
--------------

With the shift paths out of the way, the lane operand branches were still
0.14 to 0.31 ns early on trial A4, and their multiply paths (0.50 to 0.62 ns
of launch slack) kept the balance from delaying them: the core spread went
from 0.381 to 0.360 ns in the ECO stage. Before each balance round of the
ECO stage, the paths that such a branch launches are now repaired, cells one
drive stronger, up to the room for its delay buffers (0.55 ns and 0.10 ns a
buffer), so that the balance can delay it. On A5 this made 2 to 6 cells
faster in each of 10 branches and took the spread to 0.198 ns slow and
0.121 ns fast.

The delays and the deeper tree of the new placement took the standard
grade's virus to 79.432 mW (A4) and 79.452 mW (A5), over release 1.0's
79.38 mW, with the clock tree buffers 0.24 to 0.26 mW above run 9's. After
the last balance the tree is now tried one drive weaker once more, within
the slew aim, the margins and the SRAM lead, up to a spread of 0.25 ns slow
and 0.15 ns fast. On A6, 271 tree cells went one drive weaker, the virus
fell to 79.210 mW and the spread ended at 0.256 and 0.123 ns.

The slew repair's copy of a tree driver now takes its clock from the net
above only where that net has room for one more load, and otherwise from a
copy of the cell above. A4's first route had stopped with 9 loads on
clknet_2_0__f__00613_ against the kit's 8.

4.4 Spares
----------

Trial A3's placement failed the floorplan check in continuous integration:
rebuffer1359 at (1551.8, 2186.7), in the channel beside FX1, lay 151.0 um
from a spare nand2, although every cell lay within 130 um of a group's
centre. The types of a group stand up to about 15 um from its centre. Every
group, those added for reach included, now moves to the centre of the open
cells nearest to it and takes a legal place again, and a free stretch of a
row between blockages counts at its middle where no sample point falls in
it. The farthest open cell came within 126.4 um of a group's centre, and
the placed design's farthest cell within 133.1 um of a spare of each type,
with 166 groups against run 9's 173, so no spare was added.

4.5 Unchanged
-------------

The ECO stage's setup floor (0.50 ns) and margins (0.55 ns) stay in ns, as
does the clock slew aim of 0.15 ns at the slow corner at every stage. The
flow keeps the SRAM clock 0.30 ns ahead of its launching registers at the
fast corner, the floor being 0.25 ns, since the diagnosis left the reads
+0.88 ns and the slow-corner lead is already 0.86 to 1.22 ns. No RTL file
changed, so the bench, the proof against the base RTL, the five faults of
the gain limit flag and the mutant draw are those of release 1.4.

5 Release run
=============

Run 10 rebuilt trial A6's flow from synthesis. The first start's final DEF
was identical to trial A6's, and the second start wrote the same 36 rows of
runs/signoff.csv as the first, wire length, cell area, slack, power and
bench windows included, so the flow repeated itself at 8 threads. The flow's
stage summaries of run 10 are given below.

.. code-block:: text

   synthesis     34,556 cells without buffers and ties, 7,396 registers,
                 1,194 buffers, 2 ties
   clock trees   setup +0.086 ns slow, hold +0.071 ns fast (register paths)
   global route  18 gcells over the adjusted capacity, 0 over the physical
   ECO stage     cells made weaker                        2047
                 cells made stronger or faster            65
                 cells added                              209
                 nets routed again                        3327
                 register setup slack, slow (ns)          -0.007 to 0.547
                 hold slack, fast (ns)                    0.111 to 0.064
                 core clock spread, slow (ns)             0.381 to 0.256
                 core clock spread, fast early (ns)       0.157 to 0.123
                 least SRAM clock lead, fast (ns)         0.315 to 0.366
                 clock nets over the slew aim             0 to 0
                 gcells over the adjusted capacity        1
                 router DRC markers                       0
   finishing     50,299 standard cells, 887,194 um2, 3,986,524 um of signal
                 wire, 0 DRC markers, 0 antenna violations

The register setup of -0.007 ns before the ECO stage is a recovery check of
the routed design, from the core reset synchronizer to a read register of
FX1, which the stage brings to +0.552 ns (section 8). The stage summaries
give -3.703 ns at the slow corner in the corner rows. That is the port path
from scan_en through its gate to scan_out[2], which the layout's
constraints time against five core cycles (38.46 ns) where shift has 40 ns,
and which the repair sets apart as a path that it cannot mend. Sign-off's
shift mode gives that path +1.627 ns at the slow corner. The rest of the
difference between the two figures, about 2.3 ns of arrival at the pads,
was not investigated. The flow's limit report of the final database
counts 87 slew and 567 load misses, which are the pads at the board's
10 pF and input edges (DR-9) and the SRAMs' A_DOUT pins, whose wires to
their read registers carry about 0.01 pF against a limit that the report
rounds to 0.00 pF. The ECO stage fails only where a count grows, and
sign-off's electrical check found no pin over its limits in any mode.

Sign-off's power check of each grade ran the BIST march of its own design
file. The standard grade's bench applied clk at 8.696 ns and the fast
grade's at 7.692 ns, as their power reports state, and the activity windows
of the march, from the bench's BIST start to its end, are 58,957 to
93,737 ns and 58,957 to 89,725 ns. The march takes the same cycles in a
window 0.8846 times as long, which is 7.692 / 8.695. The virus draws
79.210 mW at 115 MHz and 89.537 mW at 130 MHz, 1.1304 times as much, and the
energy of the window is the same, 2,754.94 and 2,754.87 nJ, so the fast
grade's power run was made at 130 MHz and nothing else in it differs.

``make power-breakdown`` split both workloads of both grades by component
beside run 9's, from sign-off's power of each instance
(``build/power_breakdown``). Each column adds up to sign-off's power_mw of
its run.

.. code-block:: text

   component                          cells         virus (mW)                step (mW)
                                      run 9  run 10  run 9  115 MHz  130 MHz  run 9  115 MHz  130 MHz
   Clock pads, roots, trees above gates    246    250  3.326    3.152    3.549  3.327    3.152    3.549
   SRAM clock feeds                         20     20  0.514    0.448    0.507  0.514    0.448    0.507
   Clock gates and gate copies             221    224  0.469    0.481    0.543  0.537    0.529    0.597
   Spare clock gates and their trees       158    132  0.130    0.166    0.188  0.130    0.166    0.188
   Balance buffers                         579    772  0.423    0.599    0.677  0.558    0.723    0.817
   Lock-up latches                         178    178  0.026    0.026    0.030  0.151    0.148    0.167
   Clock trees below the gates            1745   1488  0.481    0.505    0.573  1.974    1.993    2.253
   Hold buffers                            306    320  0.005    0.000    0.000  0.002    0.011    0.012
   Scan path                                19    108  0.023    0.040    0.046  0.014    0.076    0.086
   Signal pads                              52     52  0.032    0.032    0.032  0.062    0.062    0.071
   Free-running registers                  732    732  2.980    2.961    3.332  3.438    3.424    3.853
   Registers behind a gate                6664   6664  1.279    1.282    1.452 11.987   11.904   13.455
   Data logic                            32442  32665  1.613    1.659    1.881  9.617    9.506   10.745
   SRAM macros                              10     10 67.858   67.858   76.726 14.720   14.719   16.636
   All other rows                       136039 135310  0.001    0.001    0.001  0.001    0.001    0.001
   total                                179411 178925 79.159   79.210   89.537 47.032   46.861   52.935

At 115 MHz the virus rose by 0.051 mW from run 9. The balance buffers carry
+0.176 mW (772 against 579 cells), which the lower draw of the tree above
the gates (-0.174 mW) and of the SRAM feeds (-0.066 mW) makes up, and the data
logic adds 0.046 mW. The steady-state step fell by 0.171 mW, in the tree
above the gates, the data logic and the gated registers, against +0.165 mW
of balance buffers and +0.062 mW of scan path buffers. The scan path row
counts the buffers on scan data wires, 108 against 19. At 130 MHz every
switching row rises with the clock while leakage stays, and the macros
draw 76.73 mW in the march against 67.86 mW. The fast grade's step, at
52.94 mW, lies 5.14 mW above release 1.0's 47.79 mW, which binds only the
standard grade.

Sign-off's static drop of each grade's virus, with ideal sources at the six
core supply pads of each rail, lies at FX0 on both rails, and ``make ir-maps``
drew the maps and listed the worst instances of both grades
(``build/ir_maps`` and ``build/ir_maps_130``). The maps of the standard
grade's virus and steady-state step are runs/ir_virus_VDD.png,
runs/ir_virus_VSS.png, runs/ir_steady_VDD.png and runs/ir_steady_VSS.png,
and those of the fast grade's virus runs/ir_virus_130_VDD.png and
runs/ir_virus_130_VSS.png. The worst instances of the fast grade's virus
are given below, with the figures at 1.25 times its power.

.. code-block:: text

   VDD  u_core/u_mem_fx0/u_macro   755.1, 2184.8   6.72 mV 0.560%   x1.25  8.40 mV  Row 1, FX0
        u_core/u_mem_cf0/u_macro   755.1, 1829.9   6.64 mV 0.554%   x1.25  8.30 mV  Row 2, CF0
        clkbuf_leaf_29__00613_     678.2, 2249.6   6.44 mV 0.537%   x1.25  8.05 mV  North band, west
   VSS  u_core/u_mem_fx0/u_macro   755.1, 2113.1   5.68 mV 0.474%   x1.25  7.10 mV  Row 1, FX0
        rebuffer1411              1054.5, 1768.8   5.68 mV 0.473%   x1.25  7.10 mV  Central band, centre
        clkbuf_8_47__f__00613_    1056.9, 1768.8   5.68 mV 0.473%   x1.25  7.10 mV  Central band, centre

At 130 MHz each core supply pad carries 12.44 mA on average in the virus
(11.00 mA at 115 MHz), and the most loaded one, u_pad_vdd_south_0,
17.71 mA (15.67 mA).

6 Attempts
==========

Each trial ran the flow from synthesis at 8 threads, or the ECO stage again
on an earlier trial's routed layout (A5, A6). Those that finished the ECO
stage were judged by sign-off with ``--only timing,clocks`` and with
``--only power``, each on both grades with its own --out. The others
stopped in the ECO stage on a check of the flow and left no finished
layout, so their figures are the flow's own.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Trial
     - Change
     - Result
   * - D0
     - release 1.4's RTL and flow at 7.692 ns (3e1d6ee)
     - routed: sign-off +0.681 ns (recovery), +0.823 ns setup, hold +0.096
       ns, slew 82.98 ps; ECO stage stopped, spread 0.380 to 0.435 ns slow
   * - A1
     - shift cycles for SCD pins and lock-up latches
     - routed spread 0.303 ns; ECO stage stopped on its setup floor, -0.055
       ns at the test-mode ring command path, spread 0.299 to 0.311 ns
   * - A2
     - A1, shift cycles for the test-mode domain paths (in synthesis too),
       synthesis margin 0.30 ns, spare lattice points moved
     - synthesis removed 4 registers; routed balance overshot (4.333 to
       4.827 ns); ECO stage stopped: a raised branch left a leaf net with 9
       loads, spread 0.475 to 0.468 ns
   * - A3
     - A2 with synthesis keeping the test-mode paths at one period (1fdaf1a)
     - sign-off setup +0.530 ns at 7.692 ns and +1.533 ns at 8.695 ns, hold
       +0.062 ns; spread 0.304 and 0.143 ns; virus 79.287 and 89.621 mW;
       placed spare reach 151.0 um (continuous integration), so the release
       run started from 1fdaf1a was stopped
   * - A4
     - spare groups moved as a whole, channels sampled; driver copies keep
       the fanout limit
     - placed spare reach 133.1 um, 166 groups; spread 0.381 to 0.360 ns;
       virus 79.432 and 89.787 mW
   * - A5
     - A4's routed layout, ECO stage with the early-launch repair
     - setup +0.598 and +1.601 ns, hold +0.061 ns; spread 0.198 and 0.121
       ns; virus 79.452 and 89.810 mW
   * - A6
     - A5 with the tree tried one drive weaker after the last balance
     - setup +0.575 and +1.578 ns, hold +0.067 ns; spread 0.256 and 0.123
       ns; virus 79.210 and 89.537 mW
   * - A7
     - after run 10: a one-sink tree buffer that feeds a clock multiplexer
       moves beside it (82216b0), from synthesis
     - smp_clk insertion at the sample output registers 1.770 to 1.865 ns
       (clock report, slow); setup +0.537 and +1.540 ns, hold +0.090 ns,
       slew 88.453 ps; spread 0.255 and 0.116 ns; virus 79.300 and
       89.639 mW

Spread is the flow's own figure after the ECO stage, slow and fast; virus
is sign-off's power of the BIST march at 115 and 130 MHz. Two further
changes were tried in synthesis alone and not taken. At high effort,
synthesis met 7.692 ns with 0.007 ns to spare on its 0.56 ns uncertainty and
removed eight registers. A second copy of the lane's operand a for the high
partial product, which halves the fanout of each operand bit, gained 0.04
ns in synthesis's estimate and again lost four registers.

The table gives the virus of each finished trial by component against run
9, from sign-off's power of each instance, grouped by instance and cell
name (clock tree buffers, clock gates, registers, data buffers and
inverters, SRAM macros, the rest), in mW at 115 MHz, with the 130 MHz
total. ``make power-breakdown`` reads a whole sign-off run, so it breaks
down the release run only (section 5).

.. code-block:: text

           tree    gates     regs     bufs   macros    other    total   130 MHz
   run 9  4.762    0.469    4.258    1.380   67.858    0.431   79.159
   A3     4.834    0.470    4.249    1.470   67.858    0.406   79.287    89.621
   A4     5.001    0.482    4.243    1.451   67.858    0.396   79.432    89.787
   A5     5.021    0.482    4.243    1.451   67.858    0.396   79.452    89.810
   A6     4.781    0.481    4.243    1.451   67.858    0.396   79.210    89.537

7 Stage wall times
==================

The stages of run 10 took the wall times below, from each stage's own timer
and, for the sign-off part, from the times of the files that each step
wrote. Both grades' sign-off ran side by side, with 7 jobs each, as did
their steady-state steps.

====================== ============ ============
Stage                  Run 9        Run 10
====================== ============ ============
Synthesis              7 s          19 s
Floorplan to placement 13 s         35 s
Clock trees            24 s         49 s
Global route           9 s          14 s
Detailed route         77 s         158 s
ECO stage              191 s        429 s
Finishing              10 s         23 s
GDS                    1,036 s      2,677 s
Views                  44 s         69 s
Sign-off               64 min       100 min (115 MHz), 115 min (130 MHz)
Steady-state IR        23 min       38 min
Own checks             7 min        18 min
Power breakdown        1 min        3 min
All                    118 min      232 min
====================== ============ ============

The first start of run 10, on the machine that held it, took 119
minutes from its start to make's exit, and the second 232 minutes, on a
machine started anew with the same 15 cores. Both built the same layout at
the same thread counts, so the difference lies in the machines and was not
looked into further. The ECO stage also does more than in run 9 (section
4.3). The fast grade's
sign-off took longer than the standard grade's mainly in DRC (6,714 s
against 5,858 s from the start of each run), which both ran at once.

``make test`` (the README's test command, run by the continuous
integration script) passed 17 of 17 steps in 726 s from a fresh clone of
38fb8d3 with an empty home folder, beside the first start of run 10. From a
fresh clone of 82216b0 it passed 17 of 17 steps in 1,648 s, beside the four
sign-off runs of trial A7 on 12 of the 15 cores, its two sign-off steps
taking 502 s and 459 s. From a fresh clone of 4e58f8a, on the idle machine
after the trial, it passed 17 of 17 steps in 1,478 s, its two sign-off
steps taking 408 s and 442 s. That commit's tree differs from the landing
commit only in this record, the README, the runs table and the pending
list. The aim is 20 minutes, which this machine misses by 278 s, while the
same steps took 726 s on the machine of the first start, where run 10 took
119 minutes against 232. The item stands in ``tb/pending``.

``make signoff`` does not draw the layout picture, so the README's picture
was drawn after the run from run 10's final DEF with the flow's picture
script, as ``make picture`` draws it. The drop maps are those of
``make ir-maps`` in the run, at 115 MHz.

8 Not met or not checked
========================

Run 10 met every target of release 1.5 but the sample clock's insertion,
and ``tb/pending`` holds that row, so release 1.5 is not signed off. The
time of ``make test`` at the landing commit, 1,478 s on this machine, misses
its aim of 20 minutes as well (section 7), and stands in ``tb/pending`` too.

8.1 Sample clock insertion
--------------------------

The clock report gives the sample clock's insertion at the 17 sample output
registers as 2.045 to 2.157 ns at the slow corner, against release 1.2's
2.075 ns (specification, section 6.1; run 9: 1.666 to 1.976 ns).
``smp_out_valid`` is clocked at 2.05 ns and ``smp_out_data[0]`` to ``[3]``,
which stand near their pads in the die's north-west, 0.1 ns later. The
path from the pad to the register of ``smp_out_valid`` at the slow corner,
from the flow's timer on the hand-off parasitics, is given below.

.. code-block:: text

   cell                                   master         x, y (um)        arrival
   u_pad_smp_clk/p2c                      IOPadIn        140.0, 2311.0    0.43
   clkbuf_0__00813_                       buf_16         362.9, 2347.4    0.57
   clkbuf_slew15385                       buf_8         1047.4, 2271.8    0.76
   clkbuf_leaf_0__00813_                  buf_4         1002.7, 1772.8    1.04
   u_core/u_clk_rst/u_smp_clk_mux/u_cell  mux2_2         776.2, 1708.6    1.28
   clkbuf_0__00649_                       buf_16         777.6, 1704.8    1.45
   clkbuf_leaf_3_clknet_0__00649_         buf_8          771.8, 1697.2    1.62
   clkbuf_3_2__f_clknet_0__00649_         buf_4          797.3, 1716.1    1.83
   clkbuf_leaf_10_clknet_0__00649_        buf_4          778.1, 1750.1    2.04
   smp_out_valid register CLK             sdfrbpq_1      753.6, 1746.4    2.05

The tree builder gave the net from the pad to the multiplexer a tree
of its own with one sink, a root buffer beside the pad and a leaf buffer
227 um east of the multiplexer, and the routing stage's clock slew repair
then buffered the long wire between them (``clkbuf_slew15385``, added in
the routing stage, not present after the clock tree stage). The wire runs
east past the multiplexer and back, and the path from the pad to the
multiplexer takes 0.85 ns. The item was found when the run's figures were
read; the project's own checks do not judge it.

After the run, the clock tree stage moves a one-sink tree buffer that feeds
a clock multiplexer beside that multiplexer (commit 82216b0), and trial A7
ran the flow with it from synthesis at 8 threads (section 6). On a
placement estimate of run 10's final database, taking the repeater out
gained 0.12 ns at the output registers and moving the leaf a further
0.06 ns. On A7 the clock report, run on A7's final database with its own
extraction at the slow corner, gives 1.770 to 1.865 ns, and sign-off with
``--only timing,clocks`` and ``--only power`` on both grades, each with its
own --out, gives setup +0.537 ns at 7.692 ns (the sequencer's FX3 row
select to A_DIN[34]) and +1.540 ns at 8.695 ns, hold +0.090 ns, clock slew
88.453 ps with no pin over, and a virus of 79.300 mW at 115 MHz and
89.639 mW at 130 MHz. The ring clock's feed moved as well, and its
insertion at the slow corner rose from 1.800 to 1.967 ns (mean), within
sign-off's port skew check. A7 had no GDS, views, steady-state step or
floorplan check, and it is not a release: release 1.5 needs a new release
run of a commit with this change. A7's virus leaves 0.08 mW to release
1.0's 79.38 mW, less than the 0.25 mW by which layouts scatter.

8.2 Weak points
---------------

The items below hold on release 1.5 although its sign-off passed.

* The fast grade keeps +0.575 ns of setup against the +0.50 ns kept for a
  later metal-only change, on the BIST compare, and the operands unit, the
  sequencer and lane 1 follow within 0.025 ns. A metal-only change of the
  fast grade has 0.075 ns of room.
* The ECO stage's own register setup ended at 0.547 ns at 7.692 ns against
  its floor of 0.50 ns, and the routing that ends the stage is not followed
  by another late-path repair.
* The core reset is distributed by the repair's buffers, 23 of them in
  series to the read registers of FX0 (6.0 ns at the slow corner), and its
  recovery keeps +0.624 ns at 7.692 ns at sign-off.
* The standard grade's virus leaves 0.17 mW to release 1.0's 79.38 mW,
  while layouts of one flow and netlist scatter by about 0.25 mW.
* Synthesis keeps 0.30 ns of margin on clk because 0.40 ns removed four
  unread registers. The lane multiply was not rebalanced in the RTL, since
  synthesis built it fast enough at 7.692 ns, so the lanes' slack rests on
  synthesis building the same multiplier again.
* The early-launch repair made 65 cells stronger or faster in the ECO stage.
  Their power was not separated from the rest of the step.
* The flow's stage summaries show -3.703 ns at the scan_en to scan_out
  port path under the layout's constraints (section 5), and about 2.3 ns of
  the difference from sign-off's +1.627 ns was not explained.
* Carried from release 1.4: drivers that keep their size have slow edges
  inside the tree, the spare clock gate branches are weak, the statistics
  update's room before the FLAGS read, mutants 10, 93 and 108, the output
  pads beyond their rating at 10 pF (DR-9) and the I/O supply, which is not
  analysed.

8.3 Not checked
---------------

* The first start of run 10 was not read beyond its sign-off verdicts,
  figures and the flow's summaries, since its build folder was lost.
* Trials D0, A1 and A2 stopped in the ECO stage and were not judged by
  sign-off after it. D0 was judged on its routed DEF before the stage.
* The steady-state step was run on the release layout only, not on the
  trials.
* The copy of the RTL with the stale-Pf operands was not run again, since
  neither the RTL nor the bench changed.
* The sample clock's insertion was not read on trials D0 to A6, so when it
  first exceeded 2.075 ns is not known.
