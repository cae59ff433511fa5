=======================================
Run 5: release 1.0
=======================================

Release 1.0 of Busia-ANC is commit 038a623, tagged v1.0. Run 5 built the
block from a fresh clone of commit 55e4d4c with build/ linked to an empty
folder under /var/cache, at 8 threads, by ``make signoff
SIGNOFF_ARGS=--record``: synthesis to GDS, the hand-off views, the whole
sign-off run, the steady-state step's power and drop, and the project's own
checks, in 73 minutes. Commit 038a623 differs from 55e4d4c in two files only:
the run 4 record, and the Makefile line that gives check-views sign-off's
setup figure (section 1). The commits after 038a623 add this record and the
README's statement of the release.

1 Verdict
=========

Sign-off ended in SIGNOFF PASS with 29 checks passed, and its figures equal
those of run 4 (commit eaf0dc8) in every digit, so ``signoff.csv``, recorded
in run 4, was left unchanged by run 5's ``--record``. The layout is the same
as run 4's by content: the same cell count, area, wire length and slacks.

.. code-block:: text

   SIGNOFF PASS busia_anc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=1.3358 hold_slack_ns=0.080913 power_mw=79.381 die_area_um2=7.4071e+06
   drop/VDD pass 0.49833 % (at most 1.6), 5.98 mV at u_core/u_mem_fx0/u_macro (755.12, 2184.82)
   drop/VSS pass 0.42075 % (at most 1.6), 5.05 mV at u_core/u_mem_fx0/u_macro (755.12, 2113.05)
   deck pass ran 863 KLayout rules, density

Of the project's own checks, every one passed in run 5 but check-views. That
check matched the views' setup figure (+1.3358 ns) against sign-off's, but
make signoff gave it the unrounded figure of the report's figures list
(1.335778 ns) in place of the report's own rounding, so the check's tolerance
became half a unit of the sixth decimal.

.. code-block:: text

   views: setup WNS func slow +1.3358 ns, sign-off +1.335778 ns, difference -0.0000 ns
   CHECK VIEWS FAIL: setup WNS differs from sign-off by more than 0.0000 ns

Commit 038a623 gives the check the slack item as the report rounds it
(1.3358 ns). All twelve own checks were then run again from that commit on
run 5's build with ``make -k``, and every one passed (exit 0, 3.6 minutes).

.. code-block:: text

   SCAN SHIFT PASS
   RESET X PASS
   FLOORPLAN PASS
   route overflow check failed on both planted logs
   views: setup WNS func slow +1.3358 ns, sign-off +1.3358 ns, difference -0.0000 ns
   CHECK VIEWS PASS: timing
   CHECK VIEWS PASS: abstract
   shift power: 51.99 mW

2 Figures
=========

The release's main figures are given below. Slack is sign-off's, setup at the
slow corner and hold at the fast one, and the port slacks are those of the
clock report on the release's final database.

=========================================== ====================================
Figure                                      Run 5
=========================================== ====================================
Setup, func and bist                        +1.336 ns
Setup, shift                                +15.645 ns
Hold, every mode                            +0.081 ns
Sample outputs, setup and hold (func)       +6.795 ns, +2.283 ns
Sample inputs, setup and hold (func)        +10.267 ns, +2.692 ns
Virus power (BIST march, typical)           79.4 mW
Steady-state step power                     47.8 mW
Shift power                                 52.0 mW
Drop at the virus power, VDD and VSS        5.98 mV (0.498%), 5.05 mV (0.421%)
Drop at 1.25 times, VDD and VSS             7.47 mV, 6.31 mV (limit 24 mV)
Die                                         2,721.6 um square, 7,407,107 um2
Step                                        3,636 cycles (limit 4,791)
Cells, synthesis without buffers and ties   33,989
Standard-cell area, final                   833,258 um2
Utilization, placed                         51.8%
Mutants, all and control                    96.7% and 90%
Coverage, lines and branches                99.7% and 98.7%
Scan chains                                 1,832, 1,831, 1,832, 1,831
=========================================== ====================================

The stages took the wall times below.

====================== ============
Stage                  Run 5
====================== ============
Synthesis              6 s
Layout to finishing    about 1 min
GDS                    801 s
Views                  about 30 s
Sign-off               40 min
Steady-state IR        14 min
Own checks             about 4 min
All                    73 min
====================== ============

3 Hand-off views
================

``make views`` wrote the thirteen views of the README's table (section 4)
into ``build/busia_anc/views/`` from the final database, and ``make
check-views`` read them back in the rerun of section 1. The netlist with the
slow SPEF and the func SDC gave +1.3358 ns of setup at the slow corner in the
timer, equal to sign-off's +1.3358 ns, and the LEF read with the kit's
technology LEF: 2,721.60 um square, 59 pins on 77 shapes (32 Metal5 inputs,
23 Metal5 outputs, 11 TopMetal2 power and 11 TopMetal2 ground pins).

4 README against the run
========================

Every figure of the README's table was compared with run 5: sign-off's
report and figures, the clock report, the IR maps' summaries, the floorplan
check and the shift power. All equal run 4's, from which the table was
written, so the table stands. The README's statement of the block's status
was brought up to date for the release.

5 Closed and open
=================

Closed with this release: sign-off from an empty build (SIGNOFF PASS in runs
4 and 5), the setup margin (+1.336 ns), the south supply pads' connection,
both overflow figures with a stage that fails on physical overflow, the IR
figures of both workloads, the ring run in the four-state simulator, mutant
21, the hand-off views with their read-back, the power-integrity section and
the integration notes.

Open, as the README lists them: the clk registers' spread (0.456 ns at the
slow corner), six SRAM clock leads below 0.3 ns, the hold buffers on scan
hops, mutants 10, 92 and 106 without proof, the output pads beyond their
rated load, and the probe assertion without a reset disable.
