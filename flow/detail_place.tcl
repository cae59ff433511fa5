# ------------------------------------------------------------------------------
# detail_place.tcl   Repair, legal placement and placement checks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_scan
read_constraints

# The stitch leaves scan_en on every scan flop, so repair builds its buffer
# tree together with the other fan-out and slew repairs.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct
detailed_placement

# Setup repair works on legal places, and its new cells are legalized after.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

set report [file join $build_dir reports unconstrained.rpt]
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set endpoints 0
set file [open $report]
foreach line [split [read $file] \n] {
    if {[string match "  *" $line]} {
        incr endpoints
    }
}
close $file
if {$endpoints > 0} {
    fail "$endpoints unconstrained endpoints, listed in $report"
}

save_stage 3_4_place

# The logical netlist leaves out the pad ring's bond pads, fillers and corners.
set physical_only [concat $bond_pad_master $corner_master $io_fillers]
write_verilog -remove_cells $physical_only [file join $build_dir 3_place.v]
