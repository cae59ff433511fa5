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

# The figure is compared as sign-off rounds it, to half a unit in its last
# decimal place.
set expected $::env(SIGNOFF_WNS)
set decimals [string length [lindex [split $expected .] 1]]
set tolerance [expr {0.5 * pow(10, -$decimals) + 1e-9}]

set wns [worst_slack -max]
puts [format "views: %s setup WNS func slow %+.4f ns, sign-off %+.${decimals}f ns, difference %+.4f ns" \
    $grade $wns $expected [expr {$wns - $expected}]]

if {abs($wns - $expected) > $tolerance} {
    puts "CHECK VIEWS FAIL: $grade setup WNS differs from sign-off by more than [format %.4f $tolerance] ns"
    exit 1
}
puts "CHECK VIEWS PASS: timing of $grade"
