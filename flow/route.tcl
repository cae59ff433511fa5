# ------------------------------------------------------------------------------
# route.tcl   Detailed routing and antenna repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

load_corners 5_1_grt
set ::clock_tree_built 1
read_constraints
set reports [file join $build_dir reports]
file mkdir $reports

proc count_markers {report} {
    if {![file exists $report]} {
        fail "the router wrote no report $report"
    }
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $reports 5_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes are added only where the router's own repair left a violation, and
# the touched nets are routed again.
set antenna_report [file join $reports 5_route_antennas.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin_pct
    detailed_placement
    global_connect
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set antennas [check_antennas -report_file $antenna_report]
}

# ------------------------------------------------------------------------------
# Clock balance on extracted wires
# ------------------------------------------------------------------------------

# The tree was balanced on estimated wires, which put the leaves 0.16 to
# 0.46 ns earlier than extraction does, unevenly. The branches are balanced
# again on the extracted clock nets, with the rules of the tree stage, and
# the changed clock nets are routed again before any repair. Extracted wires
# also leave clock nets above the slew aim that the estimates kept within
# it, so each round repairs those first.
for {set round 0} {$round < $clock_routed_balance_rounds} {incr round} {
    extract_for_timing 5_2_route
    global_route -start_incremental
    repair_clock_slew "routed clock slew $round"
    set raise [expr {$round < $clock_routed_balance_rounds - 1}]
    balance_branches "routed branch balance" $round balance_routed $raise
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Hold met its margin on the estimates before routing but can fall short of
# it on extracted wires, so it is repaired again here on extracted parasitics
# and the touched nets are routed again. Clock slew is repaired first, where
# the last balance round left a net above the target, so that the hold
# repair sees the final tree.
extract_for_timing 5_2_route
report_corners 5_route_before_repair

global_route -start_incremental
repair_clock_slew "routed clock slew after the balance"
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $antenna_report]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set markers [count_markers $drc_report]
check_placement -verbose
check_fanout $max_fanout
global_connect
check_supply_pins

# The database is saved before the last extraction, which drops the router's
# patches.
save_stage 5_2_route

extract_for_timing 5_2_route
report_corners 5_route
check_clock_slew 5_route
set summary [open [file join $reports 5_route_summary.rpt] a]
puts $summary [format "%-24s %d" "router DRC markers" $markers]
puts $summary [format "%-24s %d" "antenna violations" $antennas]
close $summary
puts "router DRC markers $markers, antenna violations $antennas"
