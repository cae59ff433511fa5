# ------------------------------------------------------------------------------
# cts.tcl   Clock trees, SRAM clock lead and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 3_3_place
read_constraints
set block [ord::get_db_block]
file mkdir [file join $build_dir reports]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The sample and ring domains get trees of their own behind their clock muxes,
# so that the sample clock is not balanced against the core tree and its
# output path keeps the short latency that the port budget needs. The core
# tree is built after them and leaves their nets alone.
set mux_nets {}
foreach mux $clock_muxes {
    lappend mux_nets [get_full_name [get_nets -of_objects [get_pins $mux/X]]]
}

set_cts_config -sink_clustering_size $clock_cluster_size
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $mux_nets

# A hook of the tool may add options of its own to the core tree.
set tree_options {}
if {[info exists ::env(PNR_CTS_HOOK)]} {
    source $::env(PNR_CTS_HOOK)
}
set_cts_config -skip_nets $mux_nets
clock_tree_synthesis {*}$tree_options
report_cts -out_file [file join $build_dir reports 4_cts_tree.rpt]

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

proc tree_cell {inst} {
    return [string match clkbuf* [$inst getName]]
}

# Each SRAM is clocked ahead of the registers that launch into it, because its
# address and data hold times exceed their clock-to-output at the fast corner.
# The tree builder ignores latencies set on pins, so each macro is moved up
# its branch to a tree net that arrives early enough, behind a buffer of its
# own. Arrivals are the early ones, which the fast corner sets.
proc early_arrival {pin} {
    return [get_property [get_pins $pin] arrival_min_rise]
}

proc launch_arrival {inst} {
    set name [plain_name $inst]
    set starts {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            lappend starts [get_full_name $start]
        }
    }
    set sum 0.0
    set count 0
    foreach start [lsort -unique $starts] {
        set clock_pin [get_pins -quiet $start/CLK]
        if {[llength $clock_pin] == 1} {
            set sum [expr {$sum + [get_property $clock_pin arrival_min_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        fail "no register launches into $name"
    }
    return [expr {$sum / $count}]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Ancestors of a leaf net along the tree, nearest first: net, arrival at its
# driver's output, and whether an odd number of inverters lies in between.
proc tree_ancestors {net} {
    set ancestors {}
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        if {[string match *inv* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$inst findITerm A]
        set net [$input getNet]
        set upper [$net getFirstOutput]
        if {$upper eq "NULL" || ![tree_cell [$upper getInst]]} {
            break
        }
        set arrival [get_property [get_pins [plain_name $inst]/A] arrival_min_rise]
        lappend ancestors [list $net $arrival $inverted]
    }
    return $ancestors
}

set lead_file [open [file join $build_dir reports 4_cts_sram_lead.rpt] w]
puts $lead_file [format "%-28s %9s %9s %9s" macro launch target arrival]
set index 0
foreach macro [macro_instances] {
    set name [plain_name $macro]
    set clock_iterms {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
            lappend clock_iterms $iterm
        }
    }
    set clock_pin $name/[[[lindex $clock_iterms 0] getMTerm] getName]
    set launch [launch_arrival $macro]
    set target [expr {$launch - $sram_clock_lead_ns - $sram_buffer_delay_ns}]

    # The net at the clock pad stays out of the choice, because a macro far
    # from the pad would load the whole tree's root with its wire. Where no
    # tree net arrives early enough, the earliest one serves and the lead
    # falls short, which the report shows and hold repair makes up.
    set chosen ""
    set earliest ""
    foreach entry [tree_ancestors [[lindex $clock_iterms 0] getNet]] {
        lassign $entry net arrival inverted
        if {$inverted || [load_count $net] >= $max_fanout} {
            continue
        }
        if {$arrival <= $target} {
            set chosen $net
            break
        }
        set earliest $net
    }
    if {$chosen eq ""} {
        set chosen $earliest
    }
    if {$chosen eq ""} {
        fail "no tree net can take the clock of $name"
    }

    set leaf [[lindex $clock_iterms 0] getNet]
    foreach iterm $clock_iterms {
        $iterm disconnect
        $iterm connect $chosen
    }

    # A leaf buffer that clocked the macro alone is left without loads.
    while {[load_count $leaf] == 0 && [tree_cell [[$leaf getFirstOutput] getInst]]} {
        set driver [[$leaf getFirstOutput] getInst]
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        set leaf $upper
    }

    set pins [lmap iterm $clock_iterms {string cat $name / [[$iterm getMTerm] getName]}]
    lassign [[lindex $clock_iterms 0] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
        -location [list [um $x] [um $y]] \
        -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
    set_dont_touch $buffer
    incr index
}

detailed_placement
estimate_parasitics -placement
foreach macro [macro_instances] {
    set name [plain_name $macro]
    set clock_pin $name/A_CLK
    puts $lead_file [format "%-28s %9.3f %9.3f %9.3f" [file dirname $name] [launch_arrival $macro] \
        [expr {[launch_arrival $macro] - $sram_clock_lead_ns}] [early_arrival $clock_pin]]
}
close $lead_file
puts [exec cat [file join $build_dir reports 4_cts_sram_lead.rpt]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_corners 4_cts
check_fanout $max_fanout
global_connect
check_supply_pins

save_stage 4_1_cts
