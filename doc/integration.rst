=======================================
Busia-ANC integration notes
=======================================

Busia-ANC is a whole chip with its own pad ring, so integration means the
board, the package and the head unit's DSP. The die is 2,721.6 um square and
carries 77 pads, 55 for signals and 22 for the two supplies. The sample bus is
system-synchronous to smp_clk, which the DSP supplies, and the register ring
is a serial port on its own clock. The ports and registers are specified in
the interface description (Busia-ANC interface, all sections), and this note
gives what the board, package and test teams need besides.

Figures marked run 4 come from the layout and sign-off of run 4 (Busia-ANC
runs, run 4), which was built from an empty build folder at commit eaf0dc8.
Its sign-off run ended in ``SIGNOFF PASS busia_anc: 29 passed``. Revision 1.1
keeps the die, the pads, their pin shapes and the supply grid of release 1.0,
and adds spare cells for metal-only changes and scan chains ordered by clock
branch. Figures marked 1.1 are those of its trial layouts ahead of the release
run (Busia-ANC runs, Run 6: release 1.1, section 4). Release 1.3 keeps the die,
pads, pin shapes and grid as well, with the function of release 1.2 in all
layers, and figures marked run 8 come from its release run (Busia-ANC runs,
Run 8: release 1.3). That run ended in SIGNOFF FAIL on clock slew at 8 of the
7,506 register clock pins (168.43 ps against 150 ps at the typical corner),
and every other sign-off check passed, so release 1.3 is not signed off.
Release 1.4 (commit f4b965a) keeps the die, pads, pin shapes, grid and
function of release 1.3, with the statistics unit's gain update split over
one more phase and the clock tree held to its slew aim at every stage.
Figures marked run 9 come from its release run (Busia-ANC runs, Run 9:
release 1.4), which ended in ``SIGNOFF PASS busia_anc: 30 passed`` with the
lock compared. The project's own checks of that run passed and the pending
list holds no row, so release 1.4 is signed off. Release 1.5 sells the same
die in two speed grades, the standard grade with the core clock at 115 MHz
and the fast grade at 130 MHz. Release 1.4's RTL, one layout and one GDS
pass the sign-off command at both clocks. Figures marked run 10 come from
its release run (Busia-ANC runs, Run 10: release 1.5), which ended in
SIGNOFF PASS on both grades. Release 1.6 (commit eb6d695) mends two
outcomes at a step start in the RTL and keeps the grades, die and register
map. Figures marked run 11 come from its release run (Busia-ANC runs, Run
11: release 1.6), which ended in SIGNOFF PASS on both grades. The sample
clock's insertion at the sample output registers missed its target in runs
10 and 11, so releases 1.5 and 1.6 are not signed off. Release 1.7 (commit
fc4da4f) keeps release 1.6's RTL, grades, die and register map, and gives
the sample output registers a clock of their own beside the sample clock
pad. Figures marked run 12 come from its release run (Busia-ANC runs, Run
12: release 1.7), which ended in SIGNOFF PASS on both grades with every
target met, so release 1.7 is signed off. Its GDS breaks the kit's rule
TM2.bR at the core ring, which sign-off's drc did not measure then.
Release 1.8 (commit acb327d) keeps release 1.7's RTL, grades, die, pads and
register map and moves the core ring's VDD ring 1 um outward, so that the
two rings stand 5 um apart, and its layout is placed anew. Figures marked
run 13 come from its release run (Busia-ANC runs, Run 13: release 1.8),
which ended in SIGNOFF PASS on both grades with the project's wide-line
decks in sign-off's drc. It misses one target of the project, the grid of
release 1.0, which the ring's move changes.

1 Pads
======

1.1 Pad ring
------------

Every signal pad is a sg13g2_IOPadIn or sg13g2_IOPadOut16mA cell, and every
supply pad a sg13g2_IOPadVdd, IOPadVss, IOPadIOVdd or IOPadIOVss cell. Each
pad cell has a bond pad of its own (bondpad_70x70, 70 um square) placed
outside it, whose instance is named IO_BOND followed by the pad instance.
Coordinates are given in um from the lower left corner of the die, which
includes the seal ring. The pads of each edge are numbered in the order of the
interface description, which runs from north to south on the west and east
edges and from west to east on the north and south edges.

1.2 Pad list
------------

The table below gives every pad with the centre of its bond pad. It was
printed by ``scripts/pad_table.tcl`` from the final DEF of run 4. The script
finds each bond pad by its cell, the pad cell by the bond pad's name and the
port by the net that the bond pad joins. The final DEF of the layout before
run 4 gives the same table.

===== === ===================== ================ =========== ====== ======
Edge  No. Instance              Port             Kind        x (um) y (um)
===== === ===================== ================ =========== ====== ======
West  1   u_pad_smp_clk         smp_clk          input       105.0  2351.0
West  2   u_pad_iovdd_west_0    IOVDD            I/O supply  105.0  2261.0
West  3   u_pad_smp_in_frame    smp_in_frame     input       105.0  2171.0
West  4   u_pad_smp_in_valid    smp_in_valid     input       105.0  2081.0
West  5   u_pad_smp_in_data_0   smp_in_data[0]   input       105.0  1991.0
West  6   u_pad_smp_in_data_1   smp_in_data[1]   input       105.0  1901.0
West  7   u_pad_smp_in_data_2   smp_in_data[2]   input       105.0  1811.0
West  8   u_pad_smp_in_data_3   smp_in_data[3]   input       105.0  1721.0
West  9   u_pad_smp_in_data_4   smp_in_data[4]   input       105.0  1631.0
West  10  u_pad_smp_in_data_5   smp_in_data[5]   input       105.0  1540.0
West  11  u_pad_smp_in_data_6   smp_in_data[6]   input       105.0  1450.0
West  12  u_pad_smp_in_data_7   smp_in_data[7]   input       105.0  1360.0
West  13  u_pad_iovss_west_0    IOVSS            I/O supply  105.0  1270.0
West  14  u_pad_iovdd_west_1    IOVDD            I/O supply  105.0  1180.0
West  15  u_pad_smp_in_data_8   smp_in_data[8]   input       105.0  1090.0
West  16  u_pad_smp_in_data_9   smp_in_data[9]   input       105.0  1000.0
West  17  u_pad_smp_in_data_10  smp_in_data[10]  input       105.0  910.0
West  18  u_pad_smp_in_data_11  smp_in_data[11]  input       105.0  820.0
West  19  u_pad_smp_in_data_12  smp_in_data[12]  input       105.0  730.0
West  20  u_pad_smp_in_data_13  smp_in_data[13]  input       105.0  640.0
West  21  u_pad_smp_in_data_14  smp_in_data[14]  input       105.0  550.0
West  22  u_pad_smp_in_data_15  smp_in_data[15]  input       105.0  460.0
West  23  u_pad_iovss_west_1    IOVSS            I/O supply  105.0  370.0
North 1   u_pad_iovdd_north_0   IOVDD            I/O supply  370.0  2616.0
North 2   u_pad_smp_out_valid   smp_out_valid    output      460.0  2616.0
North 3   u_pad_smp_out_data_0  smp_out_data[0]  output      550.0  2616.0
North 4   u_pad_smp_out_data_1  smp_out_data[1]  output      640.0  2616.0
North 5   u_pad_smp_out_data_2  smp_out_data[2]  output      730.0  2616.0
North 6   u_pad_smp_out_data_3  smp_out_data[3]  output      820.0  2616.0
North 7   u_pad_smp_out_data_4  smp_out_data[4]  output      910.0  2616.0
North 8   u_pad_iovss_north_0   IOVSS            I/O supply  1000.0 2616.0
North 9   u_pad_smp_out_data_5  smp_out_data[5]  output      1090.0 2616.0
North 10  u_pad_smp_out_data_6  smp_out_data[6]  output      1180.0 2616.0
North 11  u_pad_smp_out_data_7  smp_out_data[7]  output      1270.0 2616.0
North 12  u_pad_smp_out_data_8  smp_out_data[8]  output      1360.0 2616.0
North 13  u_pad_smp_out_data_9  smp_out_data[9]  output      1450.0 2616.0
North 14  u_pad_iovdd_north_1   IOVDD            I/O supply  1540.0 2616.0
North 15  u_pad_iovss_north_1   IOVSS            I/O supply  1631.0 2616.0
North 16  u_pad_smp_out_data_10 smp_out_data[10] output      1721.0 2616.0
North 17  u_pad_smp_out_data_11 smp_out_data[11] output      1811.0 2616.0
North 18  u_pad_smp_out_data_12 smp_out_data[12] output      1901.0 2616.0
North 19  u_pad_smp_out_data_13 smp_out_data[13] output      1991.0 2616.0
North 20  u_pad_smp_out_data_14 smp_out_data[14] output      2081.0 2616.0
North 21  u_pad_smp_out_data_15 smp_out_data[15] output      2171.0 2616.0
North 22  u_pad_iovdd_north_2   IOVDD            I/O supply  2261.0 2616.0
North 23  u_pad_iovss_north_2   IOVSS            I/O supply  2351.0 2616.0
East  1   u_pad_vdd_east_0      VDD              core supply 2616.0 2306.0
East  2   u_pad_vss_east_0      VSS              core supply 2616.0 2171.0
East  3   u_pad_ring_clk        ring_clk         input       2616.0 2036.0
East  4   u_pad_ring_rst_n      ring_rst_n       input       2616.0 1901.0
East  5   u_pad_ring_sel_n      ring_sel_n       input       2616.0 1766.0
East  6   u_pad_vdd_east_1      VDD              core supply 2616.0 1631.0
East  7   u_pad_clk             clk              input       2616.0 1495.0
East  8   u_pad_vss_east_1      VSS              core supply 2616.0 1360.0
East  9   u_pad_rst_n           rst_n            input       2616.0 1225.0
East  10  u_pad_smp_rst_n       smp_rst_n        input       2616.0 1090.0
East  11  u_pad_vdd_east_2      VDD              core supply 2616.0 955.0
East  12  u_pad_ring_din        ring_din         input       2616.0 820.0
East  13  u_pad_ring_dout       ring_dout        output      2616.0 685.0
East  14  u_pad_ring_irq        ring_irq         output      2616.0 550.0
East  15  u_pad_vss_east_2      VSS              core supply 2616.0 415.0
South 1   u_pad_vdd_south_0     VDD              core supply 407.0  105.0
South 2   u_pad_vss_south_0     VSS              core supply 534.0  105.0
South 3   u_pad_test_mode       test_mode        input       661.0  105.0
South 4   u_pad_scan_en         scan_en          input       788.0  105.0
South 5   u_pad_scan_in_0       scan_in[0]       input       915.0  105.0
South 6   u_pad_scan_in_1       scan_in[1]       input       1042.0 105.0
South 7   u_pad_scan_in_2       scan_in[2]       input       1170.0 105.0
South 8   u_pad_scan_in_3       scan_in[3]       input       1297.0 105.0
South 9   u_pad_vdd_south_1     VDD              core supply 1424.0 105.0
South 10  u_pad_vss_south_1     VSS              core supply 1551.0 105.0
South 11  u_pad_scan_out_0      scan_out[0]      output      1678.0 105.0
South 12  u_pad_scan_out_1      scan_out[1]      output      1805.0 105.0
South 13  u_pad_scan_out_2      scan_out[2]      output      1932.0 105.0
South 14  u_pad_scan_out_3      scan_out[3]      output      2060.0 105.0
South 15  u_pad_vdd_south_2     VDD              core supply 2187.0 105.0
South 16  u_pad_vss_south_2     VSS              core supply 2314.0 105.0
===== === ===================== ================ =========== ====== ======

The table is made again from the final DEF by ``make pad-table``.

2 Board connection
==================

2.1 Clocks
----------

The three clocks are independent, and the board may derive them from unrelated
sources. clk must run at no less than 10 MHz and no faster than the core clock
of the part's grade, given below, and at 93 MHz or more for a step in every
24 kHz frame. It is the only clock in scan test. smp_clk runs at 24.576 MHz,
1,024 clocks to a 24 kHz frame, and ring_clk at 10 MHz or less. Every input is
sampled, and every output launched, on the rising edge of its clock.

The core clock of each grade is given below. The two grades are one die, with
the same pads, pin timing and supplies, and they differ only in the core
clock at which the part is signed off and tested.

========= ============== ========= ======== ================= ================
Grade     Configuration  Frequency Period   Setup uncertainty Hold uncertainty
========= ============== ========= ======== ================= ================
standard  busia_anc      115 MHz   8.695 ns 0.26 ns           0.05 ns
fast      busia_anc_130  130 MHz   7.692 ns 0.26 ns           0.05 ns
========= ============== ========= ======== ================= ================

2.2 Pin timing
--------------

The budgets at the pins are those of the specification, and the table below
states them as the board sees them. An input must be valid at the latest at
the given time after the rising edge of its clock and stay unchanged until the
hold time after the next rising edge. An output is valid at the latest at the
given time after the rising edge that launches it and stays unchanged until
after the next rising edge, at which the board samples it. The sample bus
comprises smp_in_frame, smp_in_valid, smp_in_data, smp_out_valid and
smp_out_data, and the ring ring_sel_n, ring_din, ring_dout and ring_irq. In
the shift mode every port is timed against clk.

================= =========== ========== =========== =========== ============
Interface         Clock       Period     Input valid Input hold  Output valid
================= =========== ========== =========== =========== ============
Sample bus        smp_clk     40.69 ns   26.4 ns     2.0 ns      14.29 ns
Register ring     ring_clk    100 ns     40 ns       0 ns        60 ns
Scan shift        clk         40 ns      16 ns       0 ns        24 ns
================= =========== ========== =========== =========== ============

Run 4 meets the budgets with the margins below, at the slow corner for setup
and at the fast corner for hold, with the 10 pF load of section 3 on every
output.

=================================== ============ ======================================
Path                                Slack        Run 4 report
=================================== ============ ======================================
Sample outputs, latest              +6.794 ns    func, slow, smp_out_valid valid 7.236 ns
                                                 after smp_clk
Sample outputs, earliest change     +2.283 ns    func, fast, smp_out_data[10]
Ring outputs, latest                +51.983 ns   func, slow, ring_irq
Scan outputs, latest                +12.708 ns   shift, slow, scan_out[3]
=================================== ============ ======================================

The resets are asynchronous to every clock, and test_mode is static. test_mode
and scan_en must be held low in the application. In revision 1.1 each scan
output passes an AND gate opened by scan_en, so it stays low in the
application. In release 1.0 they follow the last register of each chain in
the application too and toggle, so a board for both releases leaves them
unconnected.

3 Output pads and the board load
================================

Every output uses sg13g2_IOPadOut16mA, and every output drives a board load of
up to 10 pF. The kit's slow-corner IO Liberty (1.08 V core, 3.0 V I/O, 125 C)
rates the pad's outside pin for 2.095 pF and, by the library's default, for a
1.2 ns edge. The typical and fast corners rate it for 4.213 pF and 6.496 pF,
so no corner covers 10 pF. The pad's delay and edge tables reach 15 pF, and
the slow corner gives the figures below into 10 pF, interpolated between the
tables' 9 pF and 12 pF points. Edges are measured from 10% to 90%.

=========================== =========== =========== =========== ===========
Edge at the pad's core pin  Rise delay  Fall delay  Rising edge Falling edge
=========================== =========== =========== =========== ===========
0.1 ns                      4.27 ns     4.05 ns     3.75 ns     3.55 ns
0.64 ns                     4.52 ns     4.09 ns     3.75 ns     3.55 ns
=========================== =========== =========== =========== ===========

Sign-off of run 4 found the same at every one of the 23 outputs. Each pad's
outside pin carries 10.0 pF against its 2.095 pF limit and a rising edge of
3.749 ns against 1.2 ns. On the worst output paths that its report lists, the
pad delays lie between 4.56 ns and 4.75 ns with the 5% late derate. The lines
below are taken from its reports of the func mode at the slow corner.

.. code-block:: text

   Pin                                        Limit         Cap       Slack
   u_pad_ring_dout/pad                  2095.279785 10000.000000 -7904.720215 (VIOLATED)

   Pin                                        Limit        Slew       Slack
   u_pad_scan_out_3/pad                    1.200000    3.748693   -2.548693 (VIOLATED)

   Fanout       Cap      Slew     Delay      Time   Description
        2 10000.0000    3.7486    4.6359    7.2359 ^ u_pad_smp_out_valid/pad (sg13g2_IOPadOut16mA)

These violations are the listed exception of DR-9 (Busia-ANC design review,
section 1). The sign-off configuration lists the outside pin of every output
pad under ``[[timing.macro_pin]]`` with that reason. Sign-off then holds the
load at those pins to the range of the pad's tables instead of the kit's
limit and, as its report of run 4 notes, does not judge their edge
(``23 listed pad pins face the board: their load is held to their delay
tables' range, and their slew is not judged``). The board section of
``constraints/environment.sdc`` sets the load and the limits of the output
ports, which sign-off does judge, as given below.

=========================================== ====================================
Constraint                                  Reason
=========================================== ====================================
``set_load 10.0 [all_outputs]``             the specification's board load
``set_max_capacitance 15.0 [all_outputs]``  the range of the pad's delay tables
``set_max_transition 4.0 [all_outputs]``    covers the 3.75 ns edge into 10 pF
=========================================== ====================================

The board must therefore keep each output's load at or below 10 pF and accept
an edge of about 3.8 ns. The pad is not rated for that load, so its
reliability there rests on the kit's tables alone (section 9).

4 Supplies and power
====================

4.1 Supplies
------------

The core supply feeds the standard cells, the SRAMs and the core side of
every pad, and the I/O supply feeds the pad drivers and receivers. The pads
and voltages are given below. The ranges are those of the kit's slow and fast
corners.

======= ============ ====================== ======== ==================
Supply  Net          Pads                   Typical  Range
======= ============ ====================== ======== ==================
Core    VDD          6 (east 3, south 3)    1.20 V   1.08 V to 1.32 V
Core    VSS          6 (east 3, south 3)    0 V
I/O     IOVDD        5 (west 2, north 3)    3.3 V    3.0 V to 3.6 V
I/O     IOVSS        5 (west 2, north 3)    0 V
======= ============ ====================== ======== ==================

The core ring joins all six VDD and all six VSS pads, so the pads of one net
share its current. The west and north edges carry no core supply pad.

4.2 Power
---------

Sign-off measures the power at the typical corner (1.20 V, 25 C) from the
activity of a testbench run on the routed netlist, over a window that each run
prints. The table below gives each mode and workload.

====== ============================================ ============================ ========= ========= =====
Mode   Workload                                     Window                       Power     Macros    Run
====== ============================================ ============================ ========= ========= =====
bist   BIST march on all ten macros, the power      4,000 core cycles inside     79.38 mW  67.86 mW  4
       virus                                        the march
func   steady-state step of the 140-frame case,     one step after 140 frames,   47.79 mW  14.72 mW  4
       full-scale noise, adapting every frame       31.69 us
func   testbench workload run from cleared          its last step                36.2 mW             2
       memories, 12 frames
shift  scan shift run, measured by ``make           the whole run, 9,353 cycles  52.0 mW   11.9 mW   4
       shift-power`` on the routed netlist          of 40 ns
====== ============================================ ============================ ========= ========= =====

In release 1.1 the virus draws 80.58 mW (run 6), 1.20 mW more than in run 4,
and the steady-state step 48.80 mW, 1.01 mW more. Release 1.3 draws 78.95 mW
in the virus and 46.52 mW in the steady-state step (run 8), and release 1.4
79.16 mW and 47.03 mW (run 9), both within release 1.0's figures. The clock
network takes 6.094 mW of the steady-state step in run 4 (12.8%, ``make
clock-power``), 7.337 mW in run 6 (15.1%) and 7.008 mW in run 9 (15.0%).

The power of each grade of release 1.8 at the typical corner is given below,
from run 13. The fast grade's figures are measured with the testbench's
clock at 7.692 ns.

========= ======= ============================ ============================
Grade     clk     Virus                        Steady-state step
========= ======= ============================ ============================
standard  115 MHz 79.28 mW                     46.81 mW
fast      130 MHz 89.61 mW                     52.88 mW
========= ======= ============================ ============================

The standard grade must stay within release 1.0's 79.38 mW and 47.79 mW.
The fast grade's virus had been estimated at about 89 mW before the layout
was made, and its static drop is held to the specification's limit at its
own virus power. A board for fast parts must supply that grade's current.

Leakage is 0.014 mW of the virus figure, and the pads' core side 0.05 mW. The
static drop of run 4 at the virus power is 5.98 mV (0.498%) on VDD and
5.05 mV (0.421%) on VSS, both at FX0 in the northwest, against the
specification's 1.6% at that power. The steady-state step drops 3.99 mV
(0.332%) and 3.14 mV (0.262%), in the central band.

4.3 Current per core supply pad
-------------------------------

Each core supply net carries the whole core current, 79.38 mW at 1.20 V or
66.1 mA at the virus power, which is 11.03 mA for each of its six pads on
average. The pads do not share it equally. The table below gives each pad's
current at the typical corner, from the static drop analyses of run 4 and
run 9 with ideal supplies at the pads, as ``make ir-maps`` summarised them
for both workloads.

=================== ============ ============ ============ ============
Pad                 Virus        Step         Virus        Step
                    (run 4)      (run 4)      (run 9)      (run 9)
=================== ============ ============ ============ ============
u_pad_vdd_east_0    13.30 mA     7.04 mA      13.05 mA     7.65 mA
u_pad_vdd_east_1    11.85 mA     7.11 mA      11.88 mA     7.26 mA
u_pad_vdd_east_2    7.82 mA      5.08 mA      7.88 mA      4.78 mA
u_pad_vdd_south_0   15.73 mA     9.39 mA      15.63 mA     9.34 mA
u_pad_vdd_south_1   9.29 mA      5.95 mA      9.31 mA      5.63 mA
u_pad_vdd_south_2   8.12 mA      4.75 mA      8.17 mA      4.46 mA
u_pad_vss_east_0    17.58 mA     9.40 mA      17.25 mA     10.19 mA
u_pad_vss_east_1    15.81 mA     10.18 mA     15.93 mA     9.88 mA
u_pad_vss_east_2    8.31 mA      5.00 mA      8.36 mA      4.66 mA
u_pad_vss_south_0   14.71 mA     8.77 mA      14.62 mA     8.73 mA
u_pad_vss_south_1   6.41 mA      4.04 mA      6.43 mA      3.84 mA
u_pad_vss_south_2   3.29 mA      1.92 mA      3.31 mA      1.81 mA
=================== ============ ============ ============ ============

In run 4 the VDD pads add up to 66.11 mA and the VSS pads to 66.12 mA at the
virus power, which matches the cell power of the run (66.11 mA), and in run 9
both add up to 65.91 mA. The most loaded pads are u_pad_vss_east_0 (17.58 mA
in run 4, 17.25 mA in run 9) and u_pad_vdd_south_0 (15.73 mA and 15.63 mA).

5 Clocks, resets and start-up
=============================

5.1 Resets
----------

Each clock domain has its own active-low reset pin (rst_n, smp_rst_n and
ring_rst_n), which is asserted asynchronously and released through a
synchronizer in its own domain. A reset must be held low for at least 500 ns
and for at least five ring_clk periods, and smp_rst_n for at least 16 clk
periods, alone or together with the others, with all three clocks running,
because every crossing is cleared through the synchronizers of both of its
domains (Busia-ANC road-noise controller, section 6.2). A reset of one domain
alone leaves the other domains running.

5.2 Start-up
------------

The order below gives a controller that adapts from its first frame.

1. Hold rst_n, smp_rst_n and ring_rst_n low for at least 500 ns and for at
   least five ring_clk periods, and smp_rst_n for at least 16 clk periods,
   with all three clocks running, then release them in any order.
2. Poll STATUS through the ring until an answer without NRDY shows core ready
   (bit 0) set. The clear sweep takes 512 core cycles (4.5 us at 115 MHz,
   3.9 us at 130 MHz) after rst_n is released, and until it ends the ring
   answers NRDY to every command.
3. Write MU_W, MU_C, MU_X, G_MIN, G_MAX, G_STEP and LAMBDA. A path model may
   be loaded into PM and XU through WIN_ADDR and WIN_DATA while CTRL is zero.
4. Write CTRL to enable adaptation and the probe.
5. Start sending frames. The first accepted frame after a core reset is frame
   0. The slot of its mark sends zero, and each later slot carries the
   anti-noise of the previous frame.

6 Register ring use
===================

The answer to a command is shifted out during the next ring frame. Start the
next frame's first shift edge on the eighth ring_clk edge after the edge that
ended the frame, or later, so that a register access has completed. A
memory-window access can wait for up to one step (3,636 core cycles, 31.6 us
at 115 MHz). A frame that starts before its predecessor's command has completed
returns BUSY, and its own command is ignored and must be sent again. While the
core is in reset, clearing its memories or running BIST, the ring answers NRDY
to every command and passes none of them on.

In a chain of parts, ring_dout of one part feeds ring_din of the next, and the
host shifts 32 bits for each part while ring_sel_n is low. ring_irq is high
while any FLAGS bit whose IRQ_EN bit is set is set.

Software tells the revisions apart by the ID register. Releases 1.0 and 1.1
read 24'hA4C001, and releases 1.2 to 1.8 read 24'hA4C002, which adds FLAGS[4]
GAIN_LIMIT and its enable IRQ_EN[4] (Busia-ANC interface, section 4.3). A
driver for both IDs should enable bit 4 of IRQ_EN only after it has read
24'hA4C002, although a write of that bit is ignored by 1.0 and 1.1.

Releases 1.2 to 1.8 read the same ID because they have the same register map
and interface. Release 1.2 makes the function with spare cells on the layout of
1.1, and releases 1.3 and 1.4 have it in all layers. Release 1.4 also ends the
statistics update 4 core cycles later than release 1.3, 221 cycles after the
step, because its gain update takes one more phase a speaker (Busia-ANC
interface, section 4.4). At LANES = 6 the update ends 3,866 core cycles (33.6
us) after a frame's last word, 984.9 cycles before the testbench reads FLAGS.
With frames at the real rate, the next step of the testbench's workload run
starts 935.1 cycles after the update ends. Software that reads PE, PF, GAIN or
GAIN_LIMIT once a frame must leave at least 33.6 us after the frame's last word
to see that frame's values, which covers the 29.7 us of the fast grade as well.
Release 1.6 also mends two outcomes at a step start: a step whose frame is
being read when a sample reset starts runs on that frame's words, and a step
takes CTRL whole (Busia-ANC interface, sections 3 and 5). Software that writes
CTRL while frames run need not wait for a step's end from release 1.6 on.
Releases 1.7 and 1.8 change only the layout. Both grades of a release are one
die and read the same ID, so software cannot tell them apart by it, nor
releases 1.5 to 1.8 from one another.

7 Test
======

7.1 Scan
--------

Every register is in one of four scan chains, which run from scan_in[i] to
scan_out[i], except the spare flops, which are in no chain (section 8).
test_mode = 1 selects the test configuration. In it the test clock muxes drive
the sample and ring domains from clk, and the reset pins clear their domains
directly, bypassing the reset synchronizers. scan_en = 1 selects shift and
also enables every clock gate, the 12 gates of the register unit that release
1.3 adds included (Busia-ANC road-noise controller, section 6.1), so every
register shifts on clk. Chains are shifted on the rising edge of clk at
the shift mode's 40 ns period (25 MHz) at both grades, and capture runs with
scan_en low on the same clock.

Each chain keeps the registers of one clock branch (the registers behind one
clock gate) together, and a lock-up latch joins every change of branch or
clock domain. The chain lengths and lock-up latches of release 1.4 are given
below, as the header of run 9's chain order gives them, beside release 1.3's
(run 8). FLAGS[4] and IRQ_EN[4] are in the chains, and the registers that
release 1.4 adds to the statistics unit as well, so the 7,396 registers make
four chains of 1,849.

====== ============ ============= =========== =============== ===============
Chain  Input pad    Output pad    Registers   Lock-up latches Lock-up latches
                                  (run 9)     (run 9)         (run 8)
====== ============ ============= =========== =============== ===============
0      scan_in[0]   scan_out[0]   1,849       35              46
1      scan_in[1]   scan_out[1]   1,849       64              31
2      scan_in[2]   scan_out[2]   1,849       38              44
3      scan_in[3]   scan_out[3]   1,849       41              57
====== ============ ============= =========== =============== ===============

Release 1.3 (run 8) had four chains of 1,832 registers. Releases 1.0 (run 4)
and 1.1 (run 6) had 1,832, 1,831, 1,832 and 1,831 registers with 4 and 166
lock-up latches, and release 1.2 has the chains of 1.1, with its two new
registers in no chain.

A lock-up latch is clocked by the clock of the register before it and is open
while that clock is low. It passes the bit half a cycle later and adds no
shift cycle, so 1,849 shift cycles load every chain of release 1.4. The chain
order of the final layout is the view ``busia_anc_scan_chains.txt`` of section
8, one element a line in shift order with its chain, its position from the
scan input, its kind (register or lockup), its instance and its clock domain.
Its header gives each chain's counts. ``make scan-shift`` takes the chain
lengths from it and simulates the shift through all four chains of the routed
netlist. In run 4 it loaded, captured and unloaded every chain in 9,353 cycles
of 40 ns without a wrong bit (``SCAN SHIFT PASS``), and in run 6 it did the
same on the reordered chains with their 166 lock-up latches. In run 8 it ran
on four chains of 1,832 with 178 lock-up latches, after the failed sign-off
(Busia-ANC runs, Run 8: release 1.3, section 2). In run 9 it loaded, captured
and unloaded the four chains of 1,849 in 9,438 cycles of 40 ns without a wrong
bit.

7.2 Memory BIST
---------------

A part is tested with the scan chains at 25 MHz whatever its grade, and
with the memory BIST at speed in the bist mode, at 130 MHz for the fast grade
and at 115 MHz for the standard grade. The memory BIST runs March C- on all
ten macros at once at that clock. It is started by writing 1 to bit 0 of the
BIST register (0x0C) through the ring, and the start takes effect as
described below (Busia-ANC interface, section 5).

* Core-ready drops at once. A step that is running completes and its output
  is pushed. Frames in the input FIFO, and frames that arrive during the run,
  are discarded, and their slots send zero.
* The march takes 5,120 core cycles and is followed by the clear sweep of 512
  cycles, about 49 us in all at 115 MHz and 43 us at 130 MHz. The testbench
  reads NRDY 5,120 cycles after the start frame and core ready 5,832 cycles
  after it.
* The ring answers NRDY to every command until the sweep ends.
* The sweep clears every memory, so a path model must be loaded again, and the
  next accepted frame is frame 0 with the probe and statistics in their reset
  state.

The end of a run is seen as the first ring answer without NRDY, or as ring_irq
when bit 3 of IRQ_EN is set. FLAGS bit 3 (BIST_DONE) is then set, and bits 9
to 0 of the BIST register name the failed macros, with REF at bit 0 followed
by CF0, CF1, FX0, FX1, FX2, FX3, PM, XU and PH at bit 9 (Busia-ANC interface,
section 4.3). A register that reads zero means that every macro passed.

The testbench's bist run prints the window that sign-off takes as the power
virus, which lies inside the march. In run 4, and again in run 9, it ran
from 58,957 ns to 93,737 ns of the run, or 4,000 core cycles.

8 Hand-off views
================

``make views`` writes the views below from the final layout into
``build/busia_anc/views/``. The layout, netlists and parasitics serve both
grades, and the constraints and timing models are written for each, named
after its sign-off configuration. ``make check-views SIGNOFF_WNS=<ns>
SIGNOFF_WNS_130=<ns>`` reads them back against each grade's setup figure at
sign-off. The timing models are of the func mode, made with the constraints'
10 pF output load and without a driving cell on the inputs, so that the level
above sets its own drive.

======================================= ====================================== =====================
File                                    Content                                Corner or mode
======================================= ====================================== =====================
``busia_anc.gds``                       layout with seal ring and metal fill
``busia_anc.lef``                       abstract with the die outline, the 77
                                        bond-pad pins and obstructions
``busia_anc_slow_1p08V_125C.lib``       timing model, standard grade           slow, 1.08 V, 125 C
``busia_anc_typ_1p20V_25C.lib``         timing model, standard grade           typical, 1.20 V, 25 C
``busia_anc_fast_1p32V_m40C.lib``       timing model, standard grade           fast, 1.32 V, -40 C
``busia_anc_130_slow_1p08V_125C.lib``   timing model, fast grade               slow, 1.08 V, 125 C
``busia_anc_130_typ_1p20V_25C.lib``     timing model, fast grade               typical, 1.20 V, 25 C
``busia_anc_130_fast_1p32V_m40C.lib``   timing model, fast grade               fast, 1.32 V, -40 C
``busia_anc.v``                         netlist for simulation, without
                                        supply pins and physical cells
``busia_anc_lvs.v``                     netlist with supply pins and physical
                                        cells, for LVS
``busia_anc_slow_1p08V_125C.spef``      parasitics, capacitance times 1.12     slow
``busia_anc_typ_1p20V_25C.spef``        parasitics, nominal                    typical
``busia_anc_fast_1p32V_m40C.spef``      parasitics, capacitance times 0.88     fast
``busia_anc_func.sdc``                  constraints, standard grade            func
``busia_anc_shift.sdc``                 constraints, standard grade            shift
``busia_anc_bist.sdc``                  constraints, standard grade            bist
``busia_anc_130_func.sdc``              constraints, fast grade                func
``busia_anc_130_shift.sdc``             constraints, fast grade                shift
``busia_anc_130_bist.sdc``              constraints, fast grade                bist
``busia_anc_spares.txt``                spare map, from 1.1
``busia_anc_scan_chains.txt``           scan chain order, from 1.1
``files.txt``                           size of every view
======================================= ====================================== =====================

The fast grade's constraints differ from the standard grade's in the period
of clk and in the bound of the crossings, which is one core period
(Busia-ANC road-noise controller, section 6.5). The shift constraints of
the two grades are the same.

Run 6 wrote every view of the standard grade. Its GDS takes 120.7 MB, each SPEF about
57 MB, the spare map 0.3 MB and the chain order 0.8 MB.

The spare map lists every spare cell of the final database, found by its
name prefix ``spare_``, one a line. A metal-only change starts from it. Its
columns are given below.

=============== ===============================================================
Column          Content
=============== ===============================================================
group           group (g000 onward), or region (r00 onward) for a spare
                clock gate and its tie cell
type            nand2, nor2, inv, mux2, a21oi, o21ai, xor2, buf4, flop, tie or
                gate
instance        instance name
master          cell
x_um, y_um      centre of the cell in um from the die's lower left corner
orient          orientation
clock_net       net at the CLK pin (flops and gates), else -
gated_net       net at a spare gate's GCLK pin, which clocks its eight flops,
                else -
=============== ===============================================================

Every input of a spare is tied low through a tie cell of its group, so a spare
flop's reset is held asserted, and every output is open. A spare gate's CLK
is on the clk tree and its enables are tied low. ``make views`` fails when the
spare stage's own map and the final database differ in any spare.

``make check-outline`` lists the die, the pad ring, the bond pads, the macros,
the abstract's pin shapes and the supply grid (rings, straps and via stacks,
without the cell rails) from the final DEF and the abstract, and compares the
listing with that of release 1.0's final database. ``make check-outline-fault``
moves FX0 by half a micron in a copy of the final DEF and must see the
comparison fail on its line.

Release 1.2 is a metal-only change of release 1.1 (specification, section
12). At its commit, ``make eco`` writes its views into
``build/busia_anc_eco/views/`` with the same names and content as above, from
the changed database, and two more, listed below.

=============================== ==============================================
File                            Content
=============================== ==============================================
``busia_anc_changes.txt``       change list: each spare cell used, with its
                                group, function, output signal and pins, and
                                each functional net cut or extended
``busia_anc_mask_changes.txt``  mask change list: every GDS layer that
                                differs from release 1.1's GDS, with its
                                number, the area of the difference and its
                                polygon count
=============================== ==============================================

Only the masks of that list differ between release 1.1 and revision 1.2. In
run 7 they are Metal2 to Metal5 and Via1 to Via4, the metals with their fill,
and every other layer equals release 1.1's GDS. A 1.1
wafer lot held before metal can take revision 1.2 from those masks alone. The
spare map of the change's build folder (``spare_map.txt``) gives each spare's
use as ``used:<signal>`` or ``free``, for the next change.

9 Open items
============

The items below are open for integration.

* The output pads drive 10 pF beyond their 2.095 pF rating at the slow corner
  (section 3). Their delay and edge into that load come from the kit's tables
  and were not confirmed by a circuit simulation of the pad, and the pad's
  reliability at that load is not stated by the kit.
* The I/O supply is not analysed. Sign-off leaves the pads' own current out
  of the power and drop figures, so the current of IOVDD, which charges the
  board loads, is not measured.
* The power of the shift mode is the project's own measurement (``make
  shift-power``), since the sign-off power check runs the testbench, and its
  drop was not solved. Without the pads it draws 35.2 mW, below the virus.
* The virus power of releases 1.1 and 1.2 (80.58 mW and 80.66 mW) is above
  release 1.0's 79.38 mW. Release 1.3 brings it back to 78.95 mW, and
  release 1.4 draws 79.16 mW (run 9), 0.22 mW below the limit, about the
  0.25 mW by which layouts of one netlist have differed.
  The standard grade draws 79.21 mW in release 1.5 (run 10), 79.07 mW
  in release 1.6 (run 11), 79.10 mW in release 1.7 (run 12) and 79.28 mW
  in release 1.8 (run 13), 0.10 mW below the limit, on layouts closed at
  7.692 ns.
* Release 1.3 is not signed off, on clock slew (168.43 ps against 150 ps at
  8 of the 7,506 register clock pins, Busia-ANC runs, Run 8: release 1.3,
  section 7). Release 1.4 is, with 89.651 ps at the worst of 7,574 register
  clock pins in run 9.
* The tree buffers behind the spare clock gates carry no clock, and the ECO
  stage makes them as weak as data cells (up to 0.839 ns of slew at the slow
  corner on run 8's layout). A metal-only change that opens a spare gate has
  to size that gate's branch again before it clocks registers (Busia-ANC
  design review, CL-27).
* The statistics update follows the step, outside the step's limit of 4,791
  core cycles. A step of more than about 4,560 cycles, which that limit
  allows, would end its update after the next frame's last word and delay
  the next step (Busia-ANC road-noise controller, section 3.8). At LANES = 6
  a step takes 3,636 cycles.
* The figures of section 2.2 are those of run 4 and have not been measured
  on the layouts of releases 1.1 to 1.8. The port budgets are the same at
  both grades.
