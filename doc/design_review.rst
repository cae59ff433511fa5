=======================================
Busia-ANC design review
=======================================

1 Findings
==========

The plan was reviewed against the requirements before design work. Each
finding below is a failing case worked through the plan. The table gives its
severity, the fix that the specification now carries, and the test or run that
covers it. No requirement was eased. Test runs are named as the testbench
selects them (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One path of +1 at tap 2 and primary noise 0.5 x(n-2). With
       W += mu e x', the tap grows toward +1 and the error rises to about
       1.5 x.
     - serious
     - W -= (mu_W e) x' with positive steps (specification 3.5).
     - Model check of the planted path, which also shows the wrong sign
       diverging. Testbench run ``planted`` compares the closed-loop outputs
       word for word.
   * - DR-2
     - e(n) is sampled before frame n's mark and a(n-1) leaves after it, so
       taps 0 and 1 of both banks could only learn zero.
     - minor
     - Tap k pairs with frame n-2-k in both banks and in the filtered
       reference. v(n) to v(n-2) stay in registers and PH holds v(n-3) to
       v(n-66) (specification 3.4 and 5).
     - Model check of a planted path with known taps. Testbench run
       ``identify``.
   * - DR-3
     - C = 0x7FFFFF and S = 0x800000 give C - S = -1 in 24 bits, and e - d
       needs 17 bits on a 16-bit operand.
     - minor
     - Both differences saturate before the lane (specification 3.4).
     - Model unit check at the extremes. Testbench run ``saturate`` at full
       scale with a sign-flipped path.
   * - DR-4
     - With the slot at the next mark, a step of 4,760 cycles meets the
       4,791-cycle limit and still misses its slot.
     - minor
     - The slot opens 32 sample clocks after the mark (interface 3).
     - Every run checks each slot word. The ``workload`` run prints the
       longest step.
   * - DR-5
     - rst_n alone clears only the core side of the input FIFO, so the core
       later sees stale and mixed frames.
     - serious
     - Each FIFO and the ring handshake is reset as a whole by either reset,
       and no side accepts a transfer while either reset is active
       (specification 6.2).
     - Testbench runs ``reset_core``, ``reset_sample`` and ``reset_min``.
   * - DR-6
     - After an odd number of ring commands, rst_n alone releases a held
       command again, or a ring reset writes a half-cleared command.
     - serious
     - Handshake reset as a whole, holding registers not reset, requests
       ignored while the foreign reset is seen (specification 6.2).
     - Testbench runs ``reset_core`` and ``reset_ring``, each command run
       once or not at all.
   * - DR-7
     - A sample reset during the four pushes rotates the speaker channels for
       good, and an early mark leaves every later frame one slot late.
     - serious
     - First-word mark and frame tag on every output word, pointer published
       after a[3], slots send only the frame due (interface 3).
     - Testbench runs ``marks`` and ``reset_sample``.
   * - DR-8
     - A BIST start during the path pass breaks the macros' switching rule,
       and the march outlasts a frame, so anti-noise from BIST data leaves.
     - serious
     - A start drops core-ready and waits for the sequencer to go idle, A_MEN
       and A_BIST_MEN are low for a cycle around every A_BIST_EN change, and
       BIST ends with the clear sweep (specification 7).
     - Testbench run ``bist`` under traffic, with zero anti-noise during BIST
       and correct frames after it.
   * - DR-9
     - No output pad is rated for the 10 pF board load (2.1 pF at the slow
       corner), so every output fails capacitance as Liberty states it.
     - serious
     - IOPadOut16mA is kept and each output pad's outside pin is listed with
       its reason in the sign-off configuration. The pad delay into 10 pF is
       an estimate from its tables.
     - Sign-off checks electrical and slack of run 4. The slow-corner delay
       and edge into 10 pF are given in the integration notes.
   * - DR-10
     - All ten macros marching draw about 73 mW, above the plan's floor, and
       BIST is the likely power virus.
     - minor
     - Estimate of 85 to 130 mW, BIST named as the expected virus, Metal5
       straps over each 512x64 sized for about 9 mA.
     - Power and IR runs of both workloads in run 4 (78.8 mW measured in
       run 3 for the march).
   * - DR-11
     - Hold into the macros at the fast corner (about 0.4 ns) was not
       budgeted against 0.15 ns of register clock-to-output.
     - minor
     - The clock tree clocks each macro about 0.3 ns before its interface
       registers.
     - Fast-corner hold at sign-off and the SRAM clock arrivals of the clock
       report, run 4.
   * - DR-12
     - Metal5 is horizontal, so the real conflict is in the north band where
       the FX0 and FX1 buses run east-west, not in the corridors.
     - minor
     - Northwest Metal5 straps take at most half of the north band's Metal5
       tracks (specification 10).
     - Congestion report at global route of run 4.

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan as
it stood, and the specification now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A sample reset and a restarted framing leave the FIFO's head one frame
       old, and every later slot sends the previous frame with no underrun.
     - serious
     - Frames carry a 4-bit tag from their mark through both FIFOs. A slot
       discards every frame but the one due, and the output of a step that
       ran across a sample reset is discarded (interface 3).
     - Testbench run ``reset_sample`` with a restarted framing.
   * - SR-2
     - A ring reset clears the core's two request flops asynchronously about
       100 ps apart, which forms a false new-command strobe in the running
       core.
     - serious
     - The running side sees a foreign reset through a two-stage
       synchronizer on assertion and release and clears synchronously.
       Crossing pointers and toggles have three stages (specification 6.2).
     - Sign-off crossings check, and testbench runs ``reset_ring`` and
       ``reset_sample`` over several phases.
   * - SR-3
     - Scan capture (test_mode 1, scan_en 0) is in no signed-off mode, so hold
       between the sample and core flops on the shared test clock is
       unchecked.
     - serious
     - scan_en is left free in the shift mode's timing, so the 40 ns clk
       times capture paths between all domains (specification 6.3).
     - Sign-off slack in mode shift at the fast corner.
   * - SR-4
     - A ring frame sent while a memory-window read waits for the path pass
       shifts out stale data as valid and drops the next command.
     - serious
     - A frame that starts while a command is pending shifts out BUSY and
       its own command is ignored (interface 4.2).
     - Testbench run ``ring``.

3 Closure findings
==================

The cases below were found while the layout was closed for sign-off. Each was
a fault of the layout, the flow or the testbench, not of the specification,
and each is fixed where it arose.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - The flow timed the slow corner on nominal capacitance, where sign-off
       takes 1.12 times it, and read 0.59 ns more setup slack than sign-off.
       Repair then left single-drive gates on 300 to 400 um wires with 1 to 1.7 ns
       edges on the worst paths.
     - minor
     - Each corner is timed on a SPEF copy scaled as sign-off scales it,
       repair keeps 0.5 ns of setup in hand on extracted wires, and data
       nets are repaired to 0.8 ns of slew.
     - Sign-off slack of run 4 against run 3.
   * - CL-2
     - The SRAM clock lead could move a macro's buffer onto the clock pad's
       net, whose wire to far macros then loaded the pad with 0.44 pF and
       delayed the whole core tree by 0.5 ns.
     - minor
     - The pad's net is never a candidate. Where no tree net is early
       enough, the earliest one serves and the lead report shows the
       shortfall. In revision 1.1 the buffer stands at the net's driver and
       drives the wire itself, so the pad's net may serve again (CL-6 and
       CL-12).
     - SRAM lead report of the clock-tree stage and the clock report of
       run 4.
   * - CL-3
     - The ring's core supply connection reached only the east pads, so the
       south core supply pads fed the core around the corner, the middle
       ones with under 0.1 mA at the virus power.
     - minor
     - Each south core supply pad has a stub of its own up to its ring.
     - Per-pad currents of the IR maps, and sign-off grid, drc and lvs of
       run 4.
   * - CL-4
     - The testbench changed ring_sel_n and ring_din on the ring_clk edge
       that samples them, so one simulator build took the new value and the
       ring run read every bit one place early.
     - minor
     - The bench drives ring inputs 10 ns after the edge, also around the
       ring reset.
     - Testbench run ``ring`` in both simulators (make bench-four-state and
       the sign-off bench check).
   * - CL-5
     - BIST with the REF macro's BIST clock inverted passed every fault-free
       macro, so the bench could not see a march that compares one word
       late.
     - minor
     - A fault bench plants retention and stuck bits in three macros during
       BIST, and the BIST register must name exactly the faulty ones.
     - Testbench run ``bist_fault`` (sign-off extra bench) and the mutants
       check.

4 Review of revision 1.1
========================

The plan of revision 1.1 (spare cells, scan chains ordered by clock branch,
and the clock spread and hold buffers of release 1.0) was reviewed against the
released layout and flow before the work. Each finding below is a failing case
worked through that plan, with the fix that the flow and the specification now
carry and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - Spares placed after global placement exist when the chains are
       stitched. A spare flop with its clock tied stops the stitch, one on a
       clock net is stitched into a chain, and one left out fails the check
       that every register is in a chain.
     - serious
     - Every spare carries the prefix spare\_ and is listed in the spare map.
       The stitch skips exactly the flops of the map and stops when the map
       and the design differ, and the floorplan check accepts exactly those
       flops as unchained (specification 7).
     - Scan stitch stage and the floorplan check with the spares, and its
       planted functional flop left out of the chains, which must fail it
       (run 6).
   * - R11-2
     - A reorder after the tree adds lock-up latches on leaf nets that the
       builder filled to eight sinks, so the stage's fanout check and
       sign-off's electrical check fail, and each latch is a sink that the
       tree never balanced. The old hop buffers stay as dead cells.
     - serious
     - The order between clock branches and its lock-up latches are set at
       the stitch, before the tree, from the clock gate of each register, so
       the latches are tree sinks. After the tree only the order within a
       branch changes, and the old hop buffers and inverter pairs are removed
       (specification 7).
     - Fanout check of the clock-tree stage and sign-off electrical after the
       reorder (run 6).
   * - R11-3
     - About 230 spare flops on the ungated clock would set the extremes of
       the register spread and clock in every cycle of func and bist. With
       their clocks tied off, a later change would find no leaf to join
       within the fanout limit.
     - serious
     - The spare flops of four neighbouring groups sit behind a spare clock
       gate whose enables are tied low, as sinks that the builder balances.
       They are named out of the spread, and their power is stated
       (specification 6.1 and 11.6).
     - Clock report with the spares named out, and ``make clock-power``
       (run 6).
   * - R11-4
     - A group has about thirty spare inputs, so one tie cell of each kind
       drives about fifteen loads against the kit's limit of eight, and
       repair may not split them.
     - serious
     - Every spare input is tied low through tie cells of at most eight
       loads, fixed with their group, so each spare flop's reset is held
       asserted and its output is known after reset (specification 9.1).
     - Fanout in sign-off electrical and ``make reset-check`` with the
       spares (run 6).
   * - R11-5
     - The scan-shift bench took its chain lengths from the stitch stage's
       chain file, and the floorplan check traced the placed database. After
       a reorder the bench fails, and nothing checks the final order, lock-up
       latches or chain ends.
     - serious
     - The clock-tree stage rewrites the chain file from its database after
       the reorder. ``make views`` traces the chains in the final database
       into the chain order, from which ``make scan-shift`` takes the
       lengths, and the floorplan check's chain items read the final
       database. A synchronizer's stages stay one element.
     - ``make scan-shift`` and the floorplan check's chain items on the
       final database with reordered chains (run 6).

5 Findings of revision 1.1
==========================

The cases below were found while the layout of revision 1.1 was made. Each
was a fault of the flow, and each is fixed where it arose. The trials named
are the layouts of the release record (Busia-ANC runs, Run 6: release 1.1,
section 4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-6
     - The SRAM clock lead's buffer stood at the macro, so the early tree net
       that it was moved to took the macro's long wire as load. In trial E
       this delayed every clk register by 0.43 ns and spread them over
       0.406 ns at the slow corner, against 0.16 ns estimated before the
       lead.
     - minor
     - The buffer stands at the driver of the chosen net and drives the long
       wire itself, so the tree above sees one pin more and no wire
       (specification 6.1).
     - Clock report of trial F (0.208 ns) and of run 6.
   * - CL-7
     - With the lead buffer at the driver, FX2's clock pins took 0.716 ns
       edges at the slow corner after the long wire, against the macro's
       limit of 0.595 ns, and sign-off's electrical check failed in trial F.
     - serious
     - A second buffer, fixed, stands at every macro's clock pin.
     - Sign-off electrical of trial G and of run 6.
   * - CL-8
     - Hold repair rebuffered the scan enable tree and left nets with more
       than eight loads against the kit's fanout limit.
     - serious
     - The design repair runs again after hold repair.
     - Fanout check of the clock-tree stage and sign-off electrical of
       run 6.
   * - CL-9
     - The flow's extraction timed hold up to 0.09 ns more optimistically
       than sign-off at the fast corner in run 5, worst at lane registers
       behind deep gated branches. A repair margin of 0.1 ns then leaves
       about +0.01 ns at sign-off, where the aim of 1.1 is +0.03 ns.
     - minor
     - The hold repair margin is 0.12 ns, the measured 0.09 ns and the
       aim of 0.03 ns (specification 7.2).
     - Sign-off hold at the fast corner, +0.122 ns in trial G, and run 6.
   * - CL-10
     - The virus power (BIST march) rose to 82.04 mW in trial F against
       1.0's 79.38 mW, its clock group to 6.94 mW against 4.47 mW. The
       balance buffers stood ahead of the clock gates, where they toggle in
       every cycle, and were aimed at the 0.9 quantile.
     - minor
     - Balance buffers stand behind the clock gate, where they toggle only
       while it is open, and are aimed at the 0.75 quantile with
       sg13g2_buf_2 (trial G 80.41 mW).
     - Sign-off power of run 6, 80.58 mW against 79.4 mW, which stands in
       the pending list (power/virus) after three attempts.
   * - CL-11
     - The clock trees' root cells stand at the core edge beside the clock
       pads, where global placement left no logic, so no spare group was
       placed near them. The clk root inverter lay 224.6 um from the nearest
       spare, against the 150 um of the final floorplan check.
     - minor
     - The core edge beside each of the three clock pads is reached like a
       logic cell when the groups are placed (specification 9.1).
     - Final floorplan check of run 6.
   * - CL-12
     - With a sg13g2_buf_4 driving the long wire (trial I), FX2's clock, fed
       from the clock pad's net, arrived 0.57 ns late at the estimate after
       1.7 mm of wire, and the leads of FX2 and FX0 stayed at 0.196 ns and
       0.244 ns at the fast corner.
     - minor
     - A sg13g2_buf_16 drives the wire from the chosen net, and the
       raise of a short macro runs up to five rounds (specification 6.1).
     - Clock report of run 6, each SRAM's lead at the fast corner.
   * - CL-13
     - The scan_out pads followed the last register of each chain in
       functional operation. After the reorder two chains ended on busy
       registers, and the steady-state step read 52.62 mW (trial J), 3.36 mW
       of it in the scan_out[0] and scan_out[2] pads with their 10 pF loads.
     - minor
     - An AND gate opened by scan_en stands ahead of each scan_out pad
       (specification 7.1), which brought the step to 48.75 mW (trial K).
     - ``make ir-steady`` and ``make scan-shift`` of run 6.
   * - CL-14
     - After the layout change of CL-13, a free leaf in the north-east came
       out 0.18 ns over the balance aim at the estimate. Early branches were
       delayed but nothing moved a late one, and the spread grew to 0.356 ns
       at the slow corner (trial K).
     - minor
     - A branch late by more than twice the 0.06 ns tolerance takes its
       clock one tree level higher (specification 6.1).
     - Clock report of run 6.

6 Review of revision 1.2
========================

The plan of revision 1.2, the first metal-only change (FLAGS[4] GAIN_LIMIT,
IRQ_EN[4] and ID 24'hA4C002 made with spare cells on the layout of release
1.1), was reviewed against the 1.1 design, flow and records before the work.
Each finding below is a failing case worked through that plan, with its fix
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The plan let Metal1 to Metal5 change but compared the grid's layers
       in GDS. Metal5 carries signal wires and fill as well as the SRAM
       straps and their vias, so every new wire or moved fill tile on Metal5
       failed the comparison, and leaving Metal5 out let a changed strap
       through.
     - serious
     - The GDS comparison covers the layers below Metal1 and TopVia1,
       TopMetal1, TopVia2 and TopMetal2. The grid on Metal1 to Metal5 is
       compared from the database's supply wiring by the outline check, run
       on the change's database (specification 12.4).
     - ``make check-base-layers`` and ``check-outline`` on the change's
       database, with their planted faults (``check-base-layers-fault``,
       ``check-outline-fault``), in run 7.
   * - R12-2
     - The flag's event had no net that a script could find by name. The
       limit is an unnamed comparison of the gain update, and synthesis
       keeps only register names. Rebuilding it from registers needs about
       45 multiplexers against one per spare group.
     - serious
     - Before any script, the select of the gain update's G_MAX arm was
       found in 1.1's final netlist by function, shown to be one net with a
       load in each of the fifteen bit slices, and proved equal to the
       patched RTL's limit with the restart taken out. The change stage
       finds it by structure from the G_MAX registers and checks it on
       random values before it is used (specification 12.2).
     - ``make eco-select`` (proof) and ``eco-select-fault`` (inverted
       select, which must fail), in CI and run 7. Sign-off's equivalence of
       the change's netlist with the patched RTL's synthesis, in CI and run 7.
   * - R12-3
     - The README asked for a correction that named a run which the project
       has not recorded. No run at commit 038a623 is in runs/, since run 5
       was built from 55e4d4c with the project checks rerun at 038a623.
     - serious
     - The README names releases by commit, as the repository holds no tag,
       and says that no whole ``make signoff`` at 038a623 is recorded in
       runs/.
     - The README's status paragraph.
   * - R12-4
     - Stitching the new registers into a chain breaks the lock-up rule. A
       spare flop sits on its own spare gate's branch, which the branch
       balance does not align, and the groups hold no lock-up latch, so a
       new hop changes branch twice with nothing bounding the skew.
     - minor
     - The new registers stay out of the chains. The logic that scan no
       longer reaches is listed, and the spare branch's insertion and the
       new paths' setup and hold are given (specification 12.3).
     - ``make eco-new-paths`` and ``scan-shift`` on the change's database,
       and sign-off slack of the change, in run 7.
   * - R12-5
     - CI ran coverage and mutants only on the base configuration, so the
       new RTL's coverage and mutants were judged only by ``make signoff``.
     - minor
     - CI runs the change's configuration on the patched copy too: lock,
       design, bench, coverage and mutants, and its early run.
     - ``make test`` steps eco-bench-checks and eco-early.
   * - R12-6
     - The flag's rule contradicted its test with G_MIN above G_MAX. G_MIN
       0x4000 and G_MAX 0x3000 with a lowering update floor the gain to
       0x4000, which exceeds G_MAX, so G_MAX is written and the flag is set,
       while the test "not set at G_MIN" expected it clear.
     - minor
     - The interface states that with G_MIN above G_MAX every update is held
       at G_MAX and sets the flag (Busia-ANC interface, section 4.3).
     - Testbench run identify (its gain case) on the patched copy, and the
       model's own check of that case, which fails under its planted fault.

7 Findings of revision 1.2
==========================

The cases below were found while the change of revision 1.2 was made. Each
was fixed before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The limit comparison, which the synthesized netlist carries as one
       net, is not a net of the final netlist. Repair merged it with the
       restart into the select of the G_MAX arm.
     - minor
     - The change takes that select, which is the limit with the restart
       taken out and so exactly the term that the flag needs, and the proof
       compares it with that term of the patched RTL.
     - ``make eco-select``.
   * - EC-2
     - The equivalence checker gave no answer on 1.1's final netlist against
       its own RTL (inconclusive after 3 to 22 minutes), because of the 36
       clock gate copies of the tree and the spare flops. The proof of the
       select could not be made on the whole design.
     - minor
     - The select is proved on its fan-in, with the registers of both sides
       cut into inputs and matched by name. The whole changed netlist is
       proved by sign-off's equivalence check.
     - ``make eco-select`` and sign-off's equiv of the change.
   * - EC-3
     - The first change took the new registers' reset from the nearest
       register of the register unit. That was an answer register, which
       has no reset, so its reset pin is tied high, and sign-off's
       equivalence failed on FLAGS[4], answer[4] and irq.
     - serious
     - The reset net is taken from the core reset tree, found by the root
       that the reset of FLAGS[0] leads back to.
     - Sign-off's equiv of the change, in CI and run 7.
   * - EC-4
     - With the flag's gates placed by the mean of their inputs, the path from
       the gain limit to FLAGS[4] crossed 830 um through four spare gates and
       kept +0.32 ns of setup at the flow's slow estimate, against the aim of
       +1.0 ns. The register paths that gained an OR term kept +0.80 ns.
     - serious
     - The flag register stands in the group nearest to the select's driver,
       its gates are taken first, the OR into an existing register is one
       multiplexer whose select is also its 1 input, next to that register,
       and the new paths now keep +1.27 ns at the flow's estimate.
     - ``make eco-new-paths`` and sign-off slack of the change, in run 7.

8 Review of revision 1.3
========================

The plan of release 1.3, the second full-layer revision (revision 1.2's
function in the RTL, and the virus and steady-state power back at release
1.0's under the locked testbench of 1.2), was reviewed against the 1.2
design, flow and records before the work. Each finding below is a failing
case worked through that plan, with its fix and the test or run that covers
it. The attempts named are those of the release record (Busia-ANC runs,
Run 8: release 1.3, section 4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - Sign-off draws its mutants by seed, target, cell type and the text of
       each expression, not by file, so after the fold alone the draw is run
       7's and holds no mutant of the flag's logic. Beyond the bench's own
       checks, only hand-made faults kept outside the repository showed
       that logic tested.
     - serious
     - Five faults of the flag's logic are listed in the sign-off
       configuration, each a patch of the RTL that must fail the bench: the
       event lost, a write of 1 ignored, a clear that wins over the event,
       IRQ_EN[4] left out of ring_irq, and the flag kept through the core
       reset (test plan, section 7).
     - Sign-off's faults check on the five listed faults, run 8.
   * - R13-2
     - Saved activity names the pins of release 1.2's final netlist, and a
       new netlist keeps only the register names. A register gated in the
       RTL would read its old clock rate and a new gate would have no entry,
       so the main means would show no gain and use up an attempt.
     - serious
     - A change of the RTL is judged by sign-off's power check on its own
       netlist and DEF. Saved activity judges only changes of the layout.
     - Sign-off's power check, alone and with its own output folder, on the
       netlist and DEF of gatings 1 and 2.
   * - R13-3
     - Two of the plan's means were already the flow. The stitch clocks each
       lock-up latch from its launching register's clock net, and each SRAM
       feed starts at the nearest tree net that gives its lead (FX2's at the
       clock pad's own net). Neither could recover 1.28 mW of the virus and
       1.09 mW of the step, and the cause that the pending list, the README
       and the specification gave was wrong.
     - serious
     - Both means are struck. The power breakdown counts the lock-up latches
       by the net that clocks them, and the cause is corrected from its table
       (specification 11.1).
     - ``make power-breakdown`` on release 1.0 and the fold (run 8,
       section 3), and the corrected cause in the specification and the
       README.
   * - R13-4
     - Runs 6 and 7 reach the sample output registers with smp_clk in 1.839
       to 2.075 ns at the slow corner, beyond the plan's 2.054 ns (release
       1.0's), while the plan allowed only the power rows to stay open.
     - serious
     - The limit is release 1.2's 2.075 ns, so release 1.3 may not lengthen
       the sample clock (specification 6.1), and every target but the power
       rows must be met.
     - Clock report of run 8.
   * - R13-5
     - Every equivalence check compared the netlist with the new RTL, so an
       enable that misses one load condition passes them by construction,
       and only the bench could catch it.
     - serious
     - ``make equiv-rtl`` proves the RTL equal to the fold's (commit
       0f3808a), registers paired by name and clock gates read as enables.
       An undecided proof fails.
     - ``make equiv-rtl`` and ``make equiv-rtl-fault``, both steps of
       ``make test``.
   * - R13-6
     - The metal-only change applies its RTL patch, forward and without
       fuzz, to a copy that already holds the change after the fold. The
       patch fails, and with it the change's CI steps and its part of
       ``make signoff``.
     - minor
     - The fold commit also retires the change's patches, configuration,
       make include, CI steps and sign-off run. Release 1.2 builds from its
       own commit.
     - The fold commit 0f3808a and CI on it.
   * - R13-7
     - Half of release 1.0's 1,129 hold buffers is 564.5, so the plan's
       limit of 565 was more than half.
     - minor
     - At most 564 hold buffers (specification 7.2).
     - ``make hold-buffers`` in run 8.

9 Findings of revision 1.3
==========================

The cases below were found while the layout of release 1.3 was made. Each
was a fault of the flow. CL-15 to CL-18, CL-20 and CL-21 were fixed before
the release run. Run 8 missed the setup margin of CL-19 again and failed
sign-off on the clock slew of CL-22, and both stayed open in release 1.3.
Release 1.4 fixes both at their causes (sections 10 and 11).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-15
     - The platform's estimate values left every cut at 0.002 ohm, and the
       flow's extraction read them, so a clock leaf extracted at 55 ohm
       where sign-off's finds 308 ohm. The flow balanced the tree and
       repaired hold on wires without vias. The fold's tree spread over
       0.41 ns at sign-off where the flow saw 0.27 ns, its setup came to
       +0.324 ns against the plan's +0.50 ns, and the hold margin of 0.12 ns
       had been derived from that extraction (CL-9).
     - serious
     - The flow's extraction sets the technology LEF's cut resistances, and
       the hold margin is sign-off's 0.03 ns and 0.02 ns for what the
       extractions still differ by, 0.05 ns (specification 7.2).
     - Sign-off slack on the fold's netlist with the fixed flow (setup
       +0.587 ns, hold +0.110 ns), and run 8.
   * - CL-16
     - The fold's clk tree spread over 0.407 ns at the slow corner and
       0.281 ns at the fast one, against 0.30 and 0.20 ns, and needed 645
       hold buffers against 564. The branch balance ran on estimated wires
       only, which put the leaves 0.16 to 0.46 ns early, unevenly.
     - serious
     - The branch balance runs three more rounds on the extracted clock nets
       after detailed routing, the last only delaying (specification 6.1).
     - Clock report and ``make hold-buffers`` on the fold's netlist (0.193
       and 0.182 ns, 311 buffers), and run 8.
   * - CL-17
     - Taking each spare clock gate's clock from the nearest free leaf
       lowered the virus by 0.30 mW on the fold. Once the register unit was
       gated its leaves had no room for all of them, wires of up to 823 um
       were needed, and the spare gates with their wires drew 0.141 mW
       against 0.075 mW as tree sinks.
     - minor
     - Reverted. The spare clock gates are sinks of the core tree again.
     - Power breakdown of sign-off's power runs on the gated RTL, and run 8.
   * - CL-18
     - On the gated RTL the ECO stage's weaker tree cells and their new wires
       took the spread from 0.222 to 0.333 ns in the flow's timing, beyond
       the limits, since the stage checked the spread only on the wires as
       they were before it routed them again.
     - serious
     - The stage runs the branch balance again on the extracted wires of the
       changed layout and repairs hold where newly missed (specification
       6.4).
     - Clock report of the layout of commit 900c8db (0.168 and 0.104 ns),
       and of run 8.
   * - CL-19
     - On the layout of commit 900c8db the balance after the ECO stage's
       resizing delayed the branch that launches the statistics unit's gain
       update, and setup in func and bist came to +0.142 ns at the slow
       corner (channel_q[0] to gain[35]) against the +0.50 ns that the plan
       keeps for later metal-only changes. The fold's synthesis had already
       left that path about 0.8 ns slower than release 1.2's.
     - serious
     - The branch balance raises or delays a branch only as far as its paths
       keep 0.55 ns of setup (specification 6.1). The balance then no longer
       undid the resizing's spread, and the stage ended at 0.273 to 0.324 ns
       in its own timing, so the resizing aims at 0.20 and 0.12 ns and the
       stage fails beyond 0.28 and 0.18 ns (specification 6.4).
     - Sign-off slack of the layout of commit b12f412 (+0.653 ns). Run 8
       gave +0.442 ns on the same gain update, whose slack moved with
       placement between +0.14 and +0.65 ns over the layouts of the gated
       RTL and which neither the ECO stage's late-path repair nor the
       router's setup repair reaches. It stays open (Busia-ANC, section 4).
       In release 1.4 the gain update is split in the RTL (R14-7), and its
       slack at sign-off is +1.640 and +1.713 ns on attempts I1 and I4.
   * - CL-20
     - The floorplan check of continuous integration failed at commit
       900c8db. On the placed design every one of the nine spare types lay
       beyond 150 um of some logic cell, 206.8 um at the worst, at a buffer
       of the placement repair. Groups reached only the cells of global
       placement, and repair later buffered long nets across rows that
       global placement had left empty, up to 258 um from the nearest spare
       on the layout of commit 0f3808a.
     - serious
     - Every placeable point of the core, sampled on a grid of half the
       reach, needs a group within reach as well (specification 9.1). On the
       gated RTL that gives 158 groups and 40 spare gates, and the nearest
       spare of each type within 148.4 um of every logic cell.
     - The floorplan check of ``make test``, and the floorplan check on the
       final database in run 8.
   * - CL-21
     - The floorplan check of continuous integration failed again at commit
       6cb7494, on the placed design. The repair buffer rebuffer2518 lay
       151.7 um from its nearest xor2, because the points between samples on
       a grid of half the reach (65 um) could lie beyond the reach of every
       group. The release run started from that commit was stopped in its
       GDS stage.
     - serious
     - Empty rows are sampled on a grid of 20 um (setting
       ``spare_sample_um``), the margin that the reach leaves below the
       limit (specification 9.1). On the gated RTL that gives 173 groups and
       44 spare gates, and the nearest spare of each type within 138.2 um of
       every placed logic cell.
     - The floorplan check of ``make test``, and the floorplan check on the
       final database in run 8.
   * - CL-22
     - Run 8 ended in SIGNOFF FAIL on the clocks check. Clock slew at the
       typical corner reached 168.43 ps against 150 ps at
       u_core/u_seq/mem_addr[30]$_DFF_PN0_/CLK, and 8 of the 7,506 register
       clock pins were over in func, shift and bist. The leaf net
       ``clknet_leaf_72__00613_`` was driven by an sg13g2_buf_2 from detailed
       routing on, because the branch balance puts the weaker leaf buffer in
       place of a delay buffer without a check of slew. The ECO stage's
       clock resizing keeps a slew that was already above its aim, so it
       did not repair it.
     - serious
     - Open. The balance was tried with a weaker leaf buffer kept only where
       the slew at its loads stays within 0.12 ns at the slow corner, on a
       trial build after run 8 had started. The ECO stage then fell below its
       setup floor (0.545 to 0.455 ns in its timing, 0.472 ns with the
       resizing's setup margin at 0.60 ns), and the layout was not finished.
       Not committed.
     - Sign-off's clocks check in run 8. The row
       ``busia_anc:clocks:slew/*`` of the pending list holds it (Busia-ANC,
       section 4). In release 1.4 the flow holds the slew aim at every stage
       that changes the tree (R14-4, R14-5 and CL-24), and the row has left
       the pending list.

10 Review of release 1.4
========================

The plan of release 1.4 (the clock slew and the setup margin of release 1.3
fixed at their causes, then a release run from an empty build) was reviewed
against run 8's record, the statistics unit and the sequencer, the proof's
base list and its make targets, the fault patches, the ECO stage's margins,
the locked testbench and the earlier release runs before the work. Each
finding below is a failing case worked through that plan, with its fix and
the test or run that covers it. The attempts named are those of the release
record (Busia-ANC runs, Run 9: release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - The proof of the register unit's gating compares the RTL with a base
       list that pins every file to its blob at the fold (commit 0f3808a),
       the statistics unit included. After a split gain update ``make
       equiv-rtl`` finds that unit unequal and CI fails. A base made by
       taking the gates out of the new RTL fails as well, since the answer
       register then loads window data whenever its gate is open, or it
       copies the very enables that the proof checks.
     - serious
     - The base is the fold's files with only the statistics unit taken from
       the commit that changes it (20f80d8). ``make equiv-rtl-list`` writes
       that list and names both commits in its header, and the fault copy
       stays (specification 6.1).
     - ``make equiv-rtl``, both proofs equivalent, and ``make
       equiv-rtl-fault``, refuted as before, at commit f73d691. Both are
       steps of ``make test``.
   * - R14-2
     - The fault gain_limit_event_lost replaces the exact line that forms
       gain_held. A split gain update moves that line, so the patch would no
       longer apply and sign-off's faults check would fail, since a fault
       that cannot be planted is no catch.
     - serious
     - The patch follows the new RTL with the same fault. Its hunk stands at
       line 339, where it applies without offset (test plan, section 7).
     - ``make bench`` on the patched copy, which fails the normal run with
       register 0x03 reading 000000 against the model's 000010, as before.
       Sign-off's bench check (17 of 17 items) and faults check (5 of 5) in
       run 9.
   * - R14-3
     - The statistics update starts at the step's end and took 4 x 54
       cycles after the 3,636 of the step, the sequencer takes no frame
       while it is busy, and the locked testbench reads FLAGS 4,851 cycles
       after a frame's last word. The plan counted the step alone.
     - serious
     - The update's end is given before and after the split against that
       read and against the next frame (specification 3.8). At 55 cycles a
       speaker it ends 984.9 cycles before the read and 935.1 cycles before
       the next step of the workload run. The assertion that no frame is
       taken during an update stays.
     - All twelve testbench runs in the four-state simulator, timed by a
       monitor outside the testbench, and ``a_frame_while_busy`` in every
       run of ``make bench`` and of sign-off's bench check.
   * - R14-4
     - A first draft derived the slow-corner slew aim from sign-off's 150 ps
       at the typical corner over the ratio of typical to slow slew. That
       gives an aim above the 0.15 ns that the flow keeps, and run 8's
       failing leaf was already above 0.15 ns.
     - serious
     - The aim stays 0.15 ns at the slow corner. The ratio, 0.56 to 0.75 at
       the register clock pins, only shows its margin of about 112 ps
       against 150 ps and the 140 ps target (specification 6.1).
     - The flow's clock slew check after every stage that changes the tree,
       with ``make clock-slew-fault`` (commit ed71d57), which weakens a leaf
       from 0.137 to 0.466 ns and must see the check fail on it. Sign-off's
       clocks check of attempt I4 and of run 9, 89.651 ps at the worst
       register clock pin in func, shift and bist.
   * - R14-5
     - A stronger leaf buffer makes its branch earlier, and hold (+0.054 ns
       in run 8 against +0.03 ns) and the spread are set by the balance and
       hold repair that end the ECO stage. A slew repair after them would
       move the branches unseen.
     - minor
     - The ECO stage repairs the clock nets above 0.14 ns at the start of
       each balance round, so that its last balance and hold repair see the
       final tree (specification 6.4, commit e090d31).
     - Sign-off hold of attempt I4 and of run 9 (+0.070 ns at the fast
       corner), and the ECO stage's spread on both (0.276 ns slow, 0.159 ns
       fast).
   * - R14-6
     - Run 8's verdict listed the lock as not applicable, because its fresh
       clone stood where the lock is not found, while runs 5 to 7 compared
       it.
     - minor
     - The release clone of 1.4 stands where sign-off's lock check applies.
     - Sign-off's lock check of run 9, which compared the 32 locked files
       and the pending list and passed.
   * - R14-7
     - Pf is written at the end of POWER_F and the gain update reads the new
       value, so a compare or operand registered during POWER_F takes the
       previous frame's Pf. The gain limit case drives fS or e to zero, so
       its compare comes out the same with either Pf and would not see it.
     - serious
     - The phase OPERANDS after POWER_F registers Pe, the new Pf and the
       gain, and GAIN computes from them. A compare formed from the new power
       in POWER_F is as deep as the old path and is not used. gain_held is
       still formed in the cycle of the gain write, where the locked
       testbench expects FLAGS[4] to be set (specification 3.8, commit
       77cf895).
     - A copy with its operands loaded in POWER_F fails the normal, bist and
       reset_min runs on case ``normal`` (slot of mark 3845, model frame 2)
       and passes identify (test plan, section 3.7). Control mutant 91, the
       operand load inverted, is caught by the normal run.
   * - R14-8
     - The gain update launches at channel_q on the free clock and captures
       at gain behind the unit's work gate, two branches that the balance
       and the ECO stage move apart. Run 8's record put the +0.142 ns layout
       down to the balance delaying the launching branch, which no placement
       guide fixes, and the plan's diagnosis left the clock side out.
     - serious
     - ``make gain-path`` gives both branches' arrivals with every tree
       cell's master at each stage. On run 8 the launch arrives 0.034 ns
       later than the capture beyond the reconvergence credit (0.004 ns in
       release 1.2) and neither branch holds a balance buffer, so the clock
       side does not set the slack. Logic depth and the later stages'
       buffering set it, and the fix is in the RTL (specification 3.8).
     - ``make gain-path`` (commit edc4d0e) on the layouts of runs 7 and 8,
       in the release record's diagnosis.
   * - R14-9
     - The gain update's slack is set after detailed routing, by the
       balance on extracted wires and the ECO stage. The trial layout of
       commit b12f412 gave +0.653 ns and run 8 +0.442 ns with only the spare
       groups changed, so an attempt judged at clock tree or global route
       says nothing of this path.
     - serious
     - Every setup or slew attempt is judged on its finished layout after
       the ECO stage, by sign-off's timing and clocks checks in an output
       folder of its own and by its power check where the tree changed, and
       the gain update's slack is recorded for each.
     - Attempts A3, A5, I1 and I4 judged so, with the gain update at
       +0.625, +0.668, +1.640 and +1.713 ns. A1, A2, A4, I2 and I3 stopped
       in the flow and are recorded with the stage that stopped them.
   * - R14-10
     - The SRAM feeds, clock gates, multiplexers and pads keep their size
       (specification 6.4), so the aim may not be reachable on their nets.
     - minor
     - The aim covers the nets whose driver the flow may size. The others
       are held to sign-off's 150 ps at register and macro clock pins and to
       the library's 2.51 ns elsewhere, with the slow slew standing in for
       the typical one (specification 6.1).
     - The flow's clock slew check (commit e090d31), which lists the nets of
       fixed-size drivers with their bound, and sign-off's clocks check of
       attempt I4 and run 9. Their slow edges inside the tree stay open
       (CL-28).
   * - R14-11
     - The mutant draw is ranked by expression text, so new expressions of
       the statistics unit can enter it while the testbench stays locked.
     - minor
     - A new survivor is listed with its cause, proved equivalent where it
       is, and otherwise given a test in an extra testbench that does not
       count at a release.
     - Sign-off's mutants check on the final RTL and in run 9. One new
       mutant enters the control draw (91, the operand load inverted) and the
       normal run catches it. The survivors stay 10, 93 and 108 (92 and 107 in run 8's
       draw), and the control draw scores 90.0% (test plan, section 6).
   * - R14-12
     - The draft called 0.455 ns the ECO stage's setup floor. The floor is
       0.50 ns, and 0.455 ns was the slack that the trial with the slew
       guard reached in the stage's timing.
     - minor
     - The floor and the slack are quoted apart.
     - Specification 6.4 and the release record: attempt A4 stopped at
       +0.4997 ns against the floor of 0.50 ns, and attempt I4 ended at
       +0.543 ns.
   * - R14-13
     - The gain update's slack ranged from +0.14 to +0.65 ns over layouts of
       one RTL, and the plan set the bar on the release run alone, so a
       release layout at +0.51 ns beside others at +0.3 ns would pass.
     - serious
     - The worst gain update slack over the final RTL's judged layouts and
       the release run must be at least +0.50 ns, or the setup margin stays
       in the pending list with that figure.
     - The gain update's slack at sign-off on the final RTL, +1.640 ns
       (attempt I1), +1.713 ns (attempt I4) and +1.713 ns (run 9), the worst
       +1.640 ns (specification 6.4). The pending list is empty at commit
       f4b965a.
   * - R14-14
     - The flow times only the slow and fast corners, while sign-off reads
       its clock slew limit at the typical corner.
     - minor
     - Typical figures come from sign-off's clocks report or from a
       typical-corner session on the hand-off parasitics, and each figure
       says which.
     - ``make clock-slew`` (commit edc4d0e), one session with the slow and
       typical hand-off parasitics, which gives sign-off's 168.43 ps at 8 of
       7,506 pins on run 8. Sign-off's clocks check for the attempts and
       run 9.
   * - R14-15
     - ``make power-breakdown`` reads the steady-state step's run by
       default, so one call in ``make signoff`` would leave the virus out.
     - minor
     - ``make signoff`` calls it once on sign-off's power run (the virus)
       and once on the steady-state step's, each with its own output
       (commit 4ad0a07).
     - The two component tables of run 9.

11 Findings of release 1.4
==========================

The cases below were found while the layout of release 1.4 was made. CL-23
to CL-26 were fixed before the release run, and CL-27 and CL-28 stay open.
The attempts named are those of the release record (Busia-ANC runs, Run 9:
release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-23
     - With the slew repair in the flow, on release 1.3's RTL (attempt A4),
       the ECO stage stopped at its setup floor, 0.4997 ns against 0.50 ns,
       on the gain update from channel_q[1] to gain[34]. The clock arrivals
       had hardly moved (launch 4.340 to 4.344 ns, capture 3.912 to
       3.917 ns). The path fell from +0.996 ns because the recovery weakened
       its cells down to the 0.55 ns margin on the old wires, and the
       rerouted wires then took the rest.
     - serious
     - The ECO stage repairs late paths again on the extracted wires at the
       start of each balance round (specification 6.4, commit 8ee9994).
     - Attempt A5, whose ECO stage ends at +0.563 ns, attempt I4 and run 9
       (+0.543 ns). Sign-off setup +0.639 ns (A5) and +0.633 ns (I4 and
       run 9).
   * - CL-24
     - On the split RTL with the slew flow the ECO stage stopped on its fast
       spread, 0.214 ns in attempt I2 and 0.184 ns in I3, which added the
       late-branch guard, against 0.18 ns. In the routing stage the slew
       repair's buffer halfway along the route in front of
       ``clkbuf_7_5__f`` put leaves 144 to 149, which clock the sequencer's
       frame and address registers, one stage later. They stayed 0.23, 0.18
       and 0.15 ns late in the three routed balance rounds, because the
       slew target and the setup margin held back their raises and stronger
       drivers.
     - serious
     - Far loads are taken by a copy of their driver, which keeps their
       stage count, and get a buffer only where every load is far or no
       register lies below them. A driver is made stronger for a late branch
       only where every register below it is late (specification 6.1,
       commit cab672d).
     - Attempt I4 and run 9, on which every stage passes and the ECO stage
       ends at 0.276 ns slow and 0.159 ns fast. Sign-off setup +0.633 ns,
       hold +0.070 ns and clock slew 89.651 ps on both.
   * - CL-25
     - The Makefile names the views and the final DEF only after it includes
       the checks' make file, so ``make clock-report``, ``hold-buffers`` and
       ``pad-table`` had no prerequisites and read whatever stood in the
       build folder. On a new database the clock report read run 8's
       hand-off parasitics and gave a spread of 0.416 ns slow, where the
       rebuilt views give 0.232 ns.
     - minor
     - The three targets name the views' file list and the final database
       by path, so they are rebuilt first where their keys changed (commit
       0339990).
     - The clock report of attempt A5 on rebuilt views, and the own checks
       of run 9.
   * - CL-26
     - A buffer halfway along the route for every far-load repair (attempt
       A3, release 1.3's RTL) passed every stage and sign-off's timing and
       clocks checks, but the virus drew 79.378 mW against the limit of
       79.38 mW. One buffer put 4,342 registers one stage later, and the
       routed balance added 497 delay buffers to match, where run 8 had 73.
     - minor
     - Rejected for power. A copy of the driver takes far loads with the
       same stage count, at first where more than 256 registers lie below
       them (commit e090d31) and from commit cab672d wherever any register
       does.
     - Sign-off power of attempts A5 (79.018 mW) and I4 (79.159 mW), and
       of run 9 (79.159 mW).
   * - CL-27
     - The ECO stage treats the tree buffers of the spare clock gates, which
       carry no clock, as data cells with the placement repair's 0.8 ns
       slew. On run 8's final layout it made 47 of their drivers weaker, down
       to sg13g2_inv_1 and sg13g2_buf_1, with edges of up to 0.839 ns at the
       slow corner and 492.9 ps at the typical corner. A later metal-only
       change that opens a spare gate would clock registers through them.
     - minor
     - Open. No clock reaches these nets, so neither the flow's slew check
       nor sign-off judges them, and a change that opens a spare gate has to
       size its branch again.
     - ``make clock-slew`` on run 8's final layout, in the release record's
       diagnosis. No check covers them.
   * - CL-28
     - The nets of fixed-size drivers are judged against sign-off's 150 ps
       at register and macro clock pins only, and against the library's
       2.51 ns elsewhere, which sign-off does not check. Inside the tree
       their edges stay slow. On run 9's final layout an SRAM feed wire
       reaches 0.524 ns at the slow corner at the macro pin's buffer, the
       ring_clk multiplexer's output 0.443 ns and the clk pad's net
       0.305 ns.
     - minor
     - Open. The SRAM feeds already have the kit's strongest buffer
       (sg13g2_buf_16), so a stronger driver is no fix there.
     - The flow's clock slew report of each stage, which lists these nets
       with their bound (run 9, finishing stage).

12 Review of release 1.5
========================

The plan of release 1.5 (a fast grade at 130 MHz of the same die, with one
RTL, one layout and one GDS signed off at 115 MHz and at 130 MHz) was
reviewed against the requirements, both locked limits files, release 1.4's
record, RTL, constraints and flow settings, and the SRAM Liberty files
before the work. The plan's arithmetic (the lane at about -0.37 ns, the
statistics unit at about +0.24 and +0.71 ns, 5,416 cycles a frame and about
89 mW in the fast grade's virus) was checked and held. Each finding below is
a failing case worked through that plan, with its fix and the test or run
that covers it. Run 10 is the release run of release 1.5 (Busia-ANC runs,
Run 10: release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - The ECO stage's floor of 0.50 ns comes from the delay of long spare
       wires, which does not shrink with the period. With a margin of
       +0.20 ns at 130 MHz the Pf update (+1.240 ns at 115 MHz, about
       +0.24 ns at 130 MHz) would pass, and a metal-only change would find
       no slack left, or the ECO stage would stop at its floor.
     - serious
     - Setup at 7.692 ns must keep at least +0.50 ns in func and bist, and
       the floor (0.50 ns) and margins (0.55 ns) of the ECO stage stay in
       ns (specification 6.5). Scaled from run 9, the lane would need about
       0.87 ns more and the Pf update about 0.26 ns. Synthesis at 7.692 ns
       built both faster, +0.823 and +0.837 ns on trial D0, so no RTL
       changed (specification 6.7).
     - Sign-off's setup of the fast grade in run 10,
       +0.575 ns against +0.50 ns, and the ECO
       stage, which fails below its floor of 0.50 ns (specification 6.4).
   * - R15-2
     - The functional constraints bound each asynchronous crossing to
       8.695 ns, so that a Gray pointer settles within one core cycle. At
       7.692 ns a core-side pointer can move on two consecutive edges while
       its bits are still skewed by up to 8.695 ns, and the sample clock's
       synchronizer can take a value that is not Gray. Sign-off checks only
       that a bound exists.
     - serious
     - The bound is the grade's core period, 7.692 ns in the layout's and
       the fast grade's constraints and 8.695 ns in the standard grade's,
       and the shift multicycle is restated as five cycles of 7.692 ns
       (specification 6.5).
     - The bounds in each configuration's constraints, as the hand-off
       views write them (``busia_anc_func.sdc`` and
       ``busia_anc_130_func.sdc``), shown in the record of run 10.
   * - R15-3
     - The virus is the BIST march with the lanes gated. The macros draw a
       fixed 67.86 mW and the data logic 1.61 mW, so a layout closed 1 ns
       tighter moves the clock network, its balance and lead buffers.
       Release 1.4's attempt A3, with 497 delay buffers, reached 79.378 mW
       against 79.38 mW. A carry-save lane with 64 more registers in each
       lane would also take the step's 0.76 mW of room.
     - serious
     - The cells that closure adds to the clock tree are budgeted within
       the virus's room, and both grades' power is judged on every attempt
       by component against run 9's (specification 11.1). A lane is not
       widened unless the step's room is shown to hold. Release 1.5 changes
       no RTL.
     - Sign-off's power of both grades by component beside run 9's on
       every finished trial, which found A4 and A5 over the limit (CL-33),
       and ``make power-breakdown`` in run 10, whose standard grade draws
       79.21 mW and 46.86 mW against
       79.38 mW and 47.79 mW.
   * - R15-4
     - The macros' input setup was given as -0.20 to -1.27 ns at the slow
       corner, which holds for A_ADDR, A_DIN and A_BM only. A_MEN needs
       +0.32 to +0.97 ns, A_WEN up to +0.97 ns and A_REN up to +0.65 ns.
       The enables come from the sequencer's registers through the
       unregistered wrapper and from BIST registers that reach all ten
       macros, and each of those paths loses whatever lead the SRAM clock
       gains.
     - serious
     - The figure is corrected, and the lead is budgeted against the enable
       paths at 7.692 ns and against hold into the read registers. The BIST
       compare reads the wrapper's read register, so the lead does not
       shorten it (specification 6.6).
     - The enable-path table of ``make grade-paths`` on trial D0 and on
       run 10, whose enables keep
       +3.119 ns (A_MEN of FX3) from the sequencer
       and +0.954 ns (A_BIST_MEN of FX2) from the BIST engine
       at a lead of 0.923 ns (CF0).
   * - R15-5
     - Run 9's spares reach 149.0 um of the 150 um limit (149.9 um after
       placement), at a repair buffer near the die's north centre. A layout
       closed 1 ns tighter adds repair buffers, and the floorplan check can
       fail on placement alone.
     - serious
     - Every spare group, those added for reach included, moves to the
       centre of its nearest open cells in six rounds, of which the best is
       kept, and is placed again. Free stretches of a row between blockages
       are sampled at their middle. This shortens the farthest reach
       without adding spares, which would cost virus power (specification
       9.1). Moving the lattice points alone left 151.0 um (CL-31).
     - The spare reach of the floorplan check on the placed and final
       databases of run 10, 133.1 um on the placed design and 135.3 um on the final one, nand2 the farthest in both.

13 Findings of release 1.5
==========================

The cases below were found on the trials that closed the layout at
7.692 ns (specification 6.7, and Busia-ANC runs, Run 10: release 1.5), and
were fixed before the release run, but for CL-34, which the release run
found. CL-29 was found on trial D0, release 1.4's RTL laid out with release
1.4's flow at that period.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-29
     - The layout's constraints, which time every mode at once, timed the
       half-cycle scan paths through the lock-up latches into the SCD pins
       against the 7.692 ns core clock and left them 0.58 to 0.72 ns. The
       branch balance could then not delay the branches of the lane
       operands, the coefficients and the register unit, which the tree
       builder had clocked 0.09 to 0.26 ns early, and the flow stopped on
       the core clock's spread, 0.380 ns after routing and 0.435 ns after
       the ECO stage against 0.30 ns. With the scan paths relaxed, a path
       from the ring command register to the register unit's answer, which
       clk clocks only in test mode through the test clock mux, had
       -0.055 ns against one core period and stopped the ECO stage on its
       setup floor.
     - serious
     - In the layout's constraints the SCD pins of scan flops, the D pins
       of lock-up latches and the paths between the sample or ring
       registers and the core registers against clk get the shift cycles,
       since they carry data only in the 40 ns shift or in test mode. The
       functional crossings keep their bound of one core period, which
       outranks a multicycle (specification 6.5).
     - The layout's constraints, and sign-off's shift mode, which times
       these paths at 40 ns while func and bist hold scan_en and test_mode
       low. The clock spread of run 10, 0.254 ns.
   * - CL-30
     - The slew repair's copy of a tree driver took its clock from the
       driver's own input net, whatever that net already drove. On trial A4
       the routing stage stopped with clknet_2_0__f__00613_ driving 9 loads
       against the kit's fanout limit of 8, which sign-off's electrical
       check would fail as well.
     - serious
     - The copy takes its clock from the net above only where that net has
       room for one more load, or else from a copy of the cell above,
       placed beside it. Both keep the stage count, and where neither net
       has room the loads take a buffer halfway along the route
       (specification 6.1, commit 093421f).
     - The flow's fanout check at the end of the routing and ECO stages,
       which passed on A4 after the fix, and sign-off's electrical check of
       both grades in run 10.
   * - CL-31
     - Continuous integration's floorplan check failed on the placed design
       of trial A3. The repair buffer rebuffer1359 at (1551.8, 2186.7) um,
       in the channel beside FX1, lay 151.0 um from its nearest nand2,
       although every cell lay within 130 um of a group's centre, because
       the cells of one type stand up to about 15 um from their group's
       centre. Only the lattice points had been moved, and a channel between
       macro halos was sampled only where a point of the 20 um grid fell in
       it.
     - serious
     - Every group, those added for reach included, moves to the centre of
       its nearest open cells and is placed again, cells over a macro, its
       halo or a blockage are left out of that measure, and a free stretch
       of a row between blockages counts at its middle (specification 9.1,
       commit f6a66d1).
     - The floorplan check on the placed and final databases. On trial A4
       every placed cell lies within 133.1 um of a spare of each type, with
       166 groups, and run 10 gives
       133.1 um on the placed design and 135.3 um on the final one, nand2 the farthest in both.
   * - CL-32
     - With the scan and test-mode paths given the shift cycles, the tree
       still left the lane operand branches 0.14 to 0.31 ns early. Their
       multiply paths kept 0.50 to 0.62 ns of setup at launch, less than the
       balance's margin of 0.55 ns and 0.10 ns for each delay buffer, so
       the balance could not delay them. On trial A4 the ECO stage took the
       core spread only from 0.381 to 0.360 ns at the slow corner, against
       the limit of 0.30 ns.
     - serious
     - Before each balance round of the ECO stage, the paths launched by
       such a branch are repaired, cells one drive stronger, up to the room
       for its delay buffers, so that the balance can delay it
       (specification 6.4, commit 8af51ae).
     - The ECO stage's spread check and ``make clock-report``. Trial A5
       ended at 0.198 ns slow and 0.121 ns fast, and run 10 gives
       0.254 ns.
   * - CL-33
     - The balance buffers and the deeper tree of the new placement took
       the standard grade's virus to 79.432 mW on trial A4 and 79.452 mW on
       A5, against release 1.0's 79.38 mW, with the clock tree 0.24 to
       0.26 mW above run 9's. The repair of CL-32 left the spread at
       0.198 ns, well inside its limit, with the balance buffers in place.
     - serious
     - After the last balance round the ECO stage tries the core tree one
       drive weaker once more, within the slew target, the setup and hold
       margins and the SRAM leads, up to a spread of 0.25 ns slow and
       0.15 ns fast (specification 6.4 and 11.1, commit 38fb8d3).
     - Sign-off's power of the standard grade's virus against 79.38 mW,
       and ``make power-breakdown``. Trial A6 made 271 tree cells weaker and
       drew 79.210 mW (89.537 mW at 130 MHz), with setup +0.575 ns at
       7.692 ns, and run 10 draws 79.21 mW.
   * - CL-34
     - The clock report of run 10 gives the sample clock's insertion at
       the 17 sample output registers as 2.045 to 2.157 ns at the slow
       corner, against release 1.2's 2.075 ns (R13-4). The tree builder
       gave the net from the sample clock pad to its multiplexer a leaf
       buffer 227 um east of the multiplexer, and the routing stage's
       clock slew repair buffered the long wire to it, so the path from
       the pad to the multiplexer takes 0.85 ns. No project check judges
       the figure, and it was found when the run's figures were read.
     - serious
     - Open in releases 1.5 and 1.6, whose pending lists hold the row, so
       neither is signed off. The one-sink leaf moves beside the
       multiplexer from commit 82216b0, and run 11 still gives 2.228 to
       2.260 ns, because the output registers hang below the sample tree
       near the centre of the sample domain (CL-39).
     - The clock report of the release run.

14 Findings of release 1.6
==========================

Release 1.6 mends two defects at the start of a step in the RTL of release
1.5, which each fail a directed case on that RTL, and lays the mended RTL
out anew. CL-35 and CL-36 are those defects, CL-37 and CL-38 stopped the
first layouts of the mended RTL, and CL-39 stays open. Run 11 is the
release run of release 1.6 (Busia-ANC runs, Run 11: release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-35
     - A sample reset seen by the core between the step's commit and its
       last input pop cleared the input FIFO's read pointer and refused the
       remaining pops, so the step loaded words of the cleared slot. The
       slot two marks later sent 02c0 02c1 02c2 02b0 for a frame of
       x[r] = 02c0 + r, and the wrong words entered the reference history.
     - serious
     - The sequencer's registered step start claims the frame, and the
       input FIFO clears its read pointer only once no claim or pop is
       under way, so a taken frame is read whole (specification 6.2,
       commit 84a9236). smp_rst_n is held for at least 16 clk periods.
     - The run reset_sample, with sample resets in each core cycle from the
       frame's commit to 16 cycles after it, for a frame in each FIFO
       slot. A copy of the RTL that clears the pointer in the claim cycle
       fails it.
   * - CL-36
     - The sequencer took ADAPT_W, ADAPT_C and ADAPT_S at the step start,
       and the probe took PROBE_EN on the frame clock two edges later, so
       a CTRL write between them gave a step parts of two values.
     - serious
     - PROBE_EN is taken with the ADAPT bits at the step start and held to
       the step's end (commit 84a9236). The other registers that a step
       reads are each taken in one cycle.
     - The run ring, with CTRL written with 8 and 5 in turn from 14 cycles
       before to 14.5 cycles after the step start.
   * - CL-37
     - The scan reorder took a segment that begins with a synchronizer
       group after a lock-up latch for a latch, and the clock tree stage
       stopped on the group's three registers read as one command name.
     - moderate
     - The latch test reads the segment's first register (commit e8b115f).
     - The clock tree stage of run 11, whose chains keep 1,849 registers
       each.
   * - CL-38
     - Where every load of a clock net lay beyond the slew target and on
       both sides of the driver, the slew repair put one buffer beside the
       driver, and each later round another in series. The sample clock's
       net above seven of its tree buffers ended behind six sg13g2_buf_16
       in series at 0.201 ns against 0.15 ns, and the routing stage
       stopped.
     - serious
     - The far loads are split at the driver along their wider spread, and
       each side gets a buffer of its own (commit 9f03d25).
     - The flow's clock slew check after every stage of run 11, with no
       clock net over 0.140 ns after routing.
   * - CL-39
     - The sample clock reaches its 17 output registers in 2.228 to
       2.260 ns in run 11, against 2.075 ns (CL-34). The registers stand
       near their pads along the die's north edge, while the sample clock
       multiplexer and the root of its tree stand near the centre of the
       sample domain, 650 um from the clock pad. Trial layouts that gave
       the registers a branch of their own and moved the multiplexer beside
       its pad reached 1.38 to 1.67 ns, but each left the core clock's
       spread at 0.305 to 0.38 ns against 0.30 ns.
     - serious
     - The clock tree stage gives the 17 registers a copy of the sample
       clock multiplexer beside the sample clock pad, with a tree of their
       own, whose clock input takes the pad's tree at its root and whose
       test clock input is fed from the multiplexer's output once the
       trees stand (commits 7890db6 and fc4da4f, release 1.7, CL-40).
     - The clock report, which fails above 2.075 ns at the slow corner
       (CL-41).

15 Findings of release 1.7
==========================

Release 1.7 lays out release 1.6's RTL with the sample output registers on
a clock of their own, which mends CL-39. CL-40 kept the layout of the
first release start of that change from release, CL-41 is the check that
the target lacked, and CL-42 stays open. Run 12 is the release run of release 1.7 (Busia-ANC runs,
Run 12: release 1.7).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-40
     - The tree builder took the sample clock multiplexer's input and its
       port copy's as two sinks of one tree from the sample clock pad and
       branched between them beside the multiplexer. On the layout of
       d23602b the copy's clock ran from the pad through two
       sg13g2_inv_16 about 900 um away and back to the copy beside the pad,
       and the 17 registers took 1.790 to 1.815 ns, within the limit
       but with the detour that the copy was made to remove.
     - moderate
     - The copy's clock input moves up to the highest net of the pad's tree
       with its polarity, the root buffer's output beside the pad, and the
       tree cells left without loads are removed (commit fc4da4f).
     - The clock report's insertion limit and its port groups, which give
       the 17 at 1.559 to 1.607 ns in run 12. The path itself was read from
       the database, since no check follows it.
   * - CL-41
     - No project check judged the sample clock's insertion at the output
       registers: releases 1.5 and 1.6 were run to the end before the miss
       was read from the clock report.
     - moderate
     - The clock report fails at the slow corner in func and bist when the
       sample clock reaches an output register later than 2.075 ns, and
       lists the registers of each port group beside their domain (commit
       d78be5d).
     - ``make clock-report`` in ``make signoff``. On run 11's build it fails
       with 2.260 ns.
   * - CL-42
     - The ring clock pad faces the FX1 and PM macros, which reach the
       core's east edge, so the root of its path to the ring multiplexer
       stands in the north band about 245 um north of the pad, and the
       route to the multiplexer depends on the router: on the layout of
       d23602b it ran west round the macros and the ring domain took 1.836
       to 1.885 ns, against 1.623 to 1.673 ns in run 12.
     - minor
     - Open. No limit applies to the ring clock, and the ring ports keep
       +19.372 and +0.624 ns of setup and hold.
     - The clock report's ring groups.

16 Findings of release 1.8
==========================

Release 1.8 moves the core ring's outer ring to clear a rule of the kit that
release 1.7's GDS broke, and adds the decks that measure that rule and four
others of its kind as the kit's layout rules word them. CL-43 is the broken
rule, CL-44 the gap in the kit's deck that hid it, and CL-45 the project
target that the mend gives up. Run 13 is the release run of release 1.8
(Busia-ANC runs, Run 13: release 1.8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-43
     - The core ring's VDD and VSS rings, each 10 um wide, ran 4.0 um apart
       on TopMetal2 along the south and north edges of the core, where the
       kit's rule TM2.bR (layout rules, section 5.25) asks for 5.0 um beside
       a line wider than 5.0 um over a run of more than 50.0 um. Release
       1.7's GDS (run 12's flow, rebuilt) breaks it twice, at
       (1360.80, 346.88) and (1360.80, 2374.72) um, the two gaps of about
       2,024 um each.
     - major
     - The rings stand 5.0 um apart. The inner ring stays in place and the
       outer one, VDD, moves 1 um outward into the gap between core and pad
       ring (commit 05e1f2c).
     - own/topmetal2/TM2.bR in sign-off's drc, clean in run 13.
   * - CL-44
     - Sign-off's drc passed release 1.7 with the kit's recommended rules
       on, since the kit's deck measures each line against the wide parts
       of its layer, where a wide neighbour stands behind its own copy. Two
       wide lines are thus never measured against each other. The same
       holds for M1.e, M1.f, Mn.e and Mn.f (sections 5.16 and 5.17).
     - major
     - Two decks of the project measure the five rules as worded, wide line
       against wide line and any line against a wide one, and sign-off runs
       them as own decks beside the kit's (commits 5a11819 and acb327d).
       Metal1 to Metal5 of run 13 give no marker.
     - ``make wide-space-fault`` with 77 planted pairs, in ``make test``.
       The kit's decks leave the 11 wide-beside-wide pairs unmarked.
   * - CL-45
     - The grid of release 1.0, which ``make check-outline`` holds every
       release to, has the 4.0 um ring gap of CL-43, so no layout can keep
       it and meet TM2.bR.
     - minor
     - Open. 101 of the listing's 832 lines differ in run 13, all of them
       VDD: the outer ring, the straps that end on it, the vias onto it
       and the Metal5 fill patches of the grid.
       The die, pads, bond pads, pin shapes, macros and the VSS grid equal
       release 1.0's.
     - ``make check-outline``, which fails in run 13 and stays as it is.
