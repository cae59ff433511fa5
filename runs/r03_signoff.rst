=======================================
Run 3: layout for sign-off
=======================================

Run 3 rebuilt the layout of the frozen RTL with the signal ports on the bond
pads' Metal5 and a denser metal fill (commit 9f22203), and was judged by three
sign-off runs on the same DEF and GDS. The last of them was the whole run with
the kit's extra DRC rules and ``--record``, which wrote ``signoff.csv``. It
ended in SIGNOFF FAIL with 28 checks passed and only drc failed, on the fill
width rules of section 2. That run read the pending list before the row for
those rules was added, so its verdict with the row was not seen.

1 Sign-off with the main rules
==============================

``make signoff`` with the kit's extra DRC rules left out (on the existing
build folder, whose stages were unchanged by content) passed every check
except ``record``, which wants a committed row of figures. Both faults of run 2
were cleared: routing passed top_layer (0 nets above Metal5), and the density
rules passed after the denser fill. The main figures are given below.

=============================== ================== ==============================
Figure                          Value              Limit
=============================== ================== ==============================
Setup slack, slow corner        +0.266 ns          0
Hold slack, fast corner (shift) +0.081 ns          0
Hold slack, fast corner (func)  +0.115 ns          0
Router violations               0                  0
DRC markers, main rules         0                  0
LVS                             clean              clean
Utilization                     52.4%              52% target
Virus power (BIST march)        78.8 mW
Static drop VDD / VSS           0.59% / 0.48%      1.6%
Mutants caught                  93% and 90%        85% and 70%
=============================== ================== ==============================

The worst setup path runs from the sequencer's dispatch register to a lane's
operand register, 0.77 ns worse than in run 2, whose layout had a different
placement. It is not yet understood why the slack moved that far, and it was
not investigated further.

.. code-block:: text

   setup/func/slow_1p08V_125C 0.26627 ns (at least 0), u_core/u_seq/dispatch[8]/Q
        to u_core/u_lanes/g_lane[1].u_lane/u_operands/q[3]/D
   ir drop/VDD pass 0.5895 % (at most 1.6), 7.07 mV at u_core/u_mem_fx0/u_macro (755.12, 2184.82)
   ir drop/VSS pass 0.47883 % (at most 1.6), 5.75 mV at u_core/u_mem_cf0/u_macro (755.12, 1901.71)

2 Extra DRC rules
=================

The kit's extra rules, run on the same GDS (``--only drc``, and again in the
whole run, 2,914 s for drc), fail the minimum
width of fill shapes on Metal1 to Metal5 (rules M1Fil.a1 to M5Fil.a1, over a
million markers, starting at x = 1,361 um). The tiled fill leaves slivers
narrower than 1 um where it is clipped against wires and tile edges, and its
strips along the routing direction are drawn 0.5 to 0.8 um wide, below the
1 um minimum. The fill script now draws no strip below 1 um. With that fill
the kit's DRC (``--only drc``, all 863 rules with the extra ones) found no
marker on the new GDS of the same DEF. LVS and the other checks were not run
again on that GDS, which differs from the judged one only in fill.

.. code-block:: text

   rule/M1Fil.a1 fail 164397 of 'Min. Metal1:filler width = 1.00' at (1361.00, 407.25) ...
   rule/M5Fil.a1 fail 294070 of 'Min. Metal5:filler width = 1.00' at (1361.00, 37.25) ...

3 IR drop and the grid
======================

The power virus is the BIST march on all ten macros (78.8 mW at the typical
corner, of which the macros draw 67.9 mW). The drop maps of this run were
replaced by those of run 4 (``ir_virus_VDD.png`` and ``ir_virus_VSS.png``),
which the specification shows with the grid change that followed it
(Busia-ANC road-noise controller, section 11).

The worst instances of each rail are listed below (``make ir-maps``).

.. code-block:: text

   rail VDD: worst drop 7.07 mV (0.590 %), limit 19.2 mV
   u_core/u_mem_fx0/u_macro                             755.1    2184.8     7.07
   u_core/u_mem_cf0/u_macro                             755.1    1829.9     7.07
   u_core/u_bist/count_q[7]                            1181.2    2000.1     6.95
   rail VSS: worst drop 5.75 mV (0.479 %), limit 19.2 mV
   u_core/u_mem_cf0/u_macro                             755.1    1901.7     5.75
   clkbuf_leaf_1__00613_                                830.4    1783.9     5.74
   u_core/u_mem_fx0/u_macro                             755.1    2113.1     5.74

The hot spot lies at the inner ends of FX0 and CF0 in the northwest, the
macros farthest from the east and south supply pads, with the BIST engine's
registers beside it. Both rails are within the limit by 2.7 times, so the grid
is the one that the specification plans (TopMetal1 and TopMetal2 mesh at
about 100 um, Metal5 over the macros). The list of grid changes is therefore
empty: no hot spot needed clearing.

4 Not checked
=============

Hold margins into the SRAMs were not broken out from the total. The ring run
of the bench still fails in the four-state simulator at a BUSY check while it
passes in Verilator. It was not investigated.
