# ------------------------------------------------------------------------------
# finish.tcl   Filler cells, final checks and hand-off views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

load_corners 5_3_eco
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set drc_report [file join $reports 6_final_drc.rpt]
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file

set antennas [check_antennas -report_file [file join $reports 6_final_antennas.rpt]]
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_fanout $max_fanout

if {$markers > 0} {
    fail "$markers DRC markers after filling, listed in $drc_report"
}
if {$antennas > 0} {
    fail "$antennas antenna violations after filling"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Sign-off reads the DEF. The database and the DEF are written before
# extraction, which drops the router's patches.
save_stage 6_final

set physical_only [concat $bond_pad_master $corner_master $io_fillers $filler_cells]
write_verilog -remove_cells $physical_only [file join $build_dir 6_final.v]

extract_for_timing 6_final
report_corners 6_final
check_clock_slew 6_final

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} {
        incr fillers
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}

set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr wire_length [[$net getWire] getLength]
    }
}

set summary [open [file join $reports 6_final_summary.rpt] a]
foreach {label value} [list \
    "standard cells"          $cells \
    "filler cells"            $fillers \
    "cell area (um2)"         [format %.0f $cell_area] \
    "core area (um2)"         [format %.0f $core_area] \
    "signal wire (um)"        [format %.0f [um $wire_length]] \
    "DRC markers"             $markers \
    "antenna violations"      $antennas] {
    puts $summary [format "%-24s %s" $label $value]
}
close $summary
puts [exec cat [file join $reports 6_final_summary.rpt]]
