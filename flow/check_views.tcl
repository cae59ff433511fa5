# ------------------------------------------------------------------------------
# check_views.tcl   Slow-corner setup timing of the hand-off views
# ------------------------------------------------------------------------------

set design $::env(DESIGN)
set grade  $::env(VIEW_GRADE)
set views  $::env(VIEWS_DIR)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog [file join $views $design.v]
link_design $design
read_spef [file join $views ${design}_slow_1p08V_125C.spef]
read_sdc [file join $views ${grade}_func.sdc]

report_parasitic_annotation

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# The figure is compared as sign-off rounds it, to one unit in its last
# decimal place. Half a unit holds only where both timers reach the same
# value to the last bit: in run 11 the views gave 0.594613 ns for the fast
# grade, sign-off's figures 0.594615 ns and its slack item 0.59462 ns.
set expected $::env(SIGNOFF_WNS)
set decimals [string length [lindex [split $expected .] 1]]
set tolerance [expr {pow(10, -$decimals) + 1e-9}]

set wns [worst_slack -max]
puts [format "views: %s setup WNS func slow %+.6f ns, sign-off %+.${decimals}f ns, difference %+.6f ns" \
    $grade $wns $expected [expr {$wns - $expected}]]

if {abs($wns - $expected) > $tolerance} {
    puts "CHECK VIEWS FAIL: $grade setup WNS differs from sign-off by more than [format %.6f $tolerance] ns"
    exit 1
}
puts "CHECK VIEWS PASS: timing of $grade"
