# ------------------------------------------------------------------------------
# topmetal2.drc   TopMetal2 space beside wide lines, as the kit's rule words it
# ------------------------------------------------------------------------------

# The kit's layout rules (section 5.25, TopMetal2, rule TM2.bR) ask for 5.0 um
# of space between two TopMetal2 lines when at least one of them is wider
# than 5.0 um and they run side by side for more than 50.0 um. The kit's own
# deck measures a line against the wide parts of TopMetal2, and a wide
# neighbour stands behind its own copy there, so two wide lines are never
# measured against each other. This deck measures both cases:
#   - a wide line against another wide line, or a notch in one;
#   - any line against a wide line.
# Sign-off runs it beside the kit's deck on the die's GDS; $input, $top_cell
# and $report come from there or from the planted test of checks.mk.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

SPACE_UM = 5.0
WIDE_UM  = 5.0
RUN_UM   = 50.0

topmetal2 = input(134, 0)

# Whatever is left after shrinking by half the width and growing back is at
# least WIDE_UM wide; a line of exactly WIDE_UM vanishes, since the rule asks
# for wider.
wide = topmetal2.sized(-WIDE_UM / 2.0 * 1.um).sized(WIDE_UM / 2.0 * 1.um)

# Edges that face each other over more than RUN_UM count.
longer_run = projection_limits(RUN_UM.um + 1.dbu, nil)

both_wide = wide.space(SPACE_UM.um, longer_run)
one_wide  = topmetal2.sep(wide, SPACE_UM.um, longer_run)
(both_wide + one_wide).output("TM2.bR",
    "TopMetal2 space beside a line wider than #{WIDE_UM} um over a run of more than #{RUN_UM} um is below #{SPACE_UM} um")
