# ------------------------------------------------------------------------------
# report_timing.tcl   Placed timing, area and worst paths
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_place
read_constraints
estimate_parasitics -placement

set reports [file join $build_dir reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Area and utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# One line a path: where it starts and ends, its logic depth, and how much of
# its delay lies in cells and in wires.
proc path_summary {path_end} {
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $step}]
                incr depth
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
    }
    return [format "%8.3f %5d %8.3f %8.3f  %s -> %s" \
        [get_property $path_end slack] $depth $cell_delay $wire_delay \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

set summary [open [file join $reports 3_place_paths.rpt] w]
puts $summary [format "%8s %5s %8s %8s  %s" slack depth cells wires "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    puts $summary [path_summary $path_end]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > [file join $reports 3_place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports 3_place_limits.rpt]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set results [open [file join $reports 3_place_summary.rpt] w]
foreach {label value} [list \
    "standard cells"        $cells \
    "cell area (um2)"       [format %.0f $cell_area] \
    "macro area (um2)"      [format %.0f $macro_area] \
    "core area (um2)"       [format %.0f $core_area] \
    "utilization (%)"       [format %.1f $utilization] \
    "setup WNS (ns)"        [format %.3f $wns] \
    "setup TNS (ns)"        [format %.3f $tns]] {
    puts $results [format "%-22s %s" $label $value]
}
close $results
puts [exec cat [file join $reports 3_place_summary.rpt]]
puts [exec head -12 [file join $reports 3_place_paths.rpt]]
