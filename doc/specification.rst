=======================================
Busia-ANC road-noise controller
=======================================

1 Overview
==========

Busia-ANC is a road-noise cancellation controller in IHP SG13G2. It sits
beside a head unit's audio DSP. In every 24 kHz frame it takes four
accelerometer references x[r] and four error microphones e[m] and returns four
speaker anti-noise samples a[s]. A multichannel filtered-reference LMS
controller with 128-tap control filters W[s][r] adapts every frame. A random
probe on each speaker and a cross-updated pair of 64-tap path banks identify the
speaker-to-microphone paths while the controller runs.

The chip is one flat level, ``busia_anc``, with 77 pads around the core module
``busia_core``. The die is sold in two speed grades, the standard grade with
the core clock at 115 MHz and the fast grade at 130 MHz (section 6.5). All
memories are single-port SRAM macros of the PDK. The ports and registers are specified in the interface
description (Busia-ANC interface, all sections). This document gives the
processing, the clocking, the memories, the floorplan and the power plan.

Indices used below are r (reference, 0 to 3), m (microphone, 0 to 3), s
(speaker, 0 to 3), k (tap) and n (frame).

2 Number formats
================

All values are two's complement. The formats below are used everywhere.

=================== ====== ================ =================================
Quantity            Bits   Fraction bits    Notes
=================== ====== ================ =================================
Samples x, e, v, a  16     15               inputs, probe and outputs
Filtered reference  16     15               x' in the FX memories
Coefficients        24     20               W, S and C, range -8 to +8
Steps mu_W, mu_C    24     23               positive values are meaningful
Step mu_X           16     15               positive values are meaningful
Scaled errors g     24     23               gW[m] and gC[m], one per frame
Products            40     35 or 38         24-bit operand times 16-bit one
Accumulators        40     as the products  saturating
=================== ====== ================ =================================

The operators below are used in the equations.

* ``sat_N(v)`` clamps v to the range of an N-bit signed number.
* ``rnd_N(v)`` is ``(v + 2^(N-1)) >> N`` with an arithmetic shift, computed
  without overflow (round half up).
* ``acc <- sat_40(acc + p)`` is one accumulate step. Every sum below is
  accumulated in exactly this way, in the order that its equation states.
  Because saturation is not associative, the order is part of the function.

3 Frame processing
==================

3.1 Frame acceptance
--------------------

A frame n is accepted when all eight of its input words (x[0..3] then e[0..3])
have crossed the input FIFO. The core then runs one step, which ends by
pushing a[0..3] into the output FIFO. The anti-noise of frame n is sent in the
output slot that follows frame n+1's mark (interface section 3).

The frame index n counts accepted frames from 0 after each core reset and after
each BIST run. Histories are circular and are addressed with n modulo their
depth. The clear sweep that precedes frame 0 leaves every memory word zero.
Coefficients written through the memory window after the sweep and before
frame 0 are kept, so a path model can be loaded before the controller starts.

3.2 Probe
---------

Each speaker s has its own 31-bit Fibonacci LFSR with the feedback
polynomial x^31 + x^28 + 1. At each accepted frame, before anything else, every
LFSR advances 16 steps. One step is
``state <- {state[29:0], state[30] ^ state[27]}``. The raw probe value
``rnd[s]`` is the new ``state[15:0]`` read as a signed number. The reset seeds
are given in the table below.

========= ===========
Speaker   Seed
========= ===========
0         31'h12345678
1         31'h2468ACE1
2         31'h3C3C3C3D
3         31'h5A5A5A5B
========= ===========

The probe sample of frame n is ``v[s][n] = (rnd[s] * G[s]) >>> 15`` when
PROBE_EN is set, and 0 otherwise, where G[s] is the 15-bit unsigned probe gain
held at the start of the step (section 3.6). The LFSRs advance whether or not
the probe is enabled.

3.3 Scaled errors
-----------------

At the start of the step two sets of scaled errors are formed.

* ``gW[m] = sat_24(rnd_15(mu_W * e[m][n]))``
* ``gC[m] = sat_24(rnd_15(mu_C * fC[m][n-1]))``, where fC[m][n-1] is the
  probe error of the previous step (section 3.4). It is 0 at frame 0.

3.4 Path pass
-------------

The path pass walks the speakers s = 0 to 3 and, for each, the taps k = 0 to
63. Tap k pairs with the sample of frame n-2-k, because no path can be shorter
than two frames. For each block (s, k) and each microphone m it does the
following, always with the coefficient values read from memory before this
block writes them.

* ``dC[m] <- sat_40(dC[m] + C[s][m][k] * v[s][n-2-k])``
* ``dS[m] <- sat_40(dS[m] + S[s][m][k] * v[s][n-2-k])``
* for r = 0 to 3: ``xf[r][s][m] <- sat_40(xf[r][s][m] + S[s][m][k] * x[r][n-2-k])``
* when ADAPT_C is set:
  ``C[s][m][k] <- sat_24(C + rnd_18(gC[m] * v[s][n-3-k]))``
* when ADAPT_S is set:
  ``S[s][m][k] <- sat_24(S + rnd_15(sat_24(C - S) * mu_X))``, with the old C

The sums dC[m] and dS[m] start at 0 at the start of the pass and collect over
s (outer) and k (inner). The sums xf[r][s][m] start at 0 for each speaker and
collect over k. When speaker s is done, its 16 filtered references of frame n
are written to the history:
``x'[r][s][m][n] = sat_16(rnd_20(xf[r][s][m]))``.

At the end of the pass the probe estimates and errors are formed.

* ``fC[m][n] = sat_16(e[m][n] - sat_16(rnd_20(dC[m])))``
* ``fS[m][n] = sat_16(e[m][n] - sat_16(rnd_20(dS[m])))``

A history value from before frame 0 reads as zero, which follows from the
cleared memories.

3.5 Control pass
----------------

The control pass walks the references r = 0 to 3 and, for each, the taps
k = 0 to 127. For each block (r, k) and each speaker s it does the following.

* ``y[s] <- sat_40(y[s] + W[s][r][k] * x[r][n-k])``, with the old W
* ``u <- 0``, then for m = 0 to 3: ``u <- sat_40(u + gW[m] * x'[r][s][m][n-k])``
* when ADAPT_W is set: ``W[s][r][k] <- sat_24(W - rnd_18(u))``

The sums y[s] start at 0 at the start of the pass and collect over r (outer)
and k (inner). The minus sign of the update is the one that converges, because
the anti-noise adds to the primary noise at the microphones.

The anti-noise of frame n is ``a[s][n] = sat_16(rnd_20(y[s]) + v[s][n])``.

3.6 Statistics and probe gain
-----------------------------

After the control pass the smoothed powers and the probe gains are updated for
the next frame. Each power is a 16-bit unsigned value.

* ``qe = (e[m][n] * e[m][n]) >> 15`` and ``qf = (fS[m][n] * fS[m][n]) >> 15``
* ``Pe[m] <- Pe[m] + ((qe - Pe[m]) >>> LAMBDA)``, and Pf[m] alike with qf

The difference is a signed 17-bit value and the shift is arithmetic. Speaker s
uses the statistics of microphone m = s. Its gain moves by one step a frame.

* if ``2 * Pf[s] >= Pe[s]``: ``G[s] <- min(max(G[s] + G_STEP, G_MIN), G_MAX)``
* otherwise: ``G[s] <- min(max(G[s] - G_STEP, G_MIN), G_MAX)``

The sums are formed without overflow, G[s] - G_STEP may go below zero before
the limits are applied, and G[s], Pe[m] and Pf[m] are 0 after reset. A probe
that is poorly modelled leaves the residual fS close to e, which raises the
gain, while with a good model it settles where the probe's power at the
microphone equals the residual's, within G_MIN and G_MAX.

3.7 Step timing
---------------

A step must end within 4,791 core cycles, which is one 24 kHz frame at
115 MHz. The fast grade's frame holds 5,416 cycles at 130 MHz, so the
standard grade's limit binds the one RTL of both. The register STEP_MAX holds the longest step since reset, counted from
the first read of the frame's words to the push of a[3]. A step takes 3,636
cycles at LANES = 6, 3,378 at 7 and 2,602 at 8 and 9.

3.8 Statistics update
---------------------

The statistics unit (``u_core/u_probe/u_stats``) makes the updates of
section 3.6 after the step, on the core clock behind its own clock gate. It
starts in the cycle after the push of a[3] and takes the four speakers in
turn, 55 cycles each, so it ends 221 cycles after the step. A frame that
arrives meanwhile waits in the input FIFO, and the next step starts 2 cycles
after the update ends. The assertion ``a_frame_while_busy`` in ``anc_probe``
fails if a frame is taken during an update. The phases of one speaker are
given below.

============ ====== ===========================================================
Phase        Cycles Action
============ ====== ===========================================================
LOAD_E       1      e[s] into the serial multiplier, Pe[s] into the old-power
                    register
SQUARE_E     16     qe, one multiplier bit a cycle
POWER_E      1      Pe[s] written, Pf[s] into the old-power register
SQUARE_F     16     qf
POWER_F      1      Pf[s] written
OPERANDS     1      Pe[s], the new Pf[s] and G[s] registered
GAIN         1      G[s] written, FLAGS[4] set where the update is held at
                    G_MAX
LOAD_P       1      the next raw probe value and the new G[s] into the
                    multiplier
PRODUCT      16     probe sample of the next frame
PROBE        1      probe sample written
============ ====== ===========================================================

The gain is computed in GAIN from the registers of OPERANDS alone. Both
steps, G[s] + G_STEP and G[s] - G_STEP, are formed with their bounds at once,
and the compare of 2 Pf[s] with Pe[s] only selects among them. The old power
of each smoothed-power update comes from the old-power register, which is
loaded before its power is written. Neither update therefore passes through
the multiplexers that select a speaker's Pe, Pf and G by the channel count.

The operands are registered in a phase of their own after POWER_F. Pf[s] is
written at the end of POWER_F and the compare must see the new value, so an
operand or compare registered during POWER_F would take the previous frame's
Pf. A compare formed from the new power inside POWER_F would see the right
value, but its path would be as deep as the one that the split removes, and
it is not used. FLAGS[4] must be set in the cycle in which its gain is
written (interface, section 4.3), so the held condition (``gain_held``) is
still formed from the limit compare in the GAIN cycle and not registered
after it.

Release 1.3 formed the gain in GAIN straight from the channel multiplexers,
in 54 cycles a speaker. Its release run missed the setup floor of section 6.4
on that path, with +0.4418 ns from ``channel_q[0]`` to ``gain[30]`` through
57 logic levels and 7.18 ns of cell delay in the 8.695 ns period (Busia-ANC
runs, Run 8: release 1.3). The table below gives the gain path of each step
of the split after placement, as the flow times it with ideal clocks, from a
placement of that commit's RTL with the flow of release 1.3.

======================================= ========= ============ ======
RTL                                     Commit    Slack (ns)   Levels
======================================= ========= ============ ======
Release 1.3                             727079f   +1.359       47
Operands registered in OPERANDS         77cf895   +1.698       38
Both gain steps formed at once          8fdfa07   +1.900       34
Old power registered                    20f80d8   +2.083
======================================= ========= ============ ======

Once the gain was split, the smoothed-power update became the unit's worst
path (+1.514 ns at commit 77cf895). With the old power registered it keeps
+1.859 ns for Pe and +1.896 ns for Pf.

The update times are given below in core cycles, counted from the sample
clock edge that takes the frame's last word. They were measured in all twelve
testbench runs in the four-state simulator, by a monitor kept outside the
testbench, as the largest over every step whose frame did not wait in the
input FIFO, and they agree with the count of phases. The testbench reads
FLAGS 4,851 cycles after the frame's last word (Busia-ANC testbench test
plan, section 3.6).

=========================================== ============== ==============
Interval                                    Release 1.3    Release 1.4
                                            (54 a speaker) (55 a speaker)
=========================================== ============== ==============
Step end to update end                      217            221
Last word to step end                       3,645.1        3,645.1
Last word to last gain write                3,845.1        3,849.1
Last word to update end                     3,862.1        3,866.1
Update end to the FLAGS read (4,851)        988.9          984.9
Update end to the next step, workload run   939.1          935.1
=========================================== ============== ==============

The workload run sends its frames at the real rate of 4,791.7 cycles, and
the update ends 925.6 cycles before the next frame's last word. The limit of
section 3.7 covers the step alone. A step of more than about 4,560 cycles,
which that limit allows, would end its update after the next frame's last
word and delay the next step, and one of more than about 4,620 cycles would
end it after the testbench's FLAGS read. The steps of every allowed LANES
stay below both.

4 Lanes and schedule
====================

The core holds LANES multiply-accumulate lanes (parameter, 6 to 9, design value
6). The first synthesis gave 35,239 core cells at LANES = 6 and 39,228 at 8, so
6 comes nearest the planned 33,000 and still ends a step well inside a frame.
A ninth lane adds no speed, because the reference memory bounds the path pass
and the control pass works on pairs of taps. Each lane has a 24 x 16 signed multiplier in two pipeline stages, a 40-bit
add-and-saturate that closes in one cycle, an accumulator file of four entries
and a write-back path that rounds and saturates an updated coefficient.

The sequencer may assign the operations of section 3 to lanes and cycles as it
likes, within three rules.

* Each sum of section 3 is accumulated in one accumulator entry, in the order
  that section 3 gives, so the result does not depend on LANES.
* A coefficient that a block reads is written back in the same pass with the
  value that section 3 gives, before it is read again.
* A step ends within 4,791 cycles at every allowed LANES.

5 Memories
==========

All ten memories are single-port IHP macros behind one wrapper each. The
wrapper registers the read data at the macro, holds the BIST collar, and ties
A_DLY to 1. The table below gives the packing. In it {a, b} places a in the
upper bits, as in Verilog, and bits 63 to 48 of a coefficient word are written
as zero.

====== ================================ ===================================== ==================
Name   Macro                            Word                                  Address
====== ================================ ===================================== ==================
REF    RM_IHPSG13_1P_512x16_c2_bm_bist  x[r][j]                               r*128 + j%128
CF0    RM_IHPSG13_1P_512x64_c2_bm_bist  {0, W[0][r][k], W[1][r][k]}            r*128 + k
CF1    RM_IHPSG13_1P_512x64_c2_bm_bist  {0, W[2][r][k], W[3][r][k]}            r*128 + k
FXs    RM_IHPSG13_1P_512x64_c2_bm_bist  {x'[r][s][3][j], ..., x'[r][s][0][j]}  r*128 + j%128
PM     RM_IHPSG13_1P_512x64_c2_bm_bist  {0, S[s][2p][k], S[s][2p+1][k]}        s*128 + 2k + p
XU     RM_IHPSG13_1P_512x64_c2_bm_bist  {0, C[s][2p][k], C[s][2p+1][k]}        s*128 + 2k + p
PH     RM_IHPSG13_1P_256x16_c2_bm_bist  v[s][j]                               s*64 + j%64
====== ================================ ===================================== ==================

The three newest probe samples v[s][n], v[s][n-1] and v[s][n-2] are held in
registers. PH holds v[s][n-3] to v[s][n-66]. After the path pass, v[s][n-2]
is written to PH over v[s][n-66]. The new references x[r][n] are written to
REF at the start of the step, and the path pass writes the FX words of frame n
before the control pass reads them.

After a core reset, and at the end of every BIST run, the sequencer clears
every word of every memory in one sweep of 512 cycles (PH in its first 256).
No frame is accepted before the sweep ends.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has three clocks, each from its own pad. They are asynchronous to
each other.

=========== ======== ================================ =====================================
Clock       Pad edge Period                           Domain
=========== ======== ================================ =====================================
clk         east     8.695 ns or 7.692 ns by grade,   everything but the two below
                     40 ns in scan shift
smp_clk     west     40.69 ns                         sample receiver and transmitter
ring_clk    east     100 ns                           ring shift register and handshake
=========== ======== ================================ =====================================

Every crossing uses one scheme of the table below. The data path of each
crossing is bounded to one core period of the grade, so that a Gray pointer
and the words that it releases settle within one cycle of the fastest clock
(section 6.5).

=========== =========== =======================================================
From        To          Scheme
=========== =========== =======================================================
smp_clk     clk         input FIFO with Gray pointers, three-stage synchronizers
clk         smp_clk     output FIFO with Gray pointers, three-stage synchronizers
clk         smp_clk     core-ready level, two-stage synchronizer
smp_clk     clk         event toggles (underrun, overrun, frame error), three-stage
                        synchronizer
ring_clk    clk         request toggle through a three-stage synchronizer, command held
                        stable until acknowledged
clk         ring_clk    acknowledge toggle through a three-stage synchronizer with the
                        answer held stable, and the interrupt level
any         any         the other domain's reset, two-stage synchronizer
=========== =========== =======================================================

Clock gates are sg13g2_slgcp_1 cells behind the wrapper ``anc_clock_gate``,
with scan_en on their test enable. Synchronizers are behind ``anc_sync``,
reset synchronizers behind ``anc_reset_sync`` and the test clock muxes behind
``anc_clock_mux``.

Each clock has a tree of its own. The sample and ring trees are built first,
behind their test clock muxes, so that smp_clk is not balanced against the
core tree. The 17 sample output registers stand at their pads along the
north edge, far from the centre of the sample domain where its mux and the
root of its tree stand, so they take smp_clk from a copy of the sample clock
mux beside the sample clock pad, whose tree balances the 17 among
themselves alone. The copy shares the mux's select. Its clock input takes
the sample clock pad's tree at the root buffer beside the pad, so that the
clock does not run from the pad in to the tree's branch near the mux and
back. Its test clock input is fed, once the trees stand, by a buffer at the
mux's output, so that in shift the 17 are clocked after the same mux as the
rest of the sample domain and the core tree has no sink more. The settings name the mux
and the ports (``port_clock_groups``), and the stage finds the registers
that launch those ports.

The core tree is shaped around its clock gates. A gate whose registers span
more than 400 um is split into copies, one for the registers of each region,
and every gate is placed at the centre of its registers before the tree is
built. The builder then balances each gated branch only coarsely against the
rest, so after the tree every branch (the registers below one clock gate, or
a leaf of free registers) whose mean arrival at the slow corner lies more than
0.06 ns before the 0.75 quantile of all clk registers is delayed by
sg13g2_buf_2 buffers of about 0.1 ns each. Behind a clock gate the buffers
stand after the gate, where they toggle only while it is open. A branch whose
mean lies more than twice that tolerance (0.12 ns) after the quantile takes
its clock one tree level higher instead, from the input net of the buffer
that drives it, when that net has fewer than eight loads. This is done in two
rounds on estimated wires, and in three more rounds on the extracted clock
nets after detailed routing, because the estimates put the leaves 0.16 to
0.46 ns early, and unevenly. The last round only delays. Before it, an early
leaf of free registers takes the next weaker buffer, down to sg13g2_buf_2,
instead of a delay buffer in front of it, since the weaker buffer delays the
leaf and draws less. The flow's extraction takes the cut resistances of the
technology LEF, as sign-off's does, so the balance sees the vias of the clock
wires.

A branch is moved only as far as its own paths allow. It is raised only
where the paths that its registers capture keep 0.55 ns of setup after the
raise, and it gets only as many delay buffers as the paths that its
registers launch can give up while keeping 0.55 ns. That margin is the flow's
setup margin of 0.50 ns and 0.05 ns for the nets that are routed again.
Without it, the balance after the ECO stage (section 6.4) delayed the branch
that launches the statistics unit's gain update and left that path +0.142 ns
of setup at sign-off (Busia-ANC runs, Run 8: release 1.3, section 4.5).

Every clock net whose driver the flow may size, a buffer or inverter of a
tree, is held to the clock slew aim of 0.15 ns at the slow corner at each of
its loads. The clock gates, the test clock multiplexers, the pads and the
SRAM feeds keep their size. Their nets are held to sign-off's limits at
their loads instead, which are 150 ps at the clock pins of registers and
macros and the library's 2.51 ns at the inputs of other cells. The flow times
only the slow and fast corners, so the slow slew stands in for the typical
one that sign-off judges. The table below compares the two at the 7,516
register and macro clock pins of two final layouts, run 8's and that of
commit 8ee9994, sign-off's typical slew against the flow's slow slew at the
same pin.

=============================== ============== ==============
Typical slew over slow slew     Run 8          Commit 8ee9994
=============================== ============== ==============
Least                           0.57           0.56
Median                          0.63           0.63
95th percentile                 0.65           0.65
Greatest (smp_clk registers)    0.74           0.75
=============================== ============== ==============

A net that meets the aim therefore stays below 112 ps at the typical corner,
which leaves 38 ps to sign-off's limit and 28 ps to the 140 ps that is kept
for later metal-only changes. The ratio only shows that margin, and the aim
was not loosened by it. Sign-off's 150 ps over the greatest ratio would allow
0.20 ns at the slow corner, and the flow keeps 0.15 ns.

The tree stage repairs its clock nets before the branch balance and again after
the SRAM leads. The routing stage and the ECO stage repair them on the
extracted wires before every round of the balance, and the routing stage once
more before its hold repair. A net above 0.14 ns, the aim less 0.01 ns for the
nets that are routed again afterwards, gets the weakest stronger driver that
brings it within that, as long as a net above it whose driver has a fixed size
stays within sign-off's limits. Where no driver can reach some loads, mostly
where the wire runs round a macro row, a copy of the driver placed beside it
takes those loads, which keeps their registers at the same number of stages.
The copy takes its clock from the net above the driver only where that net can
take one more load within the kit's fanout limit of 8. Otherwise a copy of the
cell above, placed beside that cell and fed from its input net, drives the new
copy, so both keep their stage count. Trial A4 of release 1.5 stopped in the
routing stage because a copy had left clknet_2_0__f__00613_ with 9 loads
(Busia-ANC runs, Run 10: release 1.5). An sg13g2_buf_8 halfway along the net's
global route takes the loads only where every load of the net is far, where no
register lies below them (setting ``clock_slew_repeater_registers``, 0), or
where neither net above has room for a copy. Far loads that lie on both sides
of the driver, along their wider spread, get one such buffer for each side,
since one buffer would stand beside the driver and see the same wire. Such a
buffer puts every register below it one stage later, and the routed balance
could not take that back on the layout of the split statistics unit (section
3.8). There one buffer left six leaves of the sequencer 0.15 to 0.23 ns late
through all three routed rounds, because the slew target and the setup margin
held back their raises and stronger drivers, and the ECO stage stopped on its
fast spread (Busia-ANC runs, Run 9: release 1.4).

The balance keeps the same bound. A leaf takes the weaker buffer, a branch is
raised and a driver takes the next drive only where the nets concerned stay
within 0.14 ns, and a delay buffer whose loads end above it takes a stronger
cell. A driver is made stronger for a late branch only where every register
below it, through buffers, inverters and clock gates, is late as well. A
stronger driver speeds up every branch below it, and a branch on time there
would be left early after the round that could have delayed it. The tree
stage, the routing stage, the ECO stage and finishing end by checking every
clock net against its bound, and fail with the nets that exceed it. ``make
clock-slew-fault`` weakens one leaf buffer of the final layout to sg13g2_buf_1
and must see that check fail on its net.

In run 8 the balance had given the leaf that clocks
u_core/u_seq/mem_addr[30] an sg13g2_buf_2 without a check of slew (0.289 ns
at the slow corner), and the ECO stage's resizing kept every net within the
slew that it had before where that was above the aim. Sign-off's clocks
check failed with 168.43 ps at 8 of the 7,506 register clock pins in func,
shift and bist, and release 1.3 is not signed off (Busia-ANC runs, Run 8:
release 1.3, section 7). The check above finds 42 nets of sizable drivers
above the aim on run 8's final layout. On the final layout of the split
statistics unit with the repair above (attempt I4 of Busia-ANC runs, Run 9:
release 1.4), sign-off's clocks check gave 89.651 ps at the worst of its
7,574 register clock pins, and none above 150 ps. Run 9, the release run of
release 1.4, gives the same in func, shift and bist, at
u_core/u_lanes/g_lane[1].u_lane/u_partial/q[20].

Of the 7,396 registers of release 1.4, 6,664 (90.1%) are clocked behind a
clock gate in run 9, where release 1.3 had 6,601 of 7,328. The statistics unit
adds 64 registers (section 3.8), and all of these but the strobe of the
operand load are clocked behind the unit's work gate. The register unit clocks
222 of its 239 registers through the 12 gates below, since they load only on a
ring command or at the end of a step, and would otherwise be clocked in every
cycle. Each gate's enable is exactly the condition under which its registers
load. A gate of registers with a reset is also open while the core reset is
asserted, so that they take their reset value even when the reset never falls,
as in a simulation that starts with every node at zero.

======================= =============================== ==============================================
Gate                    Registers                       Enable
======================= =============================== ==============================================
u_control_gate          CTRL, IRQ_EN, LAMBDA            register write to 0x01, 0x04 or 0x0B
u_mu_w_gate             MU_W                            register write to 0x05
u_mu_c_gate             MU_C                            register write to 0x06
u_mu_x_gate             MU_X                            register write to 0x07
u_g_min_gate            G_MIN                           register write to 0x08
u_g_max_gate            G_MAX                           register write to 0x09
u_g_step_gate           G_STEP                          register write to 0x0A
u_window_gate           WIN_ADDR                        register write to 0x20
u_win_data_gate         window command, write bit and   start of a memory-window access
                        data
u_answer_gate           answer (no reset)               a new ring request, or the end of a window
                                                        access
u_frames_gate           FRAMES                          end of a step
u_step_max_gate         STEP_MAX                        register write to 0x0E, or the end of a step
                                                        longer than STEP_MAX
======================= =============================== ==============================================

The other 17 registers of the unit stay on the free clock: FLAGS, the
interrupt, the core-ready level, the BIST start, the four registers of the
request handshake and the five synchronizer stages. Each of them can load in
any cycle. The lanes, the sequencer and the operand stage are not gated,
because they work in every cycle of a step, so a gate there never closes
during the steady-state step and its own tree, balance buffers and enable
logic only add power. Gating the 35 free registers of each lane lowered the
virus by 1.07 mW but raised the steady-state step by 0.81 mW, to 47.778 mW
(Busia-ANC runs, Run 8: release 1.3, section 4.3).

``make equiv-rtl`` proves the gated RTL equal to the RTL of commit 0f3808a,
which has the same function without these gates, through the synthesized
netlist. The statistics unit of that base is taken from commit 20f80d8,
because the split of section 3.8 adds registers that the unit of 0f3808a
lacks, and the proof against that unit ended without an answer. ``make
equiv-rtl-list`` writes the base list and names both commits in its header. A
base made by taking the gates out of the current RTL is not used, since it
would copy the enables that the proof checks. Each clock gate is read as the
enable of its registers. Registers are paired by name where the names agree
and matched by the equivalence checker elsewhere, because strict pairing stops
already on the ungated RTL against its own netlist, at its clock gates and at
four registers of the operand stage's dispatch delay that synthesis removes.
An edge at which a clear ends is taken as settled, with the register still at
its reset value. The gates of registers with a reset are open during reset,
and without that rule the checker counts a load at such an edge and reports a
difference through rst_n in test mode. Only a proof passes, and a run that
ends without an answer fails. ``make equiv-rtl-fault`` runs the same proof on
a copy whose answer register misses its load on a register command, and must
see it refuted, which takes about a minute. Copies that drop a rarer load (a
window command, or the write bit of a window read) ended without an answer
after 9 and 12 minutes, which fails as well but shows no refutation, so the
fault copy is the answer register's. ``make test`` runs both, the proof in 28
s and its fault copy in 73 s.

Each SRAM is clocked ahead of the registers that launch into it, because its
address and data hold times exceed their clock-to-output at the fast corner.
The lead must be at least 0.25 ns at the fast corner against the mean
arrival of those registers, on the hand-off parasitics, and the flow aims at
0.3 ns on estimated wires. At 130 MHz the read at the slow corner needs a
lead as well (section 6.6). The macro's clock is moved up its branch to the
first tree net that arrives early enough, which may be the clock pad's own
net. A strong buffer (sg13g2_buf_16) at that net's driver drives the long
wire to the macro, so the tree above sees one pin more and no wire, and a
sg13g2_buf_4 at the macro's clock pin restores the edge after the wire. Where
the lead still falls short at the estimate, the strong buffer takes its clock
one tree level higher in each of at most five rounds.

The spread of the clk registers' arrivals in func, from the first to the
last, is limited as given below. It is measured by ``make clock-report`` on
the hand-off parasitics at the functional clk registers (6,894 in run 6),
with the spare flops and the lock-up latches named out. The figures are
those of the release runs of release 1.0 (run 4), release 1.1 (run 6),
release 1.3 (run 8), release 1.4 (run 9, 6,964 registers), release 1.5
(run 10, 6,964 registers, the same at both grades), release 1.6 (run 11,
6,965 registers), release 1.7 (run 12, 6,965 registers) and release 1.8
(run 13, 6,965 registers).

=========== ========== ========== ========== ========== ========== =========== =========== =========== ===========
Corner      Limit (ns) Run 4 (ns) Run 6 (ns) Run 8 (ns) Run 9 (ns) Run 10 (ns) Run 11 (ns) Run 12 (ns) Run 13 (ns)
=========== ========== ========== ========== ========== ========== =========== =========== =========== ===========
slow        0.30       0.456      0.240      0.265      0.274      0.254       0.257       0.259       0.252
fast        0.20       0.300      0.172      0.158      0.175      0.136       0.149       0.138       0.147
=========== ========== ========== ========== ========== ========== =========== =========== =========== ===========

In run 6 the ten SRAM clocks lead their launching registers by 0.303 ns (FX2)
to 0.512 ns (PM) at the fast corner, in run 8 by 0.371 ns (FX0) at least, in
run 9 by 0.317 ns (FX2), in run 10 by 0.364 ns (FX0) and in run 11 by 0.367 ns
(PM) at least, in run 12 by 0.327 ns (FX2) at least and in run 13 by
0.346 ns (CF1) at least. The sample clock
must reach the 17 sample output registers within 2.075 ns at the slow
corner, release 1.2's figure, so that no later release lengthens the sample
output path, and the clock report fails above it. The release runs gave
1.849 to 1.975 ns (run 8), 1.666 to 1.976 ns (run 9), 2.045 to 2.157 ns
(run 10), 2.228 to 2.260 ns (run 11), 1.559 to 1.607 ns (run 12) and
1.742 to 1.751 ns (run 13). The
table below gives each tree's insertion delay at its registers in run 6, in func.

=========== ====================== ====================== ======================
Clock       Slow corner (ns)       Typical corner (ns)    Fast corner (ns)
=========== ====================== ====================== ======================
clk         2.20 to 2.44           1.39 to 1.59           0.92 to 1.09
smp_clk     1.84 to 2.08           1.17 to 1.31           0.77 to 0.86
ring_clk    1.62 to 1.68           1.01 to 1.05           0.66 to 0.68
=========== ====================== ====================== ======================

6.2 Resets
----------

Each clock domain has its own active-low reset pin (rst_n, smp_rst_n,
ring_rst_n), asserted asynchronously and released through a two-stage
synchronizer in its own domain. A reset must be held for at least 500 ns and
for at least five ring_clk periods, with all three clocks running. smp_rst_n
must also be held for at least 16 clk periods. The core sees it within 3
cycles, and a step that has taken its frame then reads its words for up to 10
cycles more before the read pointer is cleared.

A reset of one domain alone leaves the other domains running. Each crossing
(both FIFOs and the ring handshake) is reset as a whole by the reset of either
of its domains. The side in the running domain sees the other domain's reset
through a two-stage synchronizer, on assertion as well as release, and clears
itself synchronously, so no running flop is cleared asynchronously by a foreign
reset. Pointers and toggles that cross get one stage more than that reset
synchronizer, so the clear always masks their change. A side starts no transfer
while its own reset, or the other side's reset as it sees it, is active, and
the core finishes reading a frame that it has taken before it clears its read
pointer. The command and answer holding registers of the ring handshake are not
reset, so a reset can never leave a half-cleared command that looks valid.

The effect of each reset is given in the table below.

=============== ================================================================
Reset           Effect
=============== ================================================================
rst_n           The core, its registers and both crossings are cleared. After
                release the memories are cleared (512 cycles). Until then the
                sample port drops every input word and sends zero anti-noise,
                and the ring answers NOT_READY. A slot under way may send zero
                for its remaining words.
smp_rst_n       The sample receiver, transmitter and both FIFOs are cleared. A
                step that is running completes, but its output is discarded. A
                step that has taken its frame reads that frame's eight words
                before the read pointer is cleared. The receiver waits for the
                next frame mark. The first mark taken comes on the fourth
                smp_clk edge after the release or later, and a frame marked
                earlier is dropped without a flag.
ring_rst_n      The ring shift register and handshake return to idle. A frame
                being shifted is dropped. The first frame taken has its first
                shift edge on the fourth ring_clk edge after the release or
                later. A command already passed to the core completes, and its
                answer is discarded.
=============== ================================================================

6.3 Modes
---------

Three timing modes are signed off. The names are used in the constraints and
the sign-off configuration.

====== ========= ======= =====================================================================
Mode   test_mode scan_en Clocks
====== ========= ======= =====================================================================
func   0         0       clk 8.695 ns or 7.692 ns by grade, smp_clk 40.69 ns, ring_clk 100 ns
shift  1         free    clk 40 ns drives every register through the test clock muxes
bist   0         0       as func, with the macros' BIST ports selected
====== ========= ======= =====================================================================

In shift, scan_en is left free in the timing, so that the 40 ns clk times the
capture paths between all domains as well as the shift paths. In test mode the
test clock muxes drive the sample and ring domains from clk and the reset
synchronizers are bypassed.

6.4 ECO stage
-------------

The routed design passes through an ECO stage before it is finished. The
stage recovers power from cells that are stronger than their paths need,
makes late paths faster, and routes again only the nets that it changed. It
is a stage of the flow that make runs (``make eco``), so its result is
rebuilt with the rest, and no database is edited by hand. It times both
corners on extracted wires, the slow one with 1.12 times the capacitance and
the fast one with 0.88 times, as sign-off does. Its steps are the following.

1. Late paths. Each cell on a path below the setup margin is tried one drive
   stronger, and a delay cell one step faster (sg13g2_dlygate4sd3_1 to sd2_1
   to sd1_1, then sg13g2_buf_1). A change stays where the path gains and
   neither its own hold nor the other loads of its input nets fall below
   their margins.
2. Data cells. Every cell is tried one drive weaker, the largest first. The
   change stays where every path through the cell, through the drivers of its
   input nets and through the cells that it drives keeps the setup margin,
   and its nets' slew stays within the placement repair's 0.8 ns.
3. Clock tree. Each buffer and inverter of the core tree is tried one drive
   weaker, the largest first. The change stays where its nets' slew stays
   within 0.14 ns (section 6.1), the registers that it clocks keep their setup
   and hold margins, the core registers' spread stays within the resizing's
   aim (or where it stood before, if that was higher), and every SRAM keeps
   its lead. The late paths are then tried again, since launch and capture
   have moved.
4. Hold and limits. Hold is repaired only at ends that miss the hold margin
   of section 7.2, and slew, load and fanout only where a limit is newly
   missed.
5. Routing. Unchanged cells are locked, the changed ones are legalized, and
   only the changed nets are routed again.
6. Branch balance. Weaker tree cells and their new wires move the branches
   apart again, so the branch balance of section 6.1 runs two more rounds on
   the extracted wires of the changed layout, the last only delaying, each
   branch moved only as far as its paths keep the balance's setup margin.
   Each round first repairs the clock nets above 0.14 ns (section 6.1), so
   that the last balance and the hold repair see the final tree, and then
   the late paths of step 1 on the extracted wires, because the new wires of
   weakened cells can take a path beyond the margin that the recovery left
   it. It then repairs the early launches. A branch whose mean arrival lies
   more than 0.06 ns before the 0.75 quantile of section 6.1 needs room for its delay buffers in the
   paths that its registers launch, which is the balance's margin of 0.55 ns
   and 0.10 ns for each buffer. Where a launched path has less, the cells of
   those paths are tried one drive stronger as in step 1, up to that room,
   so that the balance can delay the branch. The paths into its registers
   gain what the delay gives.
7. Clock tree after the balance. After the last round the clock nets are
   repaired once more, and each buffer and inverter of the core tree is
   tried one drive weaker again as in step 3. The change stays within the
   slew target, the setup and hold margins and the SRAM leads, and within a
   spread of 0.25 ns slow and 0.15 ns fast, or within the spread that the
   balance left where that is larger. The late paths of step 1 are repaired
   again, and the changed nets are routed. Hold is then repaired again where
   an end misses its margin.

The SRAM feeds, the drivers of SRAM and pad pins, the clock gates and
multiplexers, the pads and the macros keep their size. The logic ahead of
asynchronous clears and clock multiplexer selects is never made weaker,
because a weaker driver lets a switching neighbour couple a glitch onto the
net. The margins of the stage are derived in the table below.

=============================== ============= ===================================================
Margin                          Value         Derivation
=============================== ============= ===================================================
Setup floor, slow               0.50 ns       slack kept for later metal-only changes, whose
                                              spare wires are long, in ns at both grades
                                              (section 6.5)
Setup margin of the resizing    0.55 ns       the floor and 0.05 ns for the nets routed again
Drift of nets routed again      0.03 ns       untouched paths moved by up to 0.02 ns on the
                                              layout of commit 0f3808a
Hold kept by the resizing       0.08 ns       the hold margin of 0.05 ns and the drift
Setup margin of the balance     0.55 ns       the same, for a branch raised or delayed
                                              (section 6.1)
Clock slew aim, slow            0.15 ns       sign-off's limit of 150 ps at the typical corner
                                              over the greatest ratio of typical to slow slew
                                              (0.75) would allow 0.20 ns, and the aim keeps
                                              0.15 ns (section 6.1)
Clock slew target of changes    0.14 ns       the aim less 0.01 ns for the nets routed again
Spread aim of the resizing      0.20, 0.12 ns slow and fast, low enough that the balance after
                                              the resizing can align the branches within the
                                              setup margin of the balance, where aims of 0.27
                                              and 0.18 ns left the stage beyond its limit
Spread limit, slow and fast     0.28, 0.18 ns the limits of section 6.1 less 0.02 ns, by which
                                              the flow's timing and the clock report differ
                                              (section 7.2)
Spread bound of step 7          0.25, 0.15 ns slow and fast, the limits of section 6.1 less
                                              0.05 ns, inside the spread limits above
                                              (settings ``eco_spread_recovery_slow_ns`` and
                                              ``eco_spread_recovery_fast_ns``)
Room of an early branch         0.55 ns and   the setup margin of the balance and the delay of
                                0.10 ns a     each sg13g2_buf_2 that the branch needs
                                buffer
SRAM clock lead, fast           0.25 ns       the limit of section 6.1
Rounds of resizing, of balance  8, 2
=============================== ============= ===================================================

The stage fails on a DRC marker, an antenna violation or overflow, where
setup, hold or an SRAM lead ends below its floor, where the spread ends
beyond its limit, and where a clock net ends above its slew bound. Where the
routed design already missed a floor or limit, it may lose no more than the
drift. In run 8 the stage made 3,235 cells weaker and 6 stronger or faster,
added 168 and routed 5,955 nets again, in 171 s. In run 9 it made 2,447
cells weaker and 7 stronger or faster, added 243 and routed 4,065 nets again,
in 191 s. In run 10 it made 2,047 cells weaker and 65 stronger or faster,
added 209 and routed 3,327 nets again, in 429 s, in run 11 2,439, 161,
219 and 3,771, in 213 s, in run 12 2,479, 121, 194 and 3,950, in
223 s, and in run 13 1,797, 112, 216 and 2,998, in 247 s.

Step 7 and the repair of early launches in step 6 were added for release
1.5, whose layout is closed at 7.692 ns (section 6.7). There the tree left
the lane operand branches 0.14 to 0.31 ns early, and their multiply paths,
with 0.50 to 0.62 ns of setup at launch, kept the balance from delaying
them. On trial A4 of release 1.5 the stage took the core spread only from
0.381 to 0.360 ns at the slow corner. With the repair, trial A5 made 2 to 6
cells faster in each of 10 branches, and the spread went from 0.381 to
0.198 ns slow (0.121 ns fast), with setup +0.598 ns at 7.692 ns at
sign-off. On both trials the balance buffers and the deeper tree of the new
placement took the standard grade's virus above its limit (section 11.1).
Step 7 made 271 tree cells one drive weaker on trial A6 and left the spread
at 0.256 ns slow and 0.123 ns fast, with setup +0.575 ns at 7.692 ns and
+1.578 ns at 8.695 ns, and hold +0.067 ns (Busia-ANC runs, Run 10: release
1.5).

Release 1.3 missed the setup floor. Sign-off gave +0.442 ns in func and bist
at the slow corner on run 8's layout, on the statistics unit's gain update,
whose slack moved with placement between +0.14 and +0.65 ns over the layouts
of the gated RTL and which neither the stage's repair of late paths nor the
router's setup repair reached (Busia-ANC runs, Run 8: release 1.3, section
8). Release 1.4 removes the cause in the RTL (section 3.8). The gain update's
slack at sign-off on each finished layout of that RTL, and the worst setup of
the design in func and bist, are given below (Busia-ANC runs, Run 9: release
1.4).

=================================== ================ ================ ==============
Layout                              Flow             Gain update (ns) Worst (ns)
=================================== ================ ================ ==============
Attempt I1                          release 1.3      +1.640           +0.731
Attempt I4                          commit cab672d   +1.713           +0.633
Run 9, release 1.4                  commit f4b965a   +1.713           +0.633
=================================== ================ ================ ==============

The worst gain update figure of these layouts, +1.640 ns, lies 1.140 ns
above the floor.

The worst setup path of the design is now a lane's, from an operand register
to its partial sum. On the layouts of attempt I4 and run 9, which the flow
made alike, the stage's own timing ends at +0.543 ns of setup against its
floor of 0.50 ns. The routing that ends the stage is not followed by another
repair of late paths, so a layout whose last routing costs more than its
slack above the floor will stop the stage. In release 1.4 that routing was
the last balance round's, and a cost above 0.043 ns would have stopped run
9. From release 1.5 it is the routing of step 7. Before the late paths were
repaired at each round (step 6), the stage stopped at +0.4997 ns on release 1.3's RTL with the
slew repair in place (attempt A4).

6.5 Speed grades
----------------

One RTL, one layout and one GDS are signed off at two core clocks. The
grades differ only in the period of clk in func and bist, and each has a
sign-off configuration of its own, as given below. The frame budget is the
limit of section 3.7 at the grade's clock.

========= ============== ========================== ================== ============
Grade     Configuration  Design file                clk, func and bist Frame budget
========= ============== ========================== ================== ============
standard  busia_anc      design.json                8.695 ns (115 MHz) 4,791 cycles
fast      busia_anc_130  designs/busia_anc_130.json 7.692 ns (130 MHz) 5,416 cycles
========= ============== ========================== ================== ============

Each configuration includes its own locked limits and ``signoff/die.toml``,
which holds what the grades share. The fast grade's design file equals
``design.json`` except for the period of the core clock. Sign-off adds the
period of the first clock to every testbench run (``+period_ns``), so the
fast grade's testbench runs, and the power and activity taken from them, are
at 7.692 ns. Both grades keep the setup uncertainty of 0.26 ns, the hold
uncertainty of 0.05 ns, the 5% OCV and the three corners. Scan shift at
25 MHz, smp_clk, ring_clk, every port budget, the pads, the outline and the
grid are the same at both. The layout is closed at 7.692 ns, and the
standard grade's figures are those of the same layout timed at 8.695 ns.

Setup must keep +0.50 ns at the slow corner in func and bist at 7.692 ns,
and hold +0.03 ns at the fast corner. The setup margin is kept in ns and not
as a share of the period, because it is set by the delay of a long spare
wire in a metal-only change, which does not shrink with the period. The
floor and margins of the ECO stage (section 6.4) therefore stay as they are.

The functional constraints take the core period from the variable
``CORE_PERIOD_NS``, which each configuration gives its func and bist modes.
The layout's constraints, which time every mode at once, set 7.692 ns. The
data path of each of the three asynchronous crossings is bounded to one core
period of the grade, which is 7.692 ns in the layout's and the fast grade's
constraints and 8.695 ns in the standard grade's. A bound left at 8.695 ns
would let a core-side pointer of the fast grade move on two consecutive
edges while its bits were still skewed by up to 8.695 ns, and the sample
clock's synchronizer could then take a value that is not Gray.

The layout's constraints leave test_mode and scan_en free, so they time the
shift and test-mode paths against clk as well. The paths of the table below
carry data only in test mode, which shifts and captures at 40 ns. They get
the most whole core cycles within the shift period for setup, five of
7.692 ns (38.46 ns), with hold at the launch edge. Release 1.4 gave the test
ports four cycles of 8.695 ns and the other two rows no multicycle.

========================================= ==================================================
Paths against clk                         Reason
========================================= ==================================================
Test ports to and from the core registers the ports' budget of 16 ns is one of the 40 ns
                                          shift clock
Into SCD pins and lock-up latch D pins    data is taken only while scan_en is high, which
                                          is the shift
Sample or ring registers and the core     clk reaches the sample and ring registers only
                                          through the test clock muxes, in test mode
========================================= ==================================================

The functional crossings between the same registers keep their bound of one
core period, since a maximum delay outranks a multicycle. Sign-off times all
of these paths in its own modes, func and bist with scan_en and test_mode
held low, and shift at 40 ns.

Synthesis reads the layout's constraints with 0.30 ns more setup
uncertainty on clk (0.56 ns in all). It builds each adder and product
only as fast as its clock asks, while the layout must keep 0.50 ns for
metal-only changes. Without the margin, the lane multiply left 0.13 ns of
setup in synthesis at 7.692 ns and 0.31 ns on the routed layout. A margin
of 0.40 ns made synthesis remove four more unread registers of the operand
stage's dispatch delay, which left 7,392 of release 1.4's 7,396 registers and
which sign-off's RTL check cannot follow, so 0.30 ns is used. Synthesis
keeps the test-mode paths of the sample and ring registers at one core
period, as release 1.4 built them, because with those paths relaxed it
removed the same registers at 0.30 ns as well.

6.6 SRAM clock lead at 130 MHz
------------------------------

Every read register takes A_DOUT with no logic in front of it and stands
beside the macro's pins. A 512x64 macro gives A_DOUT 6.42 to 6.60 ns after
its clock at the slow corner, depending on the load, and 6.74 to 6.93 ns
with the 5% late derate. The read register (sg13g2_sdfrbpq_1) needs up to
0.39 ns of setup on D at the slow corner, at the 0.23 ns edge of A_DOUT into
its heaviest load and a sharp clock edge (0.30 to 0.34 ns at sharp edges on
both pins). With the setup uncertainty of 0.26 ns and the setup margin of
0.50 ns, a read at 7.692 ns needs the macro's clock to lead its read
registers at the slow corner by at least

   6.93 + 0.39 + 0.26 + 0.50 - 7.692 = 0.39 ns.

At 8.695 ns the same sum is -0.62 ns, so the standard grade needs no lead
for its reads. The 512x16 and 256x16 macros are faster and need less. The
derate of the two clock branches below their common point takes a further
part of the lead, so sign-off judges the read path's slack and not the lead
alone.

The flow keeps its lead of 0.30 ns at the fast corner on estimated wires and
the floor of 0.25 ns on the hand-off parasitics (section 6.1). The lead at
the slow corner is larger, because every delay of the tree is. A lead is
taken from every path that launches into the macro. The address, data and
mask inputs (A_ADDR, A_DIN, A_BM) have negative setup at the slow corner
(-0.20 to -1.27 ns) and do not bind. The enables have positive setup, A_MEN
+0.32 to +0.97 ns, A_WEN up to +0.97 ns and A_REN up to +0.65 ns, and the
BIST port's enables have the same. The functional enables come from the
sequencer's registers through the wrapper, which does not register them, and
each BIST enable from one register of the BIST engine that drives all ten
macros. Hold into the read registers loses the lead as well, but A_DOUT
takes at least 2.32 ns at the fast corner (2.20 ns with the 5% early
derate), so hold allows a lead of about 2.1 ns. The BIST compare reads the
wrapper's read register, so it is a path between registers that the lead
does not shorten. The budget at 7.692 ns is given below, at the slow corner
with the 5% derate, with the figures of run 10 (Busia-ANC runs, Run 10:
release 1.5), run 11 (Busia-ANC runs, Run 11: release 1.6), run 12
(Busia-ANC runs, Run 12: release 1.7) and run 13 (Busia-ANC runs, Run 13:
release 1.8).

================================= ================== ================== ============================= ============================= ============================= =============================
Path                              Setup or hold time Need               Run 10                        Run 11                        Run 12                        Run 13
================================= ================== ================== ============================= ============================= ============================= =============================
512x64 A_DOUT to read register    up to 0.39 ns      lead of 0.39 ns    0.923 ns (CF0)                0.878 ns (PM)                 0.919 ns (FX2)                0.872 ns (CF1)
Sequencer to A_MEN, A_WEN, A_REN  up to +0.97 ns     slack of 0.50 ns   +3.119 ns (A_MEN of FX3)      +3.102 ns (A_MEN of FX0)      +3.180 ns (A_WEN of CF1)      +3.436 ns (A_WEN of FX3)
BIST engine to the BIST enables   up to +0.97 ns     slack of 0.50 ns   +0.954 ns (A_BIST_MEN of FX2) +2.253 ns (A_BIST_WEN of CF0) +1.228 ns (A_BIST_REN of FX0) +2.652 ns (A_BIST_MEN of REF)
A_DOUT to read register, hold     about 0 ns         lead below 2.1 ns
================================= ================== ================== ============================= ============================= ============================= =============================

6.7 Closure at 130 MHz
----------------------

The layout of release 1.5 was reached in the trials below (Busia-ANC runs,
Run 10: release 1.5). The first, trial D0, was release 1.4's RTL,
synthesized, placed and routed at 7.692 ns with release 1.4's flow, and its
routed layout was timed by sign-off. Its paths are given below against run
9's slack scaled to the shorter period, which is run 9's slack less
1.003 ns.

================================================ ============ ============ ============
Path, slow corner                                Run 9        Run 9 less   Trial D0
                                                 (8.695 ns)   1.003 ns     (7.692 ns)
================================================ ============ ============ ============
Lane 4, operand register to partial products     +0.633 ns    -0.370 ns    +0.823 ns
Statistics unit, Pf update                       +1.240 ns    +0.237 ns    +0.837 ns
FX2 read, A_DOUT to read register                                          +0.882 ns
Worst of the design, func and bist               +0.633 ns    -0.370 ns    +0.681 ns
================================================ ============ ============ ============

The scaled figures did not occur, because synthesis builds the lane for the
period that it is given. The worst of the design was a recovery check, from
the core reset synchronizer to a lane register. Hold kept +0.096 ns at the
fast corner, and the clock slew was 82.98 ps at the typical corner. The flow
stopped on the core clock's spread, 0.380 ns after routing and 0.435 ns
after the ECO stage, against the limit of 0.30 ns (section 6.1).

The tree builder had clocked the branches of the lane operands, the
coefficients and the register unit 0.09 to 0.26 ns early, and the branch
balance could not delay them. The layout's constraints timed the half-cycle
scan paths through the lock-up latches into the SCD pins against the
7.692 ns clock, which left those paths 0.58 to 0.72 ns of slack. A branch is
delayed only as far as the paths that it launches keep the balance's margin
of 0.55 ns, in steps of about 0.10 ns a buffer, so they left room for one
buffer at most. The later trials removed this and the limits that it
uncovered one at a time. Each ran the whole flow at 8 threads, except A5
and A6, which ran the ECO stage again on A4's routed layout. The spread is
the flow's own after the ECO stage at the slow corner, and the virus is
sign-off's power of the BIST march at 115 MHz.

===== ============================================ =============================================
Trial Change                                       Result
===== ============================================ =============================================
D0    release 1.4's RTL and flow at 7.692 ns       ECO stage stopped on the spread, 0.380 ns
      (commit 3e1d6ee)                             routed and 0.435 ns after the stage
A1    shift cycles for the SCD pins and the        ECO stage stopped on its setup floor, at
      lock-up latches                              -0.055 ns from u_ring/command[25] to
                                                   u_regs/answer[2] in test mode
A2    shift cycles for the test-mode paths of the  synthesis removed 4 registers (7,392), and
      sample and ring registers, in synthesis      the ECO stage stopped on a leaf net that a
      too, synthesis margin 0.30 ns, spare         raised branch left with 9 loads
      lattice points moved
A3    synthesis keeps those test-mode paths at     setup +0.530 ns at 7.692 ns, hold
      one core period (commit 1fdaf1a)             +0.062 ns, spread 0.304 ns, virus
                                                   79.287 mW, placed spare reach 151.0 um
A4    spare groups moved as a whole (commit        spare reach 133.1 um with 166 groups, spread
      f6a66d1), driver copies within the fanout    0.381 to 0.360 ns, virus 79.432 mW
      limit (commit 093421f)
A5    repair of early launches in the ECO stage    setup +0.598 ns, hold +0.061 ns, spread
      (commit 8af51ae)                             0.198 ns, virus 79.452 mW
A6    tree one drive weaker after the last         setup +0.575 ns, hold +0.067 ns, spread
      balance (commit 38fb8d3)                     0.256 ns, virus 79.210 mW
===== ============================================ =============================================

Trial A3 was the first to finish, but continuous integration's floorplan
check failed on its placed design, with a repair buffer 151.0 um from its
nearest nand2 (section 9.1), and the release run started from it was
stopped. On A4 the lane multiply paths held the operand branches early
(section 6.4), and A4 and A5 drew more than release 1.0 in the standard
grade's virus (section 11.1). A synthesis at high effort met 7.692 ns with
0.007 ns to spare on its 0.56 ns uncertainty and removed eight registers,
and a second copy of the lane's a operand for the high partial product
gained 0.04 ns in synthesis's estimate and removed four. Neither was taken,
and the RTL stays release 1.4's.

Release 1.5 closes the layout with the changes below.

* The layout's constraints give the shift cycles to the scan data pins, the
  lock-up latches and the test-mode paths of the sample and ring registers
  (section 6.5).
* Synthesis keeps a setup margin of 0.30 ns on clk (section 6.5).
* A copy of a tree driver made for far loads keeps the fanout limit of the
  net that clocks it (section 6.1).
* The ECO stage keeps its floor and margins in ns, repairs the paths that
  hold an early branch before each balance round and tries the tree one
  drive weaker after the last (section 6.4).
* Every spare group moves to the centre of its nearest open cells and is
  placed again (section 9.1).

Run 10, the release run, rebuilt trial A6's flow from synthesis
(its layout repeats A6's, with the same ECO stage summary and sign-off figures). Its figures are given below beside those of
trials D0 and A6. The spread of the trials is the flow's own, and that of
run 10 is the clock report's (section 6.1).

========================= ========= ========= ==========================================
Figure                    Trial D0  Trial A6  Run 10
========================= ========= ========= ==========================================
Setup at 7.692 ns, slow   +0.681 ns +0.575 ns +0.575 ns
Setup at 8.695 ns, slow             +1.578 ns +1.578 ns
Hold, fast                +0.096 ns +0.067 ns +0.067 ns
clk spread, slow          0.435 ns  0.256 ns  0.254 ns
Virus at 115 MHz                    79.210 mW 79.21 mW
Virus at 130 MHz                    89.537 mW 89.54 mW
========================= ========= ========= ==========================================

7 Test
======

7.1 Scan chains
---------------

Every register is in one of four scan chains of about equal length, except
the spare flops of section 9.1, which are in no chain. The chains are stitched
after the spare cells are placed and before the clock tree, in the order
below.

* Registers are grouped by clock branch, which is the clock gate that drives
  a register's clock, or the clock's root for a free register. Inside a
  branch they follow a serpentine over strips 60 um tall from the south edge,
  where the scan pads are, and branches follow each other in the serpentine
  order of their centres.
* The sample and ring domains each stay in one piece, placed between two
  blocks of the clk domain nearest their own centre, so two small domains
  never meet in a chain.
* The sequence is cut into four chains at element boundaries. A
  synchronizer's stages form one element in stage order, so no chain ends on
  a first stage.
* A lock-up latch (sg13g2_dllrq_1) joins every change of branch or domain. It
  is clocked by the launching register's clock net and is open while that
  clock is low, so it passes the bit half a cycle later and adds no shift
  cycle. The latches exist before the tree is built and are balanced as its
  sinks.

After the tree, the registers of each branch are regrouped by the leaf net
that clocks them, leaves and registers each in nearest order from where the
chain stands, so that most hops join two registers of one leaf. The order
between branches and the lock-up latches stay as stitched, and the buffers
and inverter pairs of the old hops are removed. The clock-tree stage then
writes the chain file from its database, and ``make views`` writes the chain
order of the final database, which ``make scan-shift`` and the integration
notes take (Busia-ANC integration notes, section 7.1).

In test mode the test clock muxes drive the sample and ring domains from clk
and the reset synchronizers are bypassed. Scan shift runs at 25 MHz at both
grades. The scan
ports stand in the RTL, with outputs tied low until the chains are stitched.
Each chain's last element then reaches its scan_out pad through an AND gate
(sg13g2_and2_1, named scan_out_gate_<n>) whose other input is scan_en, so the
pad and its 10 pF board load stay still in functional operation.

7.2 Hold on scan hops
---------------------

A hop from one scan flop to the next has no logic. Its hold slack at the fast
corner is the launching flop's clock-to-output less the scan input's hold
time, the 0.05 ns hold uncertainty and the amount by which the launching
clock arrives later than the capturing one. The kit gives sg13g2_sdfrbpq_1 a
clock-to-output of at least 0.118 ns at the fast corner (0.112 ns with the 5%
early derate) and a scan-input hold time of -0.09 to -0.10 ns at sharp edges.
A hop whose two clocks arrive together therefore keeps about +0.15 ns. Hold
repair buffers every endpoint below its margin of 0.05 ns, so a hop needs a
buffer once its launching clock is about 0.10 ns later than its capturing
clock. Hops within one leaf stay inside that, and a change of branch, where
the skew is larger, passes a lock-up latch.

The hold margin of the repair is the 0.03 ns of hold slack that sign-off must
keep and 0.02 ns for what the flow's extraction and sign-off's still differ
by, 0.05 ns. The flow's extraction takes the technology LEF's cut
resistances, so it times the clock wires with their vias as sign-off does.
The table below compares the flow's own figures with those of the hand-off
parasitics (clock report) and of sign-off. The spread is that of the gated
RTL on the layout of commit 900c8db, and hold that of the layout of commit
b12f412, whose flow is the release's.

================================= ============ ========================
Figure                            Flow         Hand-off or sign-off
================================= ============ ========================
Resistance of a clock leaf        306.7 ohm    308.3 ohm
Capacitance of the same leaf      0.00833 pF   0.00754 pF
clk spread, slow                  0.172 ns     0.168 ns
clk spread, fast                  0.096 ns     0.104 ns
Hold slack, fast                  +0.072 ns    +0.073 ns
================================= ============ ========================

The figures differ by at most 0.008 ns in time, within the 0.02 ns kept.
Releases 1.1 and 1.2 repaired to 0.12 ns, because their flow left every cut
at 0.002 ohm, which put a clock leaf at 55 ohm against 308 ohm and timed
hold up to 0.09 ns more optimistically than sign-off at the fast corner.

The scan figures of releases 1.0 (run 4), 1.1 (run 6), 1.3 (run 8) and 1.4
(run 9) are given below, as ``make hold-buffers`` counts them on the final
DEF. At most 564 hold buffers are allowed, half of release 1.0's count.

=================================== ============ ============ ============ ============
Figure                              Run 4        Run 6        Run 8        Run 9
=================================== ============ ============ ============ ============
Scan wire length, hop by hop        180,308 um   204,389 um   204,251 um   207,308 um
Hold buffers on scan data inputs    587          64           26           26
Hold buffers in all                 1,129        552          219          306
Lock-up latches                     4            166          178          178
=================================== ============ ============ ============ ============

7.3 Memory BIST
---------------

The memory BIST runs March C- on all ten macros at once at the core clock of
the grade, 115 MHz in the standard grade and 130 MHz in the fast grade,
through each macro's own BIST port. A part of either grade is tested with scan
at 25 MHz and with the march at speed in bist at the clock of its grade. It is
started through the register ring and reports pass or fail for each macro. A
start first drops core-ready and waits until the sequencer is idle, and frames
already in the input FIFO are discarded. A_MEN and A_BIST_MEN are held low for
one cycle on each side of every change of A_BIST_EN. BIST ends with the clear
sweep, so the first frame after it starts from cleared memories and from the
reset state of the probe and statistics.

March C- uses the elements below, with an all-zero and an all-one word as the
backgrounds. Every bit of every word is tested, bits 63 to 48 included.

======= ========= =================
Element Order     Operations
======= ========= =================
M0      any       write 0
M1      up        read 0, write 1
M2      up        read 1, write 0
M3      down      read 0, write 1
M4      down      read 1, write 0
M5      any       read 0
======= ========= =================

8 Hierarchy
===========

The module and instance names below are fixed, because the floorplan, the
constraints and the sign-off configuration find objects by them.

======================= =============================== ======================================
Instance                Module                          Contents
======================= =============================== ======================================
(top)                   busia_anc                       pads, u_core
u_core                  busia_core                      all logic and macros
u_core/u_clk_rst        anc_clock_reset                 test clock muxes, reset synchronizers
u_core/u_smp            anc_sample_port                 receiver, transmitter, both FIFOs
u_core/u_seq            anc_sequencer                   passes, addresses, clear sweep
u_core/u_lanes          anc_lanes                       LANES lanes and the operand crossbar
u_core/u_mem_NAME       anc_sram_512x64 and others      one per memory, with u_macro inside
u_core/u_probe          anc_probe                       LFSRs, gains and statistics
u_core/u_ring           anc_ring_port                   ring shift register, ring_clk domain
u_core/u_regs           anc_registers                   register bank and memory window
u_core/u_bist           anc_bist                        March C- engine
======================= =============================== ======================================

NAME is one of ref, cf0, cf1, fx0, fx1, fx2, fx3, pm, xu and ph.

9 Floorplan
===========

The die is square. The core is sized at RTL freeze so that standard cells
(placed, with scan flops, before the clock tree) and macros fill 52% of it. The
RTL of releases 1.0 to 1.2 was frozen at commit b2b7c68. Release 1.3 changed it
for two reasons. The function of revision 1.2 (FLAGS[4] GAIN_LIMIT, IRQ_EN[4]
and ID 24'hA4C002), released as a metal-only change (section 12), is now made
in all layers, and the clock gates of the register unit (section 6.1) recover
the power that release 1.1 added. The RTL of release 1.3 is frozen at commit
986d580, the last RTL change of that power work. Release 1.4 changes the
statistics unit after that freeze, because run 8's sign-off path report put its
gain update at +0.4418 ns, 57 logic levels, against the setup floor of section
6.4 (section 3.8). Its RTL is frozen at commit 20f80d8, the last change of that
split, with 7,396 registers. Release 1.5 changes no RTL. Release 1.6 mends the
step start (sections 3.1 and 6.2), and its RTL is frozen at commit 84a9236,
with 7,397 registers. The die stays release 1.0's, so the core was not sized
again. The placed cells of the RTL frozen at b2b7c68 take 778,877 um2 and the
macros 1,274,252 um2, so the core is 1,995.84 um on a side (66 steps of 30.24
um, the least common multiple of the site width and the row height). The die
adds 362.88 um on each side for the seal ring (70 um), the bond pads (70 um),
the pad cells (180 um) and the gap that holds the core ring, rounded up to
whole steps, and is 2,721.6 um on a side (7.41 mm2). The pad ring of 23 pads on
a side does not bound it. In run 4 the placed cells take 788,798 um2, so that
cells and macros fill 51.8% of the core, and the final standard-cell area with
the tree and repair buffers is 833,258 um2. In run 6, the release run of
revision 1.1, the placed cells take 796,614 um2 and the spare cells of section
9.1 another 42,245 um2, so that cells and macros fill 52.0% of the core without
the spares and 53.0% with them. In run 8, the release run of release 1.3, cells
and macros fill 52.0% of the same core without the spares and 53.2% with them,
and in run 9, the release run of release 1.4, 52.1% and 53.2%.

The eight 512x64 macros stand in four rows of two, flush against the west and
east core edges, which leaves a corridor of about 300 um down the middle of
every row. Macros are never rotated. From north to south the layout is as
follows.

=============== ============================================================= ==============
Region          Contents                                                      Orientation
=============== ============================================================= ==============
North band      sample port in the northwest, FX0 and FX1 read registers
Row 1           FX0 (west), FX1 (east)                                        MX, pins up
Row 2           CF0 (west), PM (east)                                         R0, pins down
Central band    lanes at the centre, sequencer, REF and PH facing the lanes,
                probe, BIST, register ring at the east end
Row 3           CF1 (west), XU (east)                                         MX, pins up
Row 4           FX2 (west), FX3 (east)                                        R0, pins down
South band      FX2 and FX3 read registers, scan-side logic
=============== ============================================================= ==============

The pads follow the edge assignment of the interface description. Macros get
a 20 um halo, and the corridors keep placement blockages over their routing
channels. Signals use Metal1 to Metal5.

9.1 Spare cells
---------------

Spare cells are placed for metal-only changes. They are added in groups
after global placement, and each group holds the cells below in two rows, the
flip-flops with their tie cell in the lower row and the logic gates with
theirs in the upper one.

====== ================== ======
Type   Cell               Count
====== ================== ======
nand2  sg13g2_nand2_1     2
nor2   sg13g2_nor2_1      2
inv    sg13g2_inv_1       2
mux2   sg13g2_mux2_1      1
a21oi  sg13g2_a21oi_1     1
o21ai  sg13g2_o21ai_1     1
xor2   sg13g2_xor2_1      1
buf4   sg13g2_buf_4       1
flop   sg13g2_sdfrbpq_1   2
tie    sg13g2_tielo       4
====== ================== ======

From every placed logic cell (fill excluded), the nearest spare of each type
lies within 150 um (Manhattan distance between cell centres), wherever logic
cells may be placed and outside the macro halos. The floorplan check measures
this on the final database. Groups are placed with a reach of 130 um, which
leaves 20 um for the group's own width and legalization. A group stands at
each point of a lattice whose diamonds of that reach cover the core, wherever
the diamond holds logic cells. A diamond gets one more group for every 20,000
um2 of its cell area, at the centres of equal slices of its cells, and a cell
that no group reaches after that gets a group at the centre of its unreached
neighbours. Each group takes the nearest pair of rows that holds it whole,
clear of placement blockages and of other groups.

The groups are moved to shorten the farthest reach without adding groups.
Each moves to the centre of the cells nearest to it, the point of least
Manhattan distance to the farthest of them, in six rounds (setting
``spare_refine_rounds``), and the round with the shortest farthest reach is
kept. Only open cells count, and a cell over a macro, its halo or a
placement blockage is left out, because legalization moves it out. The
lattice points are
moved before the groups for reach are added. Every group, those for reach
included, is then moved once more and placed again, and a cell that is left
out of reach gets a group as before.

Two kinds of point are reached like a logic cell, because cells are placed
there after the spares. The core edge beside each clock pad (u_pad_clk,
u_pad_smp_clk and u_pad_ring_clk) holds the root cells of the clock trees.
Every placeable point of the core, sampled on a grid of 20 um along the
rows and clear of placement blockages, may receive a buffer of the placement
repair, which buffers long nets across rows that global placement left
empty. Without those points, such buffers on the layout of commit 0f3808a
stood up to 258 um from the nearest spare, and at commit 900c8db the
floorplan check of continuous integration found every one of the nine types
beyond 150 um of a repair buffer on the placed design, 206.8 um at the
worst. The grid (setting ``spare_sample_um``) is the 20 um that the reach
leaves below the limit, so a point between samples stays within 150 um of a
group that reaches the nearest sample. A grid of half the reach (65 um) left
a repair buffer 151.7 um from its nearest xor2 on the placed design of
commit 6cb7494. A free stretch of a row between blockages that holds no grid
point counts at its middle, because the channels between the halos of two
macros in a row are only a few microns wide and still receive repair
buffers.

Every input of a spare is tied low, through tie cells of at most eight loads
each, and every output is open. A spare flop's reset is therefore held
asserted, which keeps its output at a known 0 after reset. The flops of four
neighbouring groups (eight flops) share a spare clock gate (sg13g2_slgcp_1)
whose enable and test enable are tied low. They are sinks of the clk tree
that never toggle. The logic gates and tie cells are fixed and marked
dont_touch, which keeps them out of repair. The flops and the spare gates
stay free for the tree builder.

Every spare's name starts with ``spare_``. Group cells are named
``spare_<group>_<type>_<n>`` with groups g000 onward, numbered in a serpentine
so that consecutive groups lie close together. Spare gates are named
``spare_gate_<region>`` with regions r00 onward, and a gate's tie cell
``spare_<region>_tie_0``. The spare stage lists every spare in the spare map,
which the scan stitch reads, and ``make views`` writes it again from the
final database as a hand-off view (Busia-ANC integration notes, section 8).

Run 6 has 156 groups (119 on the lattice and by density, 37 for reach) and
39 spare clock gates, 2,730 cells of 42,245 um2 in all (1,716 logic gates,
312 flip-flops, 39 clock gates and 663 tie cells). The nearest spare of each
type lies within 142.3 um of every logic cell of its final database (buf4
the farthest). Run 8, on the gated RTL and with the placeable points, has
173 groups (114 on the lattice and by density, 59 for reach) and 44 spare
clock gates, of 46,877 um2 in all. The nearest spare of each type lies
within 138.2 um of every placed logic cell (nand2 the farthest) and within
140.1 um of every logic cell of the final database. Run 9 has the same 173
groups, of 46,877 um2, and the nearest spare of each type lies within
149.9 um of every placed logic cell and within 149.0 um of every logic cell
of the final database (nand2 the farthest in both), close to the limit of
150 um. A layout closed at 7.692 ns adds repair buffers, and the groups are
moved rather than spares added, which would cost virus power. Moving the
lattice points alone was not enough. On the placed design of trial A3 of
release 1.5, the repair buffer rebuffer1359 at (1551.8, 2186.7) um, in the
channel beside FX1, lay 151.0 um from its nearest nand2, where run 9's
farthest cell, near (1553, 1925) um, lay 149.9 um from one. Every cell of A3
lay within 130 um of a group's centre, but the cells of one type stand up to
about 15 um from the centre of their group. With every group moved and the
channels sampled, the farthest open cell of trial A4 lies 126.4 um from a
group's centre, down from 130.0 um, and every placed logic cell lies within
133.1 um of a spare of each type (nand2 the farthest), with 166 groups
against run 9's 173 (Busia-ANC runs, Run 10: release 1.5). In run 10 the
nearest spare of each type lies within 133.1 um on the placed design and
135.3 um on the final one, and in runs 11 and 12 within 138.7 um on both,
nand2 the farthest in each run.

10 Power grid and IR drop
=========================

The static drop limit is 2% of the 1.2 V supply (24 mV) per rail at 1.25 times
the power-virus power. Static drop scales with current, so the limit at the
virus power itself is 1.6%. The block is one level, so the whole budget
belongs to it. Each grade is held to these limits at its own virus power,
which sign-off measures at the grade's core clock.

Core VDD and VSS each enter through six pads, three on the east edge and three
on the south. A core ring on TopMetal1 and TopMetal2 joins them. It holds two
rings 10 um wide, VSS inside and VDD outside, 5 um apart, because TopMetal2
needs 5 um beside a line wider than 5 um over a run of more than 50 um (the
kit's rule TM2.bR). The kit's deck does not measure that rule, nor the
wide-line rules of Metal1 to Metal5, between two wide lines, so sign-off's drc
runs them as worded from the project's decks in ``signoff/rules/``. The ring
reaches the pad ring of the east edge by stubs every 135 um, and each south
core supply pad by a stub of its own (VDD on TopMetal2 from the pad's port,
VSS on TopMetal1 from the pad ring's rail with a via onto its ring). TopMetal1
straps (vertical) and TopMetal2 straps (horizontal) cover the core, over the
macros too, at a starting pitch of about 100 um. Metal5 straps cross each
SRAM's Metal4 supply pins. Standard-cell rails on Metal1 reach TopMetal1
through via stacks. Metal5 straps outside the macros are added only where a
hot spot needs them, and in the north band they take at most half of its
Metal5 tracks.

The power virus is the heavier of two testbench runs: the functional workload
(all channels on, full-scale uncorrelated noise, maximum probe level, adapting
every frame) and the BIST march on all ten macros at once. Every grid change is
recorded in section 11.5 with the hot spot or fault that it cleared.

Releases 1.1 to 1.7 keep the die, the pads and their pin shapes, the grid and
the macro places of release 1.0. ``make check-outline`` lists them from the
final DEF and the abstract and compares the listing with that of release 1.0's
final database, line by line. Release 1.8 moves the outer ring 1 um outward
(section 11.5), so the VDD ring, the VDD straps that end on it, the vias
onto it and the grid's VDD patches on Metal5 differ from release 1.0's, and
the comparison fails on them (101 of 832 lines in run 13).

11 Power integrity
==================

The figures of this section come from run 4 (Busia-ANC runs, Run 4: closure
from an empty build), in which ``make signoff`` built the block from an empty
build folder at commit eaf0dc8. Power is that of the sign-off power check at
the typical corner (1.2 V, 25 C). Its activity comes from a simulation without
cell delays, so glitch power is left out. The static drop of each rail is
solved with ideal sources at the pin shapes of the rail's six core supply pads,
and the pads' own current is left out. The limits are those of section 10.
The power of releases 1.1 to 1.5 is given in section 11.1, that of releases
1.1 to 1.4 in section 11.6, and the drops of releases 1.1, 1.3 and 1.4 in
section 11.3, from their release runs. The pad currents, maps and worst
instances of sections 11.2 to 11.4 are those of run 4.

11.1 Power
----------

The power virus is the BIST march on all ten macros, measured over 4,000 core
cycles inside the march. The functional workload (full-scale noise on every
input, maximum probe level, the largest steps, adapting every frame) is
measured over one steady-state step. That is the last step of the 140-frame
case, which runs past the 128 frames that fill every history and filter. The
power of each mode and workload at the typical corner is given below, split as
the power check splits it.

===== ========================================== ============ ========== ====== ===== =====
Mode  Workload                                   Run          Total (mW) Macros Logic  Pads
===== ========================================== ============ ========== ====== ===== =====
bist  BIST march on all ten macros (power virus) run 4              79.4   67.9  11.5   0.1
func  steady-state step of the 140-frame case    run 4              47.8   14.7  32.5   0.6
func  bench workload run from reset, last step   run 2              36.2    n/a   n/a   n/a
shift scan shift run, 9,353 cycles of 40 ns      run 4 layout       52.0   11.9  23.3  16.8
===== ========================================== ============ ========== ====== ===== =====

The march draws 1.66 times the steady-state step, and its macros take 85% of
it. The bench's own workload run starts from cleared memories and runs 12
frames, so its last step draws less than a steady-state one. Run 4 did not
measure it, and its figure is that of run 2 (Busia-ANC runs, Run 2: first full
pass and sign-off, section 2).

Every later release must draw no more than release 1.0 in either workload
at 115 MHz, which from release 1.5 is the standard grade. The table below
gives both workloads of each release at the typical corner, from its release
run.

======= ====== =============================== ===============================
Release Run    Virus (mW)                      Steady-state step (mW)
======= ====== =============================== ===============================
1.0     run 4  79.38                           47.79
1.1     run 6  80.58                           48.80
1.2     run 7  80.66                           48.88
1.3     run 8  78.95                           46.52
1.4     run 9  79.16                           47.03
1.5     run 10 79.21                           46.86
1.6     run 11 79.07                           46.77
1.7     run 12 79.10                           46.75
1.8     run 13 79.28                           46.81
======= ====== =============================== ===============================

Release 1.4 stays 0.22 mW below release 1.0 in the virus and 0.76 mW in the
steady-state step. Layouts of one netlist have differed by about 0.25 mW, so
the virus margin is of the same size as that scatter. The breakdown of each
workload by component for run 9 is given in its run record (Busia-ANC runs,
Run 9: release 1.4).

The virus is the BIST march with the lanes gated, so at one clock its macros
(67.86 mW in run 4) and its data logic are set by the march, and a new
layout moves mainly the clock network, its balance and lead buffers and the
SRAM feeds. The cells that closure at 7.692 ns adds to the tree therefore
come out of release 1.4's margin of 0.22 mW in the standard grade. Every
finished trial of release 1.5 was judged by component against run 9, from
sign-off's power of each instance, and ``make power-breakdown`` gives the
same split of both workloads of both grades for the release run. The virus
of those trials is given below, with the share of the clock tree's buffers
and inverters at 115 MHz (Busia-ANC runs, Run 10: release 1.5).

====== ================= ================= =================
Layout Clock tree (mW)   Virus, 115 MHz    Virus, 130 MHz
                         (mW)              (mW)
====== ================= ================= =================
run 9  4.762             79.159
A3     4.834             79.287            89.621
A4     5.001             79.432            89.787
A5     5.021             79.452            89.810
A6     4.781             79.210            89.537
====== ================= ================= =================

The macros draw 67.858 mW on every one of these layouts. On trials A4 and
A5 the balance buffers and the deeper tree of the new placement put the
tree 0.24 to 0.26 mW above run 9's, and the virus over release 1.0's
79.38 mW. The ECO stage therefore tries the tree one drive weaker once more
after its last balance, within a spread of 0.25 ns slow and 0.15 ns fast
(section 6.4, step 7). On trial A6 this made 271 tree cells weaker and
brought the virus to 79.210 mW, 0.17 mW below the limit.

The fast grade has no power limit of its own. Its testbench runs at
7.692 ns. Run 10 gives 89.54 mW for its virus and 52.93 mW for its
steady-state step, run 11 89.37 mW and 52.82 mW, run 12 89.40 mW and
52.81 mW, and run 13 89.61 mW and 52.88 mW. The virus had been
estimated at about 89 mW before the layout was made.

The rise of release 1.1 lies in the clock network that its flow built. A
breakdown of sign-off's power by component, made on the layout of commit
0f3808a (release 1.2's function in the RTL, on release 1.1's flow) against
release 1.0's, gives the rows below, in mW. The rest of the layout changes
by less than 0.1 mW in each row (Busia-ANC runs, Run 8: release 1.3,
section 3).

================================================================ ======= =======
Component                                                        Virus   Step
================================================================ ======= =======
clk tree above the gates, in its branches to gates and spares    +0.660  +0.660
SRAM clock feeds (sg13g2_buf_16 and its wire)                    +0.409  +0.409
Clock gates and gate copies                                      +0.163  +0.109
Spare clock gates and their trees                                +0.129  +0.129
Balance buffers                                                  +0.046  +0.087
Lock-up latches behind a gate                                    +0.019  +0.144
Whole layout                                                     +1.457  +0.781
================================================================ ======= =======

The lock-up latches are not the cause. Each is clocked by the clock net of
the register that launches into it, so 152 of the 166 latches sit on their
launching register's branch and 14 on a copy of its gate, and all of them
draw 0.025 mW of the virus and 0.150 mW of the step. Release 1.3 recovers
the power with the clock gates of the register unit (section 6.1), which took
1.70 mW off the virus on release 1.1's flow, and with the ECO stage
(section 6.4), which took 0.58 mW off the layout of commit 0f3808a.

The sign-off power check reads the bench, which has no shift run, so shift is
measured by ``make shift-power``. It simulates the scan shift run on run 4's
routed netlist, reads the activity of every pin over the whole run into
OpenROAD, and reports power at the typical corner with the hand-off parasitics.
The pads' share is mostly the outputs switching the 10 pF board load. Without
the pads, shift draws 35.2 mW, well below the virus, so no drop was solved for
shift. The macros' share follows their clock and enable activity in that run,
as the kit's typical model charges it.

11.2 Supply pad currents
------------------------

The pads are named u_pad_vdd_EDGE_N and u_pad_vss_EDGE_N. They are numbered
from north to south on the east edge and from west to east on the south edge.
The current of each core supply pad at the virus power, as the drop analysis
shares it out, is given below.

======= ======== ========
Pad     VDD (mA) VSS (mA)
======= ======== ========
east_0     13.30    17.58
east_1     11.85    15.81
east_2      7.82     8.31
south_0    15.73    14.71
south_1     9.29     6.41
south_2     8.12     3.29
all six    66.11    66.12
average    11.02    11.02
======= ======== ========

Each rail's currents add up to the cells' power (79.3 mW without the pads) over
1.2 V, which is 66.1 mA. The largest pad current is 17.6 mA (u_pad_vss_east_0),
1.6 times the average. The south pads carry 50% of the VDD current and 37% of
the VSS current.

11.3 Drop maps
--------------

Each map shows the worst static drop of any supply pin in each 10 um bin of the
die, at the workload's own power. Both rails of one workload share one
millivolt scale. Core VDD pads are drawn red and core VSS pads blue, and I/O
supply pads in paler tones. The pads of the rail shown are outlined more
heavily. Macros are outlined, grey bins hold no supply pin, and a green cross
marks the worst pin. The maps are drawn by ``make ir-maps`` from run 4's sign-
off output.

In release 1.1 the same maps are drawn by ``make signoff`` in
``build/ir_maps/``. Run 6 gives the worst drops below, at each workload's own
power and at 1.25 times the virus power, against the 24 mV of section 10.

======== ======== ========= ========= ========= =================================
Workload Rail     Run 4     Run 6     x1.25     Worst pin in run 6
======== ======== ========= ========= ========= =================================
virus    VDD      5.98 mV   6.06 mV   7.57 mV   FX0's macro, row 1
virus    VSS      5.05 mV   5.14 mV   6.42 mV   clock buffer, north band centre
steady   VDD      3.99 mV   3.88 mV   4.85 mV   hold buffer, central band centre
steady   VSS      3.14 mV   3.30 mV   4.12 mV   buffer, central band west
======== ======== ========= ========= ========= =================================

Runs 8 and 9 give the drops of releases 1.3 and 1.4 below.

======== ======== ======== ======== ======== ========
Workload Rail     Run 8    x1.25    Run 9    x1.25
======== ======== ======== ======== ======== ========
virus    VDD      5.87 mV  7.33 mV  5.84 mV  7.30 mV
virus    VSS      5.01 mV  6.27 mV  5.00 mV  6.24 mV
steady   VDD      3.61 mV  4.52 mV  4.43 mV  5.54 mV
steady   VSS      3.10 mV  3.87 mV  3.40 mV  4.25 mV
======== ======== ======== ======== ======== ========

.. figure:: ../runs/ir_virus_VDD.png
   :width: 480

   VDD drop of the power virus (BIST march, 79.4 mW), run 4.

.. figure:: ../runs/ir_virus_VSS.png
   :width: 480

   VSS drop of the power virus (BIST march, 79.4 mW), run 4.

.. figure:: ../runs/ir_steady_VDD.png
   :width: 480

   VDD drop of the steady-state step (47.8 mW), run 4.

.. figure:: ../runs/ir_steady_VSS.png
   :width: 480

   VSS drop of the steady-state step (47.8 mW), run 4.

11.4 Worst instances
--------------------

The tables below list the worst instances of run 4 by their worst supply pin,
with its place, its drop at the measured power and at 1.25 times it, and its
floorplan region (section 9). A macro is listed at its worst supply pin. The
twenty worst instances on VDD at the virus power are given below.

=========================================== ====== ======= ==== ===== ========== ========= ================
Instance                                    x (um)  y (um)   mV     % mV at 1.25 % at 1.25 Region
=========================================== ====== ======= ==== ===== ========== ========= ================
``u_core/u_mem_fx0/u_macro``                 755.1 2,184.8 5.98 0.498       7.47     0.623 Row 1, FX0
``u_core/u_mem_cf0/u_macro``                 755.1 1,829.9 5.91 0.492       7.38     0.615 Row 2, CF0
``clkbuf_leaf_43__00613_``                   808.6 2,242.0 5.85 0.488       7.31     0.610 North band, west
``u_core/u_mem_fx0/u_read/q[33]$_DFF_PN0_``  810.3 2,241.0 5.85 0.488       7.31     0.610 North band, west
``u_core/u_seq/mem_addr[59]$_DFF_PN0_``      794.3 2,242.0 5.85 0.487       7.31     0.609 North band, west
``fanout9934``                               788.2 2,241.4 5.85 0.487       7.31     0.609 North band, west
``load_slew8248``                            798.8 2,241.3 5.85 0.487       7.31     0.609 North band, west
``load_slew10849``                           801.1 2,241.4 5.85 0.487       7.31     0.609 North band, west
``_52813_``                                  786.0 2,241.2 5.84 0.487       7.30     0.609 North band, west
``load_slew8108``                            783.3 2,241.4 5.83 0.486       7.29     0.607 North band, west
``rebuffer12700``                            823.3 2,241.2 5.83 0.486       7.28     0.607 North band, west
``rebuffer12704``                            825.0 2,241.2 5.83 0.486       7.28     0.607 North band, west
``load_slew10859``                           781.0 2,241.7 5.82 0.485       7.28     0.607 North band, west
``clkbuf_4_12__f__00613_``                   779.5 2,241.1 5.82 0.485       7.28     0.607 North band, west
``_52812_``                                  775.4 2,241.2 5.82 0.485       7.28     0.607 North band, west
``u_core/u_mem_fx0/u_read/u_gate/u_cell``    774.9 2,241.9 5.82 0.485       7.28     0.607 North band, west
``clkbuf_0__00738_``                         773.3 2,241.1 5.82 0.485       7.28     0.607 North band, west
``load_slew8250``                            827.0 2,241.3 5.82 0.485       7.28     0.606 North band, west
``clkbuf_leaf_26__00613_``                   771.3 2,241.4 5.82 0.485       7.27     0.606 North band, west
``_52810_``                                  770.6 2,241.9 5.82 0.485       7.27     0.606 North band, west
=========================================== ====== ======= ==== ===== ========== ========= ================

The twenty worst instances on VSS at the virus power are given below.

============================================ ====== ======= ==== ===== ========== ========= ==================
Instance                                     x (um)  y (um)   mV     % mV at 1.25 % at 1.25 Region
============================================ ====== ======= ==== ===== ========== ========= ==================
``u_core/u_mem_fx0/u_macro``                  755.1 2,113.1 5.05 0.421       6.31     0.526 Row 1, FX0
``u_core/u_mem_cf0/u_macro``                  755.1 1,901.7 5.03 0.419       6.29     0.524 Row 2, CF0
``u_core/u_mem_fx0/u_read/u_gate/u_cell``     775.2 2,245.0 4.98 0.415       6.23     0.519 North band, west
``rebuffer13858``                             768.0 2,245.0 4.98 0.415       6.23     0.519 North band, west
``load_slew10859``                            781.0 2,245.1 4.98 0.415       6.23     0.519 North band, west
``u_core/u_seq/mem_addr[58]$_DFF_PN0_``       773.2 2,245.7 4.98 0.415       6.23     0.519 North band, west
``_52810_``                                   770.3 2,245.0 4.98 0.415       6.23     0.519 North band, west
``rebuffer11552``                             765.1 2,245.1 4.98 0.415       6.22     0.519 North band, west
``u_core/u_seq/mem_addr[59]$_DFF_PN0_``       794.5 2,245.0 4.98 0.415       6.22     0.518 North band, west
``hold16277``                                 755.2 2,245.5 4.98 0.415       6.22     0.518 North band, west
``hold15638``                                 800.1 2,245.5 4.98 0.415       6.22     0.518 North band, west
``u_core/u_seq/mem_addr[56]$_DFF_PN0_``       754.9 2,245.0 4.98 0.415       6.22     0.518 North band, west
``_29600_``                                   752.2 2,245.7 4.98 0.415       6.22     0.518 North band, west
``rebuffer14057``                             760.3 2,245.7 4.98 0.415       6.22     0.518 North band, west
``clkbuf_leaf_43__00613_``                    808.6 2,244.9 4.97 0.414       6.22     0.518 North band, west
``rebuffer1414``                              757.9 1,761.8 4.97 0.414       6.21     0.518 Central band, west
``_56227_``                                   762.6 1,761.7 4.97 0.414       6.21     0.518 Central band, west
``_29994_``                                   760.9 1,761.7 4.97 0.414       6.21     0.518 Central band, west
``u_core/u_smp/u_rx/collecting$_DFFE_PN0P_``  761.8 1,761.2 4.97 0.414       6.21     0.518 Central band, west
``rebuffer1235``                              755.5 1,761.8 4.97 0.414       6.21     0.518 Central band, west
============================================ ====== ======= ==== ===== ========== ========= ==================

The five worst instances of each rail in the steady-state step are given below,
first VDD, then VSS.

============================================================ ======= ====== ==== ===== ========== ========= ====================
Instance                                                      x (um) y (um)   mV     % mV at 1.25 % at 1.25 Region
============================================================ ======= ====== ==== ===== ========== ========= ====================
``u_core/u_lanes/g_lane[2].u_lane/u_partial/q[5]$_DFF_PN0_`` 1,175.9  934.2 3.99 0.332       4.98     0.415 Central band, centre
``_33841_``                                                  1,180.9  933.3 3.99 0.332       4.98     0.415 Central band, centre
``_33836_``                                                  1,183.4  933.3 3.99 0.332       4.98     0.415 Central band, centre
``rebuffer11625``                                            1,177.8  933.3 3.99 0.332       4.98     0.415 Central band, centre
``rebuffer11626``                                            1,179.2  933.3 3.99 0.332       4.98     0.415 Central band, centre
============================================================ ======= ====== ==== ===== ========== ========= ====================

=========== ====== ======= ==== ===== ========== ========= ==================
Instance    x (um)  y (um)   mV     % mV at 1.25 % at 1.25 Region
=========== ====== ======= ==== ===== ========== ========= ==================
``_39922_``  851.9 1,187.2 3.14 0.262       3.92     0.327 Central band, west
``_39917_``  849.6 1,186.6 3.14 0.262       3.92     0.327 Central band, west
``_39913_``  847.3 1,186.6 3.14 0.262       3.92     0.327 Central band, west
``_39923_``  851.6 1,186.6 3.14 0.262       3.92     0.327 Central band, west
``_39919_``  849.2 1,187.3 3.14 0.262       3.92     0.327 Central band, west
=========== ====== ======= ==== ===== ========== ========= ==================

The worst drop of each rail is given below against the limits of section 10,
1.6% at the measured power and 2% (24 mV) at 1.25 times it. The margin is the
24 mV limit over the drop at 1.25 times the power.

================= ==== ==== ===== ========= ========== ========= ========= ======
Workload          Rail   mV     % Limit (%) mV at 1.25 % at 1.25 Limit (%) Margin
================= ==== ==== ===== ========= ========== ========= ========= ======
virus             VDD  5.98 0.498       1.6       7.47     0.623       2.0    3.2
virus             VSS  5.05 0.421       1.6       6.31     0.526       2.0    3.8
steady-state step VDD  3.99 0.332       1.6       4.98     0.415       2.0    4.8
steady-state step VSS  3.14 0.262       1.6       3.92     0.327       2.0    6.1
================= ==== ==== ===== ========= ========== ========= ========= ======

11.5 Grid changes
-----------------

A grid change is any departure from the grid plan of section 10. The changes
made are listed below, each with the fault that it cleared and the run that
showed it.

.. list-table::
   :header-rows: 1
   :widths: 28 30 26 16

   * - Change
     - Fault cleared
     - Before and after (virus power)
     - Shown by
   * - Each south core supply pad is joined to the core ring by a stub of
       its own, VDD on TopMetal2 from the pad's port and VSS on TopMetal1
       from the pad ring's rail, with a via onto its ring.
     - The core ring's own pad connection reached the pad ring of the east
       edge only, so the south pads fed the core through the pad ring, and
       the middle ones carried almost nothing.
     - u_pad_vdd_south_1 0.07 mA before, 9.29 mA after.
       u_pad_vss_south_1 0.04 mA before, 6.41 mA after.
       Worst drop 7.07 to 5.98 mV (VDD) and 5.75 to 5.05 mV (VSS).
     - Pad currents of run 3, cleared in run 4 (Busia-ANC design review,
       CL-3).
   * - The VDD ring, the outer one, stands 5 um from the VSS ring instead
       of 4 um, 1 um farther out, with the VDD straps and rails that end on
       it.
     - The kit's rule TM2.bR: 5 um of space beside a TopMetal2 line wider
       than 5 um over a run of more than 50 um, broken at the south and
       north gaps of the rings.
     - Worst drop 5.88 to 5.91 mV (VDD) and 4.96 to 5.01 mV (VSS) at
       115 MHz, on a layout placed anew, with 79.10 and 79.28 mW.
     - Release 1.7's GDS rebuilt, cleared in run 13 (Busia-ANC design
       review, CL-43).

The current of each core supply pad at the virus power before and after the
change is given below, in mA.

======= ========= ========= ========= =========
Pad     VDD run 3 VDD run 4 VSS run 3 VSS run 4
======= ========= ========= ========= =========
east_0      15.87     13.30     19.81     17.58
east_1      14.94     11.85     19.62     15.81
east_2      12.82      7.82     13.80      8.31
south_0     16.97     15.73     12.07     14.71
south_1      0.07      9.29      0.04      6.41
south_2      4.97      8.12      0.31      3.29
======= ========= ========= ========= =========

The worst drop of each rail at the virus power before and after the change is
given below.

===== ==== ========== ==== ===== ========== ============== ==========
Run   Rail Virus (mW)   mV     % mV at 1.25 Worst instance Region
===== ==== ========== ==== ===== ========== ============== ==========
run 3 VDD        78.8 7.07 0.590       8.84 FX0            Row 1, FX0
run 3 VSS        78.8 5.75 0.479       7.18 CF0            Row 2, CF0
run 4 VDD        79.4 5.98 0.498       7.47 FX0            Row 1, FX0
run 4 VSS        79.4 5.05 0.421       6.31 FX0            Row 1, FX0
===== ==== ========== ==== ===== ========== ============== ==========

The virus drew 0.6 mW more in run 4 than in run 3, from the logic, whose layout
changed with the timing fixes of that run, and the drop still fell by 15% on
VDD and 12% on VSS.

The plan's grid otherwise held. The ring's move changes no strap pitch and
no pad connection. The straps keep their pitch of 100 um, and no
Metal5 strap was added outside the macros. The hot spot of the virus stays in
the northwest, over FX0 and CF0 and in the north band above FX0, which is the
part of the core farthest from the supply pads. There run 4 drops 5.98 mV on
VDD at FX0 and 5.91 mV at CF0, and 5.05 mV and 5.03 mV on VSS. At 1.25 times
the virus power the worst drop is 7.47 mV (0.623%), 3.2 times below the 24 mV
limit.

11.6 Clock network power
------------------------

``make clock-power`` gives the clock network's power in the functional
steady-state step at the typical corner. It reads the pin activity that the
steady-state power run counted and the hand-off parasitics into OpenROAD. The
clock group holds the tree's buffers and inverters, the clock gates and the
clock muxes, with the switching of every clock net and of the sink pins on it.
The power that a register draws inside on a clock edge stays in the
sequential group. OpenROAD's total from the same activity differs from
sign-off's figure of section 11.1 (47.57 mW against 47.79 mW in run 4), so
the share is taken against its own total. The figures of releases 1.0, 1.1,
1.3 and 1.4 are given below.

============= ========== ========== ======
Layout        Clock (mW) Total (mW) Share
============= ========== ========== ======
run 4         6.094      47.57      12.8%
run 6         7.337      48.59      15.1%
run 8         6.535      46.30      14.1%
run 9         7.008      46.82      15.0%
============= ========== ========== ======

The clock network of run 9 draws 0.473 mW more than that of run 8.

The spare clock gates of run 6 draw 0.066 mW in both workloads, and the
spare flops and logic less than 0.001 mW.

12 Metal-only changes
=====================

A metal-only change alters the function with the spare cells of section 9.1
and changes only Metal1 to Metal5 and Via1 to Via4. Every cell, place and base
layer stays as the revision that it starts from has them. Release 1.2 was the
first such change, on the final database of release 1.1. Its patches, change
stage, checks and sign-off configuration stand in release 1.2's commit
(f34daca), from which it builds, and the next change can start from them.
Releases 1.3 and 1.4 make the function of 1.2 in all layers (section 12.3),
and their commits carry none of them.

12.1 Rules
----------

The RTL, constraints and flow scripts of the base revision stay as they are,
so that ``make`` rebuilds its database. Every change of RTL, model, testbench
and cases is a patch in ``eco/``, one for each (``rtl.patch``,
``model.patch``, ``testbench.patch``, ``cases.patch``), applied in that order
to a copy of the tree in the build folder. A patch must apply without fuzz.
The copy's ``design.json`` is rewritten to name the copy, and its testbench
reads its cases from the copy through the plusarg ``+cases``. The patched RTL
is synthesized with the base's script and settings, which gives the reference
of the change's equivalence. In release 1.2's commit these steps are ``make
eco-source`` and ``make eco-synth``.

The change itself is a scripted stage on the base's final database. It finds
every register, port and net by query from the names that synthesis and the
flow keep, and stops with a message when one is missing. It connects spare
cells and functional nets, routes the touched nets again incrementally and
writes the change's database, netlists and change list. The flow's own rules
then make its GDS and hand-off views. The change has its own sign-off
configuration with the same locked limits, a frozen table that starts from the
base's final database and holds its ports, pins, outline, placement, base
layers, clock tree and top layers, and the change's own targets of no cell
added, removed, moved or resized. In release 1.2's commit the stage is
``eco/eco.tcl`` (``make eco-stage``, and ``make eco`` for the GDS and views),
the configuration is ``signoff/busia_anc_eco.toml``, and its ``make signoff``
signs off the base and the change side by side. The tree of release 1.3 and
later holds none of these and builds only the full-layer configuration, so
the change is built from release 1.2's commit alone.

12.2 Gain limit select
----------------------

FLAGS[4] is set by a gain update that is held at G_MAX, so the change needs
the limit of the gain update, which synthesis leaves unnamed. In the
synthesized netlist it is one net. In the final netlist repair has merged it
with the probe restart into the select of the G_MAX arm of the gain
registers' input logic, which is the limit with the restart taken out. That
is the term that the flag's event needs, since a restart in the cycle of the
update clears the gain instead.

Release 1.2's change stage found the select by structure. Each bit of the
G_MAX register (u_core/u_probe/g_max_q) meets the select in a gate of the gain
registers' input cones, and the select is the one net that the other inputs of
those gates lead back to, through buffers and inverters, for all fifteen bits.
The stage then compared the net with the gain update of section 3 on 256
random register values and took its polarity from that comparison. It stops if
the net matches neither the term nor its inverse.

``make eco-select`` of release 1.2's commit proves the net with the
equivalence checker. The RTL side is the patched RTL with
``gain_limit && !restart`` of the statistics unit as one more output of the
top, and the netlist side is the net's fan-in in the base's final netlist. Both sides have
their registers cut into inputs, matched by name, so the proof is of the logic
between registers. ``make eco-select-fault`` inverts the netlist side and must
fail.

12.3 Revision 1.2 in spare cells
--------------------------------

FLAGS[4] and IRQ_EN[4] are the two spare flops of one group, clocked by that
group's spare clock gate. The change opens the gate by driving its enable
from a spare inverter of the nearest group, whose input stays tied low. The
clock tree's cells, places and sinks stay as they are, and the other six
spare flops behind that gate keep their reset asserted. Each new register
takes its reset from the nearest net of the core reset tree that has room for
one more load, found by the root that the reset of FLAGS[0] leads back to.
The group is the one nearest to the limit select, since the limit arrives
late in the cycle while the register unit's paths to and from the flag have
several nanoseconds to spare.

The logic between registers is built from spare gates with the functions
below. The decodes follow the register unit's own: a request is a new
request toggle while the ring side runs and no window access waits, and a
register write or read is a request while the core is ready, with the write
bit and the address of the ring command register.

=============== ===============================================================
Function        Gates
=============== ===============================================================
request         xor2 of the request synchronizer's output and req_last, with
                the ring reset synchronizer and win_req, and core_ready
address         decodes of ADDR 0x00, 0x03 and 0x04 from command[30:24]
FLAGS[4]        held = write_gain_q and the limit, keep = FLAGS[4] unless a
                write of 1 to bit 4; next = held or keep
IRQ_EN[4]       next = command[4] on a write of IRQ_EN, else IRQ_EN[4]
irq             OR of the old next state with FLAGS[4] and IRQ_EN[4]
answer[4]       OR of the old next state with bit 4 of a FLAGS or IRQ_EN read
answer[1:0]     ID read: bit 1 forced to 1 and bit 0 to 0
=============== ===============================================================

Each OR into a register that exists already is one spare multiplexer next to
that register, with the new term on both its select and its 1 input, so its
old next state passes through one gate. The stage takes the spares in an
order that serves the late paths first: the flag's gates next to the limit
select and its register, then the decodes near the mean of their inputs.

In revision 1.2 the new registers are in no scan chain (design review, R12-4).
Scan therefore does not reach FLAGS[4] and IRQ_EN[4], the gates whose only
loads are those registers (the flag's held, keep and next-state gates, the
clear decode, the enable's write decode and multiplexer), and the limit
select's new load. The other new gates feed the scanned registers irq and
answer[4:0], and so are observed by scan through them. The clock of the two
new registers comes from the spare gate's own branch, which the tree builder
balanced but the branch balance of section 6.1 did not align. ``make
eco-new-paths`` of release 1.2's commit gives its arrival beside the register
unit's and the setup and hold of every path through a net of the change, in
func and bist at the slow and fast corners. In run 7 the two new registers'
clock arrives at 2.193 ns at the slow corner, against 2.222 to 2.317 ns (mean
2.283 ns) at the 237 registers of the register unit, and at 0.929 and 0.930 ns
at the fast corner against 0.928 to 0.975 ns. The new paths keep +1.383 ns of
setup at the slow corner (the limit into FLAGS[4]) and +0.291 ns of hold at
the fast corner (FLAGS[4] and IRQ_EN[4] into irq), both without OCV, and
sign-off's setup of the whole change is +1.393 ns.

In release 1.3 the function is part of the RTL. FLAGS[4] and IRQ_EN[4] are
registers of the register unit like bits 3:0, reset by the core reset and in
the scan chains, so scan reaches again the logic that revision 1.2 left
unreached. The scan stitch of that RTL puts 7,328 registers into four chains
of 1,832, with 166 lock-up latches at commit 0f3808a and
178 in run 8, whose register unit is gated. Release 1.4 keeps the function and
puts its 7,396 registers into four chains of 1,849, with 178 lock-up latches
in run 9.

12.4 Base layers and grid
-------------------------

The change's GDS is compared with the base's on every layer and datatype,
flattened from the top cell, and the comparison fails on any difference on a
layer other than Metal1 to Metal5 and Via1 to Via4. It writes the mask change
list, every layer that differs with its area of difference, as a view. In
release 1.2's commit this is ``make check-base-layers``, and ``make
check-base-layers-fault`` plants a shape on TopMetal1, on Activ, on
GatPoly inside a cell and on a layer unknown to the kit, each of which must
fail it, and one on Metal3, which must pass and be listed. Metal5 carries
signal wires, fill and the SRAM straps, so the grid on Metal1 to Metal5 is
compared from the database instead: ``make check-outline`` runs on the
change's database as well and must equal release 1.0's listing (section 10).
Sign-off's frozen check holds the change's cells, places, base layers, clock
tree, pins and top layers to the base's final database.
