=======================================
Busia-ANC runs
=======================================

1 Run table
===========

Each run below was made with the commit named, at 8 threads. WNS, TNS and
hold are sign-off's where the run reached sign-off, else the flow's at the
last stage, at the slow corner for setup and the fast corner for hold, with
5% OCV. Overflow gives the gcells of global routing over the adjusted
capacity and the gcell edges over the physical tracks, which the global-route
stage fails on from run 4. DRC is the count of markers of the kit's deck at
sign-off, and from run 12r of the project's decks as well. Area is the standard-cell area placed.

===== ========= ============== ========= ======== ========= ========== ======= ============
Run   Commit    Stage reached  WNS (ns)  TNS (ns) Hold (ns) Overflow   DRC     Area (um2)
===== ========= ============== ========= ======== ========= ========== ======= ============
1     e60dfed   placement      +1.080    0        n/a       n/a        n/a     870,538
2     95b8340   sign-off       +1.037    0        +0.061    4 / 0      18      811,521
3     9f22203   sign-off       +0.266    0        +0.081    9 / 0      0 (a)   814,878
4a    434988e   sign-off       +0.266    0        +0.081    9 / 0      0       814,880
4     eaf0dc8   sign-off       +1.336    0        +0.081    4 / 0      0       833,258
5     55e4d4c   sign-off       +1.336    0        +0.081    4 / 0      0       833,258
6     1ff01ac   sign-off       +1.451    0        +0.133    6 / 0      0       887,741
7     f34daca   sign-off       +1.451    0        +0.133    6 / 0      0       887,741
7e    f34daca   sign-off       +1.393    0        +0.133    8 / 0      0       887,741
8     727079f   sign-off       +0.442    0        +0.054    9 / 0      0       881,851
9     f4b965a   sign-off       +0.633    0        +0.070    22 / 0     0       885,679
10    38fb8d3   sign-off       +1.578    0        +0.067    18 / 0     0       887,233
10f   38fb8d3   sign-off       +0.575    0        +0.067    18 / 0     0       887,233
11    18a47cc   sign-off       +1.598    0        +0.059    13 / 0     0       884,183
11f   18a47cc   sign-off       +0.595    0        +0.059    13 / 0     0       884,183
12    fc4da4f   sign-off       +1.581    0        +0.044    10 / 0     0       883,979
12f   fc4da4f   sign-off       +0.578    0        +0.044    10 / 0     0       883,979
12r   19f3877   sign-off (b)   n/a       n/a      n/a       10 / 0     2 (b)   n/a
13    acb327d   sign-off       +1.545    0        +0.071    11 / 0     0       880,715
13f   acb327d   sign-off       +0.542    0        +0.071    11 / 0     0       880,715
===== ========= ============== ========= ======== ========= ========== ======= ============

(a) Main and density rules. The kit's extra rules find fill shapes below the
minimum width (run 3, section 2).

(b) Release 1.7 rebuilt from commit 19f3877 at 4 threads, judged by
sign-off's drc alone with the TopMetal2 deck of commit 5a11819, which
marks the core ring's two gaps (TM2.bR). The kit's deck gives no marker
(run 13, section 2.1).

Run 1 had LANES = 8 and ideal clocks. Run 2 has LANES = 6, and its layout
was built from the working tree of that commit with the clock-tree, routing
and finishing stages that the next commit adds. Runs 4a, 4, 5, 6, 7, 8 and 9
were made by ``make signoff`` from a fresh clone with an empty build folder. Run 4a has
the layout of run 3 with the corrected fill. Six trial layouts between runs 4a
and 4 were judged by sign-off's slack check alone (run 4, section 2).
Fifteen trial layouts of revision 1.1 (A to L, with G' and the power attempts
P2 and P3) preceded run 6 (run 6, section 4).
Run 6 is the first with spare cells, whose area the area column includes.
Run 7 rebuilt release 1.1 (row 7) and made the metal-only change of release
1.2 on it (row 7e). The overflow of row 7e is that of a fresh global route
of the changed netlist, since the change routes incrementally. Run 8 is
the first with the RTL clock gates of the register unit and the ECO stage.
It reached sign-off and ended in SIGNOFF FAIL, because clock slew exceeded
150 ps at 8 of the 7,506 register clock pins (run 8, section 7).
Its power attempts and their layouts are given in its record (run 8,
section 4). A first start of run 8 from commit 6cb7494 was stopped in its
GDS stage, after continuous integration had found a spare type beyond reach
on the placed design of that commit (run 8, section 4.6). Run 9 has the split
statistics unit and the clock slew aim held at every stage of the flow. Its
clone stood where sign-off's lock check applies, which run 8's did not, and
it ended in SIGNOFF PASS with the lock compared (run 9, section 1). Nine
attempts (A1 to A5 on the RTL of release 1.3, I1 to I4 on the split unit)
preceded it (run 9, section 6). Run 10 signed off one layout at two core
clocks: row 10 is the standard grade (busia_anc, 8.695 ns) and row 10f the
fast grade (busia_anc_130, 7.692 ns), from the same sign-off command side by
side. Trial D0 and six attempts (A1 to A6) at 7.692 ns preceded it, and
trial A7 followed it (run 10, section 6). Run 11 is the release run of the
mended RTL, rows 11 and 11f as for run 10, from a fresh clone of 18a47cc.
Two layouts of the mended RTL stopped in the flow before it, and seven trial
layouts of the sample clock followed it (run 11, sections 4 and 5).
Run 12 is the release run of release 1.7, rows 12 and 12f as for run 10,
from a fresh clone of fc4da4f. Five trial layouts (T0 to T4) and a first
start from commit d23602b, which passed sign-off on a layout that was not
released, came before it (run 12, section 3.2).

2 Records
=========

* Run 1: first synthesis and placement. The choice of LANES.
* Run 2: first full pass and sign-off. The first routed GDS, the first whole
  sign-off run and the choice of the power virus.
* Run 3: layout for sign-off. Its IR maps and the grid.
* Run 4: closure from an empty build. Run 4a, the setup margin and its
  trials, the clock trees, the south supply pads, routing and IR figures,
  and the whole sign-off.
* Run 5: release 1.0. The release run, its verdict and figures, the views'
  read-back, and what is closed and open.
* Run 6: release 1.1. The release run of the first full-layer revision, its
  figures beside run 4's, the trial layouts of the spare cells, the scan
  order and the clock trees, and the GDS stage's message.
* Run 7: release 1.2. The release run of the first metal-only change and of
  release 1.1 beside it, the change and its mask change list, and the
  figures of both configurations.
* Run 8: release 1.3. The release run of the second full-layer revision, its
  figures beside runs 4 and 7, the power diagnosis of release 1.0 and the
  fold, every power attempt with its figures before and after, and the clock
  slew on which sign-off failed.
* Run 9: release 1.4. The release run, signed off, its figures beside runs 4
  and 8, the diagnosis of run 8's gain update and clock slew, the split of
  the statistics unit, the clock slew fix, every attempt with its figures
  before and after, and the power breakdown of both workloads.
* Run 10: release 1.5. The release run of both grades, with SIGNOFF PASS
  on both, their figures beside run 9's, the diagnosis of release 1.4's RTL
  and flow at 7.692 ns, the fixes in the constraints, the ECO stage and the
  spares, every attempt with its figures before and after, and the power of
  both grades by component.
* Run 11: release 1.6. The release run of the mended RTL, with SIGNOFF PASS
  on both grades, its figures beside run 10's, the two step-start defects
  and their tests, the two flow defects that stopped the first layouts, the
  trials of a branch of its own for the sample output registers, and the
  view check that failed on its own tolerance.
* Run 12: release 1.7. The release run with the sample output registers on
  a clock of their own, with SIGNOFF PASS on both grades, its figures beside
  run 11's, the mend and its trials, the first start that was not
  released, the clock report's new limit and port groups, and the power of
  both grades by component.
* Run 13: release 1.8. The release run with the core ring's rings 5 um
  apart and the project's wide-line decks in sign-off's drc, with SIGNOFF
  PASS on both grades, its figures beside run 12's, release 1.7's GDS
  rebuilt and failing TM2.bR (run 12r), the gap in the kit's deck, and the
  grid of release 1.0 missed.

The figures of the last whole run are in ``signoff.csv``, written by the
sign-off command's --record option. It holds the rows of busia_anc and
busia_anc_130, the two configurations that the tree builds and signs off.
The rows of the retired metal-only configuration (busia_anc-eco) left it
with release 1.4, and run 7's record keeps their figures.
