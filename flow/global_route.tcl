# ------------------------------------------------------------------------------
# global_route.tcl   Global routing, repair and antenna diodes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 4_1_cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router stops on an overflow beyond the physical tracks. Gcells over the
# adjusted capacity alone, where free tracks remain, are counted and listed.
# They lie along the TopMetal1 straps, whose via stacks leave few vertical
# tracks, and at SRAM clock pins. The report is written only where there is
# congestion.
proc count_overflow {report} {
    set count 0
    if {[file exists $report]} {
        set file [open $report]
        set count [regexp -all {violation type} [read $file]]
        close $file
    }
    puts "global route: $count gcells over the adjusted capacity, listed in $report"
    return $count
}

set congestion [file join $reports 5_grt_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
set overflow [count_overflow $congestion]

# ------------------------------------------------------------------------------
# North band
# ------------------------------------------------------------------------------

# The FX0 and FX1 buses run east-west through the north band on Metal3 and
# Metal5. Their share of the band's tracks is reported for each layer.
set core [$block getCoreArea]
set band_x0 [$core xMin]
set band_x1 [$core xMax]
set band_y0 [expr {[$core yMax] - [dbu $north_band_um]}]
set band_y1 [$core yMax]
array set length {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        if {[$box yMin] >= $band_y1 || [$box yMax] <= $band_y0 ||
            [$layer getDirection] ne "HORIZONTAL" || [$box dx] <= [$box dy]} {
            continue
        }
        set x0 [expr {max([$box xMin], $band_x0)}]
        set x1 [expr {min([$box xMax], $band_x1)}]
        if {$x1 > $x0} {
            set name [$layer getName]
            if {![info exists length($name)]} {
                set length($name) 0
            }
            incr length($name) [expr {$x1 - $x0}]
        }
    }
}
set band_file [open [file join $reports 5_grt_north_band.rpt] w]
puts $band_file [format "%-8s %12s %8s %8s" layer "guides (um)" tracks used]
foreach name [lsort [array names length]] {
    set tracks [expr {($band_y1 - $band_y0) / [[[ord::get_db_tech] findLayer $name] getPitch]}]
    set capacity [expr {double($tracks) * ($band_x1 - $band_x0)}]
    puts $band_file [format "%-8s %12.0f %8d %7.1f%%" $name [um $length($name)] $tracks \
        [expr {100.0 * $length($name) / $capacity}]]
}
close $band_file
puts [exec cat [file join $reports 5_grt_north_band.rpt]]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 5_grt_before_repair

global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
set congestion [file join $reports 5_grt_congestion_repair.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [count_overflow $congestion]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin_pct
detailed_placement
global_route -end_incremental
check_antennas -report_file [file join $reports 5_grt_antennas.rpt]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners 5_grt
set summary [open [file join $reports 5_grt_summary.rpt] a]
puts $summary [format "%-40s %d" "gcells over the adjusted capacity" $overflow]
close $summary
check_placement -verbose
check_fanout $max_fanout
global_connect
check_supply_pins

save_stage 5_1_grt
