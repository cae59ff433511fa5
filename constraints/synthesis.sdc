# ------------------------------------------------------------------------------
# synthesis.sdc   Setup margin of synthesis
# ------------------------------------------------------------------------------

set ::synthesis_margin_ns 0.30
source [file join [file dirname [info script]] busia_anc.sdc]

# Synthesis builds each adder and product only as fast as its clock asks, and
# the layout keeps 0.50 ns of setup at the slow corner for metal-only changes.
# At 7.692 ns the lane multiply left synthesis 0.13 ns to spare and the
# routed layout 0.31 ns, so the core clock gets 0.30 ns more setup
# uncertainty here. At 0.40 ns four unread registers went.
set_clock_uncertainty -setup [expr {0.26 + $::synthesis_margin_ns}] [get_clocks clk]
