# ------------------------------------------------------------------------------
# busia_anc.toml   Busia-ANC sign-off configuration, standard grade
# ------------------------------------------------------------------------------

# The core clock runs at 115 MHz (8.695 ns) in func and bist. The layout,
# netlist and GDS are the die's, which die.toml names with all else that both
# grades share.
include = ["signoff/busia_anc.limits.toml", "signoff/die.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "8.695" }

