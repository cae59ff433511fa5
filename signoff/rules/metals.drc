# ------------------------------------------------------------------------------
# metals.drc   Metal1 to Metal5 space beside wide lines, as the kit's rules word it
# ------------------------------------------------------------------------------

# The kit's layout rules (sections 5.16, Metal1, and 5.17, Metal(n)) ask for
# more space beside wide lines:
#   M1.e   0.22 um beside a Metal1 line wider than 0.30 um, run over 1.0 um
#   M1.f   0.60 um beside a Metal1 line wider than 10.0 um, run over 10.0 um
#   Mn.e   0.24 um beside a Metal2 to Metal5 line wider than 0.39 um, run over 1.0 um
#   Mn.f   0.60 um beside a Metal2 to Metal5 line wider than 10.0 um, run over 10.0 um
# As with TopMetal2 (topmetal2.drc), the kit's deck measures a line against
# the wide parts of its layer, where a wide neighbour is shielded by its own
# copy, so it never measures two wide lines against each other. This deck
# measures both: a wide line against another wide line or a notch in one,
# and any line against a wide line. Sign-off runs it beside the kit's deck on
# the die's GDS; $input, $top_cell and $report come from there or from the
# planted test of checks.mk.

source($input, $top_cell)
report("Metal1 to Metal5 space beside wide lines", $report)
deep

# name, GDS layer, space, width that makes a line wide, run (um)
RULES = [
  ["M1.e",  8, 0.22,  0.30,  1.0],
  ["M1.f",  8, 0.60, 10.0,  10.0],
  ["M2.e", 10, 0.24,  0.39,  1.0],
  ["M2.f", 10, 0.60, 10.0,  10.0],
  ["M3.e", 30, 0.24,  0.39,  1.0],
  ["M3.f", 30, 0.60, 10.0,  10.0],
  ["M4.e", 50, 0.24,  0.39,  1.0],
  ["M4.f", 50, 0.60, 10.0,  10.0],
  ["M5.e", 67, 0.24,  0.39,  1.0],
  ["M5.f", 67, 0.60, 10.0,  10.0],
]

RULES.each do |name, gds_layer, space, width, run|
  metal = input(gds_layer, 0)
  # At least the width after shrinking by half of it and growing back; a
  # line of exactly the width vanishes, since each rule asks for wider.
  wide = metal.sized(-width / 2.0 * 1.um).sized(width / 2.0 * 1.um)
  longer_run = projection_limits(run.um + 1.dbu, nil)
  both_wide = wide.space(space.um, longer_run)
  one_wide  = metal.sep(wide, space.um, longer_run)
  (both_wide + one_wide).output(name,
      "Space beside a line wider than #{width} um over a run of more than #{run} um is below #{space} um")
end
