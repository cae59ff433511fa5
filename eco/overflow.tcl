# ------------------------------------------------------------------------------
# overflow.tcl   Global routing overflow of the changed netlist
# ------------------------------------------------------------------------------

# The change routes its nets incrementally, which reports no overflow, so its
# netlist is routed globally once more in a session of its own, with the
# flow's settings, and the count is read as the flow's global-route stage
# reads its own. Nothing is saved.
source [file join [file dirname [info script]] .. flow common.tcl]

load_stage 6_final
set ::clock_tree_built 1
read_constraints
set reports [file join $build_dir reports]
file mkdir $reports

# The router takes a net with wires as routed, so the wires are dropped
# from this session first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $reports 6_eco_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose

set count 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set count [regexp -all {violation type} [read $file]]
    close $file
}
set summary [open [file join $reports 6_eco_overflow.rpt] w]
puts $summary [format "%-40s %d" "gcells over the adjusted capacity" $count]
close $summary
puts "global route of the change: $count gcells over the adjusted capacity"
