# ------------------------------------------------------------------------------
# wide_space_planted.py   Planted pairs of lines for the wide-line space rules
# ------------------------------------------------------------------------------

# Run by KLayout in batch (-rd out=FILE.gds -rd list=FILE.txt). Writes a top
# cell busia_anc with upright pairs of lines for each rule that the decks
# signoff/rules/topmetal2.drc and metals.drc measure, and a list of them:
# rule, pair, the pair's box in um (x0 y0 x1 y1) and whether the rule must
# mark the pair (bad) or leave it clean (good). The pairs stand on each side
# of the rule's space, width and run, and each rule's pairs have a band of
# their own, so that a marker of one rule in another's band is a stray.

import pya

# rule, GDS layer, space, width that makes a line wide, run (um)
RULES = [
    ("TM2.bR", 134, 5.0, 5.0, 50.0),
    ("M1.e", 8, 0.22, 0.30, 1.0),
    ("M1.f", 8, 0.60, 10.0, 10.0),
    ("M2.e", 10, 0.24, 0.39, 1.0),
    ("M2.f", 10, 0.60, 10.0, 10.0),
    ("M3.e", 30, 0.24, 0.39, 1.0),
    ("M3.f", 30, 0.60, 10.0, 10.0),
    ("M4.e", 50, 0.24, 0.39, 1.0),
    ("M4.f", 50, 0.60, 10.0, 10.0),
    ("M5.e", 67, 0.24, 0.39, 1.0),
    ("M5.f", 67, 0.60, 10.0, 10.0),
]

# The same layer's rules share no line: below the space of a wide-line rule
# stays at least the layer's plain space of the other rule, a line of the
# .e rules stays under 10 um wide and the .f rules' space stays over the
# .e rules' space.


def pairs(space, width, run):
    """(pair, width 1, width 2, space, run, verdict) on each side of the rule."""
    wide = round(width + max(0.1, width * 0.2), 3)
    narrow = round(max(0.2, width / 2.0), 3)
    close = round(space - 0.02, 3)
    longer = round(run * 1.5, 3)
    shorter = round(run * 0.8, 3)
    return [
        ("wide_wide_close", wide, wide, close, longer, "bad"),
        ("wide_narrow_close", wide, narrow, close, longer, "bad"),
        ("narrow_wide_close", narrow, wide, close, longer, "bad"),
        ("wide_wide_at_space", wide, wide, space, longer, "good"),
        ("wide_narrow_at_space", wide, narrow, space, longer, "good"),
        ("wide_wide_short_run", wide, wide, close, shorter, "good"),
        ("at_width_close", width, width, close, longer, "good"),
    ]


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("busia_anc")


def dbu(value):
    return int(round(value / layout.dbu))


band_y = 0.0
with open(list, "w") as listing:
    for rule, gds_layer, space, width, run in RULES:
        layer = layout.layer(gds_layer, 0)
        rows = pairs(space, width, run)
        step = 3.0 * max(w1 + w2 + s for _, w1, w2, s, _, _ in rows)
        height = max(r for _, _, _, _, r, _ in rows)
        for index, (pair, width_1, width_2, gap, length, verdict) in enumerate(rows):
            x = step * index
            top.shapes(layer).insert(pya.Box(dbu(x), dbu(band_y), dbu(x + width_1), dbu(band_y + length)))
            top.shapes(layer).insert(pya.Box(dbu(x + width_1 + gap), dbu(band_y),
                                             dbu(x + width_1 + gap + width_2), dbu(band_y + length)))
            listing.write(f"{rule} {pair} {x:.3f} {band_y:.3f} {x + width_1 + gap + width_2:.3f} "
                          f"{band_y + length:.3f} {verdict}\n")
        band_y += height + 2.0 * step

layout.write(out)
