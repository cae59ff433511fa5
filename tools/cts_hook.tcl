# ------------------------------------------------------------------------------
# cts_hook.tcl   Router options of the core clock tree
# ------------------------------------------------------------------------------

# The tree builder spends skew on data paths unless it is bounded.
lappend tree_options -max_skew $clock_max_skew_ns
