# ------------------------------------------------------------------------------
# topmetal2_planted.py   Planted TopMetal2 pairs for the wide-line space rule
# ------------------------------------------------------------------------------

# Run by KLayout in batch (-rd out=FILE.gds -rd list=FILE.txt). Writes a top
# cell busia_anc with upright pairs of TopMetal2 lines, 100 um apart along x,
# and a list of them: name, left and right x in um, and whether the project's
# deck must mark the pair (bad) or leave it clean (good). The pairs stand on
# each side of the rule's three figures: 5.0 um of space, a width over 5.0 um
# and a run over 50.0 um.

import pya

PAIRS = [
    # name              width 1  width 2  space  run    verdict
    ("wide_wide_4.0",    10.0,   10.0,    4.0,  100.0, "bad"),
    ("wide_narrow_4.0",  10.0,    3.0,    4.0,  100.0, "bad"),
    ("wide_wide_4.9",    10.0,   10.0,    4.9,   50.5, "bad"),
    ("narrow_wide_4.0",   2.0,    6.0,    4.0,  100.0, "bad"),
    ("wide_wide_5.0",    10.0,   10.0,    5.0,  100.0, "good"),
    ("wide_narrow_5.0",  10.0,    3.0,    5.0,  100.0, "good"),
    ("wide_wide_run_40", 10.0,   10.0,    4.0,   40.0, "good"),
    ("width_5.0_4.0",     5.0,    5.0,    4.0,  100.0, "good"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("busia_anc")
topmetal2 = layout.layer(134, 0)


def dbu(value):
    return int(round(value / layout.dbu))


with open(list, "w") as listing:
    for index, (name, width_1, width_2, space, run, verdict) in enumerate(PAIRS):
        x = 100.0 * index
        top.shapes(topmetal2).insert(pya.Box(dbu(x), 0, dbu(x + width_1), dbu(run)))
        top.shapes(topmetal2).insert(pya.Box(dbu(x + width_1 + space), 0,
                                             dbu(x + width_1 + space + width_2), dbu(run)))
        listing.write(f"{name} {x:.3f} {x + width_1 + space + width_2:.3f} {verdict}\n")

layout.write(out)
