# ------------------------------------------------------------------------------
# busia_anc_130.toml   Busia-ANC sign-off configuration, fast grade
# ------------------------------------------------------------------------------

# The core clock runs at 130 MHz (7.692 ns) in func and bist. The layout,
# netlist and GDS are the die's, which die.toml names with all else that both
# grades share.
include = ["signoff/busia_anc_130.limits.toml", "signoff/die.toml"]
design  = "designs/busia_anc_130.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.692" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "7.692" }

