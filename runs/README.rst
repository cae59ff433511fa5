=======================================
Busia-ANC runs
=======================================

1 Run table
===========

Each run below was made with the commit named, at 8 threads. WNS, TNS and
hold are at the last stage reached, at the slow corner for setup and the fast
corner for hold, with 5% OCV. Overflow is that of global routing, and DRC is
the count of markers of the kit's deck at sign-off. Area is the standard-cell
area placed.

===== ========= ============== ========= ======== ========= ========== ====== ============
Run   Commit    Stage reached  WNS (ns)  TNS (ns) Hold (ns) Overflow   DRC    Area (um2)
===== ========= ============== ========= ======== ========= ========== ====== ============
1     e60dfed   placement      +1.080    0        n/a       n/a        n/a    870,538
2     95b8340   sign-off       +1.037    0        +0.061    0          18     811,521
3     9f22203   sign-off       +0.266    0        +0.081    0          0 (a)  814,878
===== ========= ============== ========= ======== ========= ========== ====== ============

(a) Main and density rules. The kit's extra rules find fill shapes below the
minimum width (run 3, section 2).

Run 1 had LANES = 8 and ideal clocks. Run 2 has LANES = 6, and its layout
was built from the working tree of that commit with the clock-tree, routing
and finishing stages that the next commit adds.

2 Records
=========

* Run 1: first synthesis and placement. The choice of LANES.
* Run 2: first full pass and sign-off. The first routed GDS, the first whole
  sign-off run and the choice of the power virus.
* Run 3: layout for sign-off. Its IR maps and the grid.

The figures of the last whole run are in ``signoff.csv``, written by the
sign-off command's --record option.
