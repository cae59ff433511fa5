# ------------------------------------------------------------------------------
# eco_hook.tcl   Router options of the ECO stage
# ------------------------------------------------------------------------------

# The router's hold repair also pads ends that meet the margin narrowly, for
# coupling and variation that sign-off does not add. Here only ends that miss
# the margin get cells.
lappend hold_options -hold_missed_only
