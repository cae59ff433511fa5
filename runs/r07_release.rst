=======================================
Run 7: release 1.2
=======================================

Release 1.2 of Busia-ANC is commit f34daca. Run 7 built the block from a
fresh clone of that commit with build/ linked to an empty folder under
/var/cache, at 8 threads, by ``make signoff SIGNOFF_ARGS=--record``. It
rebuilt release 1.1's database with the unchanged flow, made the change of
revision 1.2 on it with spare cells, wrote both GDS files and their views,
and ran both sign-off configurations and every project check of both, the
two revisions side by side, in 108 minutes. Revision 1.2 adds FLAGS[4]
GAIN_LIMIT, IRQ_EN[4] and ID 24'hA4C002 as a metal-only change.

1 Verdict
=========

Both configurations passed every check that applies, with the lines below,
and every project check of both passed (make exit 0). Release 1.1's
database came out with run 6's figures in every digit that runs/signoff.csv
holds (setup +1.45075 ns, hold +0.132953 ns, virus 80.5836 mW, cell area
887,741 um2, wire 3.9648e+06 um), and the record kept 1.1's rows unchanged.
The two pending power rows of release 1.1 still stand, so the README gives
release 1.2 as not signed off, like 1.1.

.. code-block:: text

   SIGNOFF PASS busia_anc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS busia_anc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen ports 0 changes, pins 0, pin_order 0, outline 0, placement 0,
          base_layers 0, clock_tree 0, layer/TopVia1 0, layer/TopMetal1 0,
          layer/TopVia2 0, layer/TopMetal2 0
   goals  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)

The change's frozen check starts from 1.1's final DEF as this run rebuilt it.
Its goal nets_rerouted, which has no bound, reads 98.

2 Change
========

The change stage found the limit select of the gain update as net _05272_
of 1.1's final netlist, the inverse of the limit with the restart taken out,
with one load in each of the fifteen bit slices of the gain registers
through buffers and inverters. ``make eco-select`` proved its fan-in equal to
the patched RTL's ``gain_limit && !restart`` (equivalence checker, strict
mode, registers cut into inputs, under a second), and ``eco-select-fault``
was caught with the select inverted.

It used 45 spares: the two flops of group g123 for FLAGS[4] and IRQ_EN[4],
their spare clock gate spare_gate_r30, opened by a spare inverter, and 42
gates (14 nand2, 11 nor2, 10 inv with that one, 6 mux2 and 1 xor2) of the
groups g092, g109 to g112, g119, g120, g122 to g124 and g126. 22 functional nets gained or
lost pins: the select, the four D nets of irq and answer[0], answer[1] and
answer[4] (each now drives a multiplexer before its register), two nets of
the core reset tree, and the outputs of write_gain_q, req_last, the two
synchronizers, win_req, core_ready and command[4] and [31:24]. The change
list is the view busia_anc_changes.txt.

The mask change list, from ``make check-base-layers``, is below. Every other
of the 57 layers of the GDS equals release 1.1's, and the outline listing of
the change's database equals release 1.0's (832 lines).

.. code-block:: text

   layer        purpose   gds      rule           xor (um2)    added (um2)  removed (um2)  polygons
   Metal2       drawing   10/0     allowed          301.272        266.654         34.618       320
   Metal2       filler    10/22    allowed          459.630        124.815        334.815       183
   Via1         drawing   19/0     allowed            2.413          1.910          0.503        71
   Via2         drawing   29/0     allowed           11.531          8.401          3.130       320
   Metal3       drawing   30/0     allowed          594.516        470.773        123.743       206
   Metal3       filler    30/22    allowed         1025.105        291.553        733.553       353
   Via3         drawing   49/0     allowed            4.440          3.971          0.469       123
   Metal4       drawing   50/0     allowed          874.183        846.860         27.324       101
   Metal4       filler    50/22    allowed         1069.735        108.168        961.567       340
   Via4         drawing   66/0     allowed            3.105          2.960          0.144        86
   Metal5       drawing   67/0     allowed          482.285        426.251         56.034        43
   Metal5       filler    67/22    allowed         1892.065        494.433       1397.632       448

3 Figures
=========

Each figure of revision 1.2's targets is given below beside run 6's. Slack
and power are sign-off's. The new paths are those through a net of the
change, from ``make eco-new-paths`` on the hand-off parasitics without OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure
     - Limit
     - Run 6 (1.1)
     - Run 7 (1.2)
   * - Setup, func and bist (slow)
     - +1.0 ns
     - +1.451 ns
     - +1.393 ns
   * - Setup, shift (slow)
     - as 1.1
     - +1.626 ns
     - +1.626 ns
   * - Hold, every mode (fast)
     - +0.03 ns
     - +0.133 ns
     - +0.133 ns
   * - New paths, setup at slow, func and bist
     - stated
     -
     - +1.383 ns (limit to FLAGS[4])
   * - New paths, hold at fast, func and bist
     - stated
     -
     - +0.291 ns (FLAGS[4] and IRQ_EN[4] to irq)
   * - Clock arrival at slow, register unit and new registers
     - stated
     -
     - 2.222 to 2.317 ns (mean 2.283), and 2.193 ns
   * - Clock arrival at fast, register unit and new registers
     - stated
     -
     - 0.928 to 0.975 ns (mean 0.960), and 0.929 and 0.930 ns
   * - Virus power (BIST march, typical)
     - stated
     - 80.58 mW
     - 80.66 mW (+0.07)
   * - Steady-state step (typical)
     - stated
     - 48.80 mW
     - 48.88 mW (+0.07)
   * - Drop at the virus power, VDD and VSS
     - 19.2 mV
     - 6.06 and 5.14 mV
     - 6.07 and 5.15 mV
   * - Drop at 1.25 times the virus power
     - 24 mV
     - 7.57 and 6.42 mV
     - 7.58 and 6.44 mV
   * - Drop of the steady-state step, at 1 and 1.25 times (VDD)
     - 19.2 and 24 mV
     - 3.88 and 4.85 mV
     - 3.89 and 4.86 mV (VSS 3.30 mV)
   * - Global route overflow, adjusted and physical
     - 0 physical
     - 6 and 0
     - 8 and 0 (fresh global route)
   * - DRC (863 rules), LVS, antennas, density
     - clean
     - clean
     - clean
   * - Cells (synthesis, without buffers and ties), outline goal
     - 66,000, 7,407,107 um2
     - 33,989, 7,407,107 um2
     - 34,299 (patched RTL), 7,407,107 um2

The worst setup path of the change is the core reset's recovery path to
u_core/u_mem_fx1/u_read/q[63], through the reset tree that now also feeds
the two new registers (+1.451 ns in run 6). The hold figure is 1.1's, on
the same path. The synthesis count is the patched RTL's reference, which the
layout does not use.

4 Stage wall times
==================

The stages took the wall times below. Release 1.1's sign-off, steady-state
step and own checks ran beside the change's GDS, views, sign-off and checks,
so the whole run took 108 minutes (6,468 s), from 00:51 to 02:39.

========================= ============
Stage                     Run 7
========================= ============
1.1 synthesis to final    89 s
1.1 GDS                   963 s
1.1 views                 about 30 s
1.2 change stage          10 s
1.2 GDS                   829 s
1.2 views                 about 30 s
1.1 sign-off              44.5 min
1.2 sign-off              48.3 min
1.1 steady-state IR       18 min
1.1 own checks            not timed alone
1.2 own checks            27 min
All                       108 minutes
========================= ============

5 Notes
=======

The run was started once before, from 58c4c15, and stopped by hand during
1.1's GDS stage to take the overflow check of the change into the release
commit. A trial build of the same change before that, from the development
build, gave the same figures in every digit above and showed three faults
that were fixed before the release run: the new registers' reset taken from
a tied pin (design review, EC-3), the late limit path (EC-4), and the spare
map's new use column, which the floorplan check had not read.

The change's mutant draw equals 1.1's and holds no mutant in the new logic,
and the case of a restart in the cycle of a gain update is proved but not
simulated (README, section 4).
