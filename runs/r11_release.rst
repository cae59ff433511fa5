=======================================
Run 11: release 1.6
=======================================

Release 1.6 of Busia-ANC is commit eb6d695. It mends two defects at the
start of a step in the RTL of release 1.5 and lays the mended RTL out anew,
with both grades on the one layout, the standard grade at 115 MHz
(busia_anc) and the fast grade at 130 MHz (busia_anc_130). The RTL freeze
point moves to 84a9236. Both grades passed sign-off, but the sample clock's
insertion at its output registers missed its target again, so release 1.6
is not signed off (section 1). Run 11 built the block from a fresh clone of
18a47cc beside the folder that holds the lock, with build/ linked to an
empty folder, at 8 threads, by ``make signoff SIGNOFF_ARGS=--record``,
started on 25 December at 19:30 UTC. The tree of 18a47cc differs from
eb6d695 only in the view check's tolerance, which section 1 explains.

1 Verdict
=========

Sign-off ended in SIGNOFF PASS on busia_anc and on busia_anc_130, each
with 30 checks passing and frozen, rebuilt, levels and record not
applicable, and compared the lock on both: none of the 32 locked files
missing or changed, no pending row off the locked list and every locked
limits file included. ``make signoff`` then ran the steady-state step of
both grades, the project's own checks and the power breakdown, and exited
with 1 after 6,425 s, because the view check failed on the fast grade: the
views' setup WNS, +0.594613 ns, lay 7e-6 ns from sign-off's rounded item
of +0.59462 ns, where the check allowed half a unit of its last decimal.
The check was wrong, not the views, since sign-off's own figure is
+0.594615 ns. Commit eb6d695 allows one unit, and the check then passed on
run 11's build for both grades, and failed on a planted item of
+0.59460 ns. Every other own check passed. The lines below are from the
end of both sign-off runs and from their reports.

.. code-block:: text

   busia_anc: PASS  slack        63 of 63 items passed, 453 s
   busia_anc: PASS  power        5 of 5 items passed, 1222 s
   busia_anc: PASS  drc          3 of 3 items passed, 2882 s
   busia_anc: SIGNOFF PASS busia_anc: 30 passed; not applicable: frozen,
       rebuilt, levels, record
   busia_anc_130: SIGNOFF PASS busia_anc_130: 30 passed; not applicable:
       frozen, rebuilt, levels, record
   busia_anc     setup/func/slow_1p08V_125C  1.5976 ns (at least 0),
       u_core/u_seq/write_zero$_DFF_PN0_/Q to u_core/u_mem_fx0/u_macro/A_DIN[5]
   busia_anc_130 setup/func/slow_1p08V_125C  0.59462 ns (at least 0), the same path
   hold/shift/fast_1p32V_m40C                0.059001 ns (at least 0), both grades,
       u_core/u_ring/req_toggle$_DFFE_PN0P_/Q to u_core/u_regs/u_req_sync/stage_q[0]$_DFF_PN0_/D
   busia_anc     total   79.07 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   busia_anc_130 total   89.37 mW on the run test=bist, mode bist, corner typ_1p20V_25C

Every target of the specification and of release 1.5 (section 2) is met
but one. The clock report gives the sample clock's insertion at the 17
sample output registers as 2.228 to 2.260 ns at the slow corner, against
the 2.075 ns that release 1.2 set (run 10: 2.045 to 2.157 ns). The row
stands in ``tb/pending`` (section 5).

2 Figures
=========

Each target is given below with run 11's figure for both grades beside run
10's (release 1.5, commit 38fb8d3). Slack and power are sign-off's, setup at
the slow corner and hold at the fast one. Port slack, spread, insertion and
SRAM leads are those of the clock report on the final database with the
hand-off parasitics, in func unless the row says otherwise. They do not
depend on the core period, and a figure of the layout alone stands once, in
the standard grade's column, with "same" in the fast grade's.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 16 14

   * - Figure
     - Limit
     - Run 10, standard
     - Run 10, fast
     - Run 11, standard
     - Run 11, fast
   * - Setup, func and bist (slow)
     - +0.50 ns
     - +1.578 ns
     - +0.575 ns
     - +1.598 ns
     - +0.595 ns
   * - Lanes, operands unit, statistics unit, sequencer (slow)
     - +0.50 ns
     - +1.603, +1.593, +1.751, +1.594 ns
     - +0.600, +0.590, +0.748, +0.591 ns
     - +1.627, +1.636, +1.681, +1.799 ns
     - +0.624, +0.633, +0.678, +0.796 ns
   * - SRAM reads, A_DOUT to read register (slow)
     - +0.50 ns
     - +2.051 ns (FX3)
     - +1.048 ns (FX3)
     - +2.027 ns (PM)
     - +1.024 ns (PM)
   * - Enables from the sequencer and from the BIST engine (slow)
     - +0.50 ns
     - +4.122, +1.957 ns
     - +3.119, +0.954 ns
     - +4.105, +3.256 ns
     - +3.102, +2.253 ns
   * - Recovery, core reset (slow)
     - +0.50 ns
     - +1.627 ns
     - +0.624 ns
     - +1.712 ns
     - +0.709 ns
   * - Setup in shift with its port paths (slow)
     - port budgets
     - +1.627 ns
     - same
     - +1.557 ns
     - same
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.067 ns (shift)
     - same
     - +0.059 ns (shift), +0.089 ns (func, bist)
     - same
   * - Sample inputs, setup and hold
     - 26.4 ns, 2 ns
     - +9.734, +2.393 ns
     - same
     - +9.731, +2.445 ns
     - same
   * - Sample outputs, setup and hold
     - 26.4 ns, 10 pF
     - +6.719, +2.348 ns
     - same
     - +6.705, +2.406 ns
     - same
   * - Ring ports, setup and hold
     - 40 ns
     - +19.325, +0.581 ns
     - same
     - +19.362, +0.626 ns
     - same
   * - Every port in shift, setup and hold
     - 40% of 40 ns
     - +1.627, +0.255 ns
     - same
     - +1.556, +0.316 ns
     - same
   * - smp_clk insertion at the 17 sample output registers (slow)
     - 2.075 ns
     - 2.045 to 2.157 ns, missed
     - same
     - 2.228 to 2.260 ns, missed
     - same
   * - clk spread at the functional registers, slow and fast
     - 0.30 and 0.20 ns
     - 0.254 and 0.136 ns
     - same
     - 0.257 and 0.149 ns
     - same
   * - Clock slew at the register clock pins, every mode (typical)
     - 140 ps
     - 89.532 ps, 0 of 7,574 pins over
     - same
     - 93.642 ps, 0 of 7,575 pins over
     - same
   * - SRAM clock lead, least of the ten, fast and slow
     - 0.25 ns (fast)
     - 0.364 ns (FX0), 0.923 ns (CF0)
     - same
     - 0.367 ns (PM), 0.878 ns (PM)
     - same
   * - Hold buffers, all and on scan data inputs
     - 564
     - 320 and 19
     - same
     - 272 and 33
     - same
   * - Virus power (BIST march, typical)
     - 79.38 mW at 115 MHz
     - 79.21 mW
     - 89.54 mW
     - 79.07 mW
     - 89.37 mW
   * - Steady-state step (typical)
     - 47.79 mW at 115 MHz
     - 46.86 mW
     - 52.93 mW
     - 46.77 mW
     - 52.82 mW
   * - Drop of the virus, VDD and VSS, at 1 times
     - 19.2 mV
     - 5.94 and 5.03 mV
     - 6.72 and 5.68 mV
     - 5.88 and 4.96 mV
     - 6.64 and 5.60 mV
   * - Drop of the virus, VDD and VSS, at 1.25 times
     - 24 mV
     - 7.43 and 6.29 mV
     - 8.40 and 7.10 mV
     - 7.35 and 6.20 mV
     - 8.30 and 7.01 mV
   * - Drop of the steady-state step, VDD and VSS, at 1 times
     - 19.2 mV
     - 3.62 and 3.17 mV
     - 4.09 and 3.58 mV
     - 3.84 and 3.09 mV
     - 4.33 and 3.49 mV
   * - Drop of the steady-state step, VDD and VSS, at 1.25 times
     - 24 mV
     - 4.52 and 3.96 mV
     - 5.11 and 4.47 mV
     - 4.80 and 3.87 mV
     - 5.42 and 4.37 mV
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 18 and 0
     - same
     - 13 and 0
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
     - 34,556, 7,407,107 um2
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
     - 133.1 and 135.3 um (nand2)
     - same
     - 138.7 and 138.7 um (nand2)
     - same
   * - Scan chains and lock-up latches
     - four of about equal length
     - 1,849 each and 178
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
     - 6.999 of 46.64 mW (15.0%)
     - not measured
     - 6.763 of 46.55 mW (14.5%)
     - not measured

3 RTL
=====

Two cases at the start of a step failed on the RTL of release 1.5, at
LANES = 6, the only count that was run.

* A sample reset that the core saw between the step's commit and its last
  input pop cleared the input FIFO's read pointer, and the FIFO refused the
  remaining pops. The sequencer pops the frame's eight words in its load
  state whatever happens, so the step loaded the rest from the cleared
  pointer, in the frame's own slot or in the other one, and the wrong words
  entered the reference history and the updates of W, C and S.
* The sequencer took ADAPT_W, ADAPT_C and ADAPT_S at the step start, while
  PROBE_EN went straight from CTRL to the probe channels, which sample it
  on the frame clock two edges later. A CTRL write between those edges gave
  the step the old ADAPT bits and the new PROBE_EN.

Commit 84a9236 mends both. The sequencer's registered step start
(load_config) claims the frame at the input FIFO, one cycle before its
eight pops in a row, and the FIFO clears its read pointer on a sample reset
only once no claim or pop is under way, so the step loads its own frame,
whose words stay stored during the reset, and its output is discarded as
before. The core sees a sample reset within 3 clk cycles and the claimed
load ends at most 10 cycles later, so smp_rst_n is held for at least 16 clk
periods (specification, section 6.2). PROBE_EN is taken with the ADAPT
bits at the step start. No other register that a step reads is taken in
more than one cycle: MU_W, MU_C and MU_X load together with load_config,
and G_MIN, G_MAX, G_STEP and LAMBDA together on the frame clock.

The testbench gained a case for each, inside the runs that design.json
lists (commits e2bb98c, 81a01dd and d8d7fe8). reset_sample cuts frames in
both slots of the input FIFO with sample resets in each core cycle from the
frame's commit to 16 cycles after it, and checks the next slot's x words
and PE against FRAMES. ring writes CTRL with 8 and 5 in turn, landing from
14 cycles before to 14.5 cycles after the step start, and checks that each
step carries the probe exactly when a window read shows no S update. On the
RTL of release 1.5 both fail, in the two-state build and in the four-state
simulator:

.. code-block:: text

   reset_sample: sample reset 6.0 cycles after the last word, frame taken:
                 PE[0] reads 000001, expected 0020f1 from e[0] = 40f0
   ring:         slot of mark 73850: a[0] = 0000, expected d7f3

On 84a9236 all 12 runs pass in both. A copy of the mended RTL that clears
the read pointer in the claim cycle too failed reset_sample once the cut
frames lay in both slots (second slot, 7.0 cycles after the last word,
PE[0] reads 002112 where 002122 is due), and passed before. reset_sample
takes 11 to 14 s in the two-state build at either period, against the
bench's time-out of 40 s. The proof against the base RTL takes the diff of
84a9236 into its base (commit 8b8d7aa), and without it finds the mended
netlist NOT-EQUIVALENT.

4 Layout
========

The first layout of the mended RTL stopped in the clock tree stage, and
the second in the routing stage, each on a defect of the flow that the
netlist change brought out.

* The scan reorder took a segment that begins with a synchronizer group
  after a lock-up latch for a latch and read the group's three registers
  as one command name. It now reads the segment's first register (commit
  e8b115f).
* The sample clock's net above seven of its third-level tree buffers,
  spread over 1.26 mm by 0.65 mm around its driver, ended behind six
  sg13g2_buf_16 slew buffers in series within 110 um, at 0.201 ns against
  the aim of 0.15 ns. Where every load of a net is far, the slew repair put
  one buffer halfway to their centre, which stood beside the driver when
  the loads lay on both sides of it, and each later round added another.
  The far loads are now split at the driver along their wider spread, and
  each side gets its own buffer (commit 9f03d25). The routing stage then
  ended with no clock net over 0.140 ns.

The third layout, of the flow and RTL of 18a47cc, ran through to its views,
and run 11 built the same layout again from its fresh clone: its ECO
stage's summary and its final database's timing equal the third layout's
line for line. The flow's stage summaries of run 11 are given below.

.. code-block:: text

   synthesis     34,285 cells without buffers and ties, 7,397 registers,
                 1,631 buffers, 2 ties
   clock trees   setup +0.057 ns slow, hold +0.084 ns fast (register paths)
   global route  7 gcells over the adjusted capacity, 13 after repair,
                 0 over the physical
   ECO stage     cells made weaker                        2439
                 cells made stronger or faster            161
                 cells added                              219
                 nets routed again                        3771
                 register setup slack, slow (ns)          0.381 to 0.547
                 hold slack, fast (ns)                    0.109 to 0.057
                 core clock spread, slow (ns)             0.524 to 0.260
                 core clock spread, fast early (ns)       0.237 to 0.137
                 least SRAM clock lead, fast (ns)         0.314 to 0.369
                 clock nets over the slew aim             0 to 0
                 gcells over the adjusted capacity        3
                 router DRC markers                       0
   finishing     50,189 standard cells, 884,166 um2, 4,049,918 um of signal
                 wire, 0 DRC markers, 0 antenna violations

The stage summaries give -3.771 ns at the slow corner in the corner rows,
the port path from scan_en through its gate to scan_out[2] under the
layout's constraints, which sign-off's shift mode gives +1.557 ns (run 10:
-3.703 and +1.627 ns).

Sign-off's power check of each grade ran the BIST march of its own design
file, at 8.696 ns and at 7.692 ns, over windows of 58,957 to 93,737 ns and
58,957 to 89,725 ns, with 2,750.1 and 2,749.9 nJ in them. ``make
power-breakdown`` split both workloads of both grades by component beside
run 9's (release 1.4), the reference that the breakdown keeps, as below for
115 MHz.

.. code-block:: text

   component                                   cells  virus (mW)        step (mW)
                                          run 9 run 11  run 9 run 11    run 9 run 11
   Clock pads, roots and trees above gates  246    282  3.326  3.349    3.327  3.350
   SRAM clock feeds                          20     20  0.514  0.483    0.514  0.483
   Clock gates and gate copies              221    225  0.469  0.490    0.537  0.531
   Spare clock gates and their trees        158    171  0.130  0.145    0.130  0.145
   Balance buffers                          579    448  0.423  0.299    0.558  0.392
   Lock-up latches                          178    178  0.026  0.026    0.151  0.145
   Clock trees below the gates             1745   1743  0.481  0.462    1.974  1.881
   Hold buffers                             306    272  0.005  0.002    0.002  0.002
   Scan path                                 19    123  0.023  0.029    0.014  0.069
   Signal pads                               52     52  0.032  0.032    0.062  0.062
   Free-running registers                   732    733  2.980  2.978    3.438  3.437
   Registers behind a gate                 6664   6664  1.279  1.273   11.987 11.906
   Data logic                             32442  32649  1.613  1.643    9.617  9.645
   SRAM macros                               10     10 67.858 67.858   14.720 14.719
   All other rows                        136039 136294  0.001  0.001    0.001  0.001
   total                                 179411 179864 79.159 79.072   47.032 46.768

At 115 MHz the virus draws 79.07 mW, 0.14 mW below run 10 and 0.31 mW
below release 1.0's 79.38 mW, mainly because the balance added 448 buffers
against run 10's 772. At 130 MHz the virus draws 89.37 mW and the
steady-state step 52.82 mW. Sign-off's static drop of the virus lies at
FX0 on both rails at both grades. ``make ir-maps`` drew the maps
(runs/ir_virus_VDD.png, runs/ir_virus_VSS.png, runs/ir_steady_VDD.png,
runs/ir_steady_VSS.png at 115 MHz, runs/ir_virus_130_VDD.png and
runs/ir_virus_130_VSS.png at 130 MHz), and gives 12.41 mA on average at
each of the six core supply pads of a rail in the fast grade's virus.

5 Sample clock insertion
========================

The sample clock reaches its 17 output registers in 2.228 to 2.260 ns at
the slow corner. The registers stand near their pads along the die's north
edge, from x = 520 to 1,980 um, while the sample clock multiplexer stands
near the centre of the sample domain's sinks, about 560 um east and 630 um
south of the sample clock pad, and the sample tree's root beside it. The path to
``smp_out_data[0]`` takes 0.78 ns from the pad to the multiplexer's input,
through the pad's buffer, a slew repeater and the leaf that commit 82216b0
moves beside the multiplexer, 0.40 ns in the multiplexer, and 1.08 ns
through seven tree cells, which run east to x = 1,190 um and back west to
the register at x = 650 um. Commit 82216b0 took out the detour of run 10
between the pad and the multiplexer, and the tree's own detour took its
place.

Trial layouts after the release commit gave the 17 registers a branch of
their own from the multiplexer's output: a trunk buffer and three leaves
of at most eight registers, in order along the pads, hung there after the
trees were built. Each trial ran the flow from synthesis at 8 threads in
the build of the working checkout, and none was committed.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Trial
     - Change
     - Result
   * - B0
     - the branch, with the multiplexer fixed beside its pad before
       placement
     - the core tree 0.7 ns deeper (19 levels against 13), since the
       multiplexer's test clock input is one of its sinks; judged after
       routing and not taken further
   * - B1
     - the branch, with the multiplexer moved beside its pad once the trees
       stand, and the sample tree's root halfway towards it
     - insertion 1.395 to 1.667 ns; clk spread 0.305 ns slow and 0.154 ns
       fast (clock report); the slew repair put a buffer above most of the
       core tree, 0.18 ns later, for the far test clock input
   * - B2
     - as B1, with a buffer at the multiplexer's old place on its test
       clock input
     - insertion 1.384 to 1.632 ns; clk spread 0.314 and 0.209 ns
   * - C
     - the branch alone, the multiplexer where placement put it
     - the route stage's estimate about 1.9 ns; ECO stage spread 0.379 ns
   * - B3
     - as B2, the buffer starting as sg13g2_buf_1
     - ECO stage spread 0.356 ns
   * - B4
     - as B3, the buffer beside the test clock net's driver
     - the clock tree stage stopped: the slew repair passed an SRAM feed,
       which may not be touched, to a buffer insertion
   * - B5
     - as B4, with SRAM feeds kept on their net by the slew repair
     - the clock tree stage stopped on a core tree net at 0.154 ns

Each trial with the branch met the insertion with 0.4 ns to spare, and
each moved the core clock's spread beyond 0.30 ns, against 0.257 ns on the
release layout. On B2 the late branches were the registers of the
sequencer's input pops and of FX0's and CF0's read done, whose leaves
stand in the crowded region between the multiplexer's old place and the
north-west corner, and the early ones the operand step registers, whose
launches leave the balance no room to delay them at 7.692 ns. Release 1.6
was released on the flow without the branch, which keeps the core spread
and misses the insertion. The pending row names both.

6 Stage wall times and continuous integration
=============================================

The stages of run 11 took the wall times below, from each stage's own timer
and, for the rest, from the times of the files that each part wrote. Both
grades' sign-off ran side by side with 7 jobs each, as did their
steady-state steps.

====================== ============ ============
Stage                  Run 10       Run 11
====================== ============ ============
Synthesis              19 s         8 s
Floorplan to placement 35 s         18 s
Clock trees            49 s         26 s
Global route           14 s         6 s
Detailed route         158 s        64 s
ECO stage              429 s        213 s
Finishing              23 s         9 s
GDS                    2,677 s      841 s
Views                  69 s         34 s
Sign-off               100 min      52 min (115 MHz), 56 min (130 MHz)
                       (115 MHz),
                       115 min
                       (130 MHz)
Steady-state IR        38 min       20 min
Own checks             18 min       9 min
Power breakdown        3 min        1 min
All                    232 min      107 min
====================== ============ ============

``make test`` (the README's test command, run by the continuous
integration script) passed 17 of 17 steps in 725 s from a fresh clone of
704a817 with an empty home folder, its two sign-off steps taking 211 s and
215 s, within its aim of 20 minutes. Run 10's machine had taken
1,478 s for the same steps, and this machine built run 11 in 107 minutes
against run 10's 232, so the time depends on the machine. The tree of
704a817 differs from the landing commit only in this record, the README,
the runs table, the specification, the integration notes, the pending list
and the recorded figures and pictures.

``make signoff`` does not draw the layout picture, so the README's picture
was drawn after the run from run 11's final DEF by ``make picture`` in the
run's clone. The drop maps are those of ``make ir-maps`` in the run.

7 Not met or not checked
========================

Run 11 met every target but the sample clock's insertion (section 5), and
``tb/pending`` holds that row, so release 1.6 is not signed off and release
1.4 (commit f4b965a, run 9) stays the signed-off release of the standard
grade. The view check failed in the run on its own tolerance and passed
once that was mended (section 1).

7.1 Weak points
---------------

* The fast grade keeps +0.595 ns of setup against the +0.50 ns kept for a
  later metal-only change, on the sequencer's write_zero to A_DIN[5] of
  FX0, and the lanes follow at +0.624 ns.
* The core clock's spread keeps 0.043 ns to its limit at the slow corner,
  and each trial of section 5 that touched the sample tree moved it past
  the limit, so the balance's outcome depends on small changes elsewhere in
  the layout.
* A sample reset shorter than 16 clk periods, possible within 500 ns at a
  core clock below about 32 MHz, can end before a claimed load does. The
  read pointer then keeps its old value while the write pointer starts
  again from zero, and the core takes frames that were not sent until the
  next reset. The specification rules this out by the reset's length
  (section 6.2), not the logic.
* reset_sample does not reach a frame that waited in the input FIFO behind
  a running step and starts 2 cycles after the statistics update ends,
  with the sample reset near that start. The claim and the pops are the
  same for such a frame. Its second-slot cuts each follow a one-word mark.
* The scan chains hold 1,847 to 1,852 registers, against 1,849 each in
  run 10, since the cuts fall at element boundaries and the mended RTL has
  one register more.
* Carried from release 1.5: the ECO stage's own setup ended at its floor's
  margin (0.547 ns), the core reset is distributed by repair buffers
  (recovery +0.709 ns at 7.692 ns), synthesis keeps 0.30 ns of margin, the
  flow's summaries show -3.771 ns on the scan_en to scan_out port path,
  drivers that keep their size have slow edges inside the tree, the spare
  clock gate branches are weak, mutants 10, 93 and 109 survive, the output
  pads are beyond their rating at 10 pF (DR-9) and the I/O supply is not
  analysed.

7.2 Not checked
---------------

* The trials of section 5 had no GDS, steady-state step or power check,
  and B1 and B2 alone had a clock report. C, B3, B4 and B5 were judged on
  the flow's own figures.
* The slew repair can still hand a net's SRAM feed, which may not be
  touched, to a buffer insertion and stop the clock tree stage (trial B4).
  The release layout did not meet the case, and the fix of trial B5 was not
  committed, since it changes the flow after the release commit.
* reset_sample and ring were run at LANES = 6 only.
* The steady-state step was run on the release layout only.
