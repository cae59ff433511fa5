# ------------------------------------------------------------------------------
# cts.tcl   Clock trees, SRAM clock lead and timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

load_corners 3_4_place
read_constraints
set block [ord::get_db_block]
file mkdir [file join $build_dir reports]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A gate whose registers spread far gets a deep subtree of its own, which the
# tree builder balances only coarsely against the rest. Such a gate is split
# into copies, each for the registers of one region, and every gate then
# stands at the centre of its registers.
proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc sink_span {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves along the wider side until each region is within the span limit.
proc split_sinks {sinks} {
    lassign [sink_span $sinks] dx dy
    if {max($dx, $dy) <= [dbu $::clock_gate_span_um] || [llength $sinks] < 2 * $::clock_cluster_size} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set keyed [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set regions [split_sinks [gate_sinks $gate]]
    set index 0
    foreach region [lrange $regions 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
        foreach pin {GATE SCE CLK} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_copy$index]
        [$copy findITerm GCLK] connect $net
        foreach iterm $region {
            $iterm disconnect
            $iterm connect $net
        }
        lappend gates $copy
        incr copies
    }
}

foreach gate $gates {
    set x 0
    set y 0
    set sinks [gate_sinks $gate]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sx sy
        incr x $sx
        incr y $sy
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
        [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}
detailed_placement
puts "clock gates: [llength $gates] placed at their registers, $copies of them copies"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The registers that launch a domain's output ports stand at their pads,
# while the domain's tree has its root at the centre of all its sinks, so
# their clock would run from the pad in to that root and out again. They
# take their clock from a copy of the domain's clock multiplexer instead,
# beside the domain's clock pad, with a tree of their own. The copy's test
# clock input is connected once the trees stand, so that the core tree does
# not take it for one of its sinks.
set core_area [$block getCoreArea]
set port_muxes {}
foreach {mux ports} $port_clock_groups {
    set mux_inst [$block findInst $mux]
    if {$mux_inst eq "NULL"} {
        fail "clock multiplexer $mux is not in the design"
    }
    set mux_net [[$mux_inst findITerm X] getNet]
    set registers {}
    foreach start [get_fanin -to [get_ports $ports] -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $start]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            continue
        }
        if {[$clock getNet] ne $mux_net} {
            fail "[plain_name $inst] launches $ports but is not clocked by $mux"
        }
        lappend registers $clock
    }
    if {[llength $registers] == 0} {
        fail "no register of $mux launches $ports"
    }
    set copy [odb::dbInst_create $block [$mux_inst getMaster] [$mux_inst getName]_ports]
    foreach pin {A0 S} {
        [$copy findITerm $pin] connect [[$mux_inst findITerm $pin] getNet]
    }
    set port_net [odb::dbNet_create $block [$mux_net getName]_ports]
    [$copy findITerm X] connect $port_net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $port_net
    }
    # Beside the clock pad's core pin, inside the core
    set pad [[[$mux_inst findITerm A0] getNet] getFirstOutput]
    if {$pad eq "NULL"} {
        fail "the clock input of $mux has no driver"
    }
    lassign [$pad getAvgXY] found x y
    set x [expr {min(max($x, [$core_area xMin]), [$core_area xMax] - [[$copy getMaster] getWidth])}]
    set y [expr {min(max($y, [$core_area yMin]), [$core_area yMax] - [[$copy getMaster] getHeight])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend port_muxes [list $mux_inst $copy]
    puts [format "port registers: %d registers of %s on a copy of its multiplexer at %.1f, %.1f um" \
        [llength $registers] $ports [um $x] [um $y]]
}
detailed_placement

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
foreach entry $port_muxes {
    lappend mux_nets [[[[lindex $entry 1] findITerm X] getNet] getName]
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

# The tree builder takes the clock inputs of a multiplexer and of its port
# copy as two sinks of one tree from the clock pad, and branches between
# them, so the copy's clock would run from the pad in to the branch and back
# out beside the pad. The copy's clock input moves up to the highest net of
# that tree with its polarity, the one nearest the pad, and the tree cells
# that this leaves without loads are removed.
foreach entry $port_muxes {
    lassign $entry mux_inst copy
    set input [$copy findITerm A0]
    set net [$input getNet]
    set chosen ""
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
        set net [[$inst findITerm A] getNet]
        set upper [$net getFirstOutput]
        if {$upper eq "NULL" || ![tree_cell [$upper getInst]]} {
            break
        }
        if {!$inverted && [load_count $net] < $max_fanout} {
            set chosen $net
        }
    }
    if {$chosen eq ""} {
        continue
    }
    set leaf [$input getNet]
    $input disconnect
    $input connect $chosen
    set removed 0
    while {[load_count $leaf] == 0 && [tree_cell [[$leaf getFirstOutput] getInst]]} {
        set driver [[$leaf getFirstOutput] getInst]
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        set leaf $upper
        incr removed
    }
    puts "port multiplexers: the clock input of [$copy getName] moved to [$chosen getName], $removed tree cells removed"
}

# A tree buffer whose only load is an input of a clock multiplexer, or of a
# port multiplexer, is moved beside that multiplexer. The builder places
# such a one-sink leaf at the centre of its cluster and legalization may
# push it far off, so that the wire from the pad runs past the multiplexer
# and back and the routing stage's slew repair buffers it. The next detailed
# placement legalizes the buffer where it now stands.
set feed_muxes {}
foreach mux $clock_muxes {
    set mux_inst [$block findInst $mux]
    if {$mux_inst eq "NULL"} {
        fail "clock multiplexer $mux is not in the design"
    }
    lappend feed_muxes $mux_inst
}
foreach entry $port_muxes {
    lappend feed_muxes [lindex $entry 1]
}
set mux_feeds 0
foreach mux_inst $feed_muxes {
    set box [$mux_inst getBBox]
    foreach iterm [$mux_inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set feed [$driver getInst]
        if {![string match clkbuf_* [$feed getName]] || [$feed isFixed]} {
            continue
        }
        $feed setLocation [expr {[$box xMin] - [[$feed getMaster] getWidth]}] [$box yMin]
        $feed setPlacementStatus PLACED
        incr mux_feeds
    }
}
puts "clock multiplexers: $mux_feeds one-sink tree buffers moved beside them"

# The test clock reaches a port multiplexer from the output of the
# multiplexer that it copies, through a buffer beside that output, so that
# in shift its registers are clocked with the rest of their domain and the
# core tree above sees no new load.
set port_feeds 0
foreach entry $port_muxes {
    lassign $entry mux_inst copy
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $port_feed_buffer] clkbuf_port_feed_$port_feeds]
    [$feed findITerm A] connect [[$mux_inst findITerm X] getNet]
    set feed_net [odb::dbNet_create $block clknet_port_feed_$port_feeds]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    [$copy findITerm A1] connect $feed_net
    lassign [$mux_inst getLocation] x y
    $feed setLocation [expr {$x + [[$mux_inst getMaster] getWidth]}] $y
    $feed setPlacementStatus PLACED
    incr port_feeds
}
puts "port multiplexers: $port_feeds test clock feeds"

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan order within leaves
# ------------------------------------------------------------------------------

scan_reorder

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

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
        if {$upper eq "NULL"} {
            break
        }
        set arrival [get_property [get_pins [plain_name $inst]/A] arrival_min_rise]
        lappend ancestors [list $net $arrival $inverted]
        if {![tree_cell [$upper getInst]]} {
            break
        }
    }
    return $ancestors
}

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The builder leaves some nets above the slew aim, which the balance then
# sees as late or early by their slow edges.
estimate_parasitics -placement
repair_clock_slew "clock slew"
detailed_placement

for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    balance_branches "branch balance" $round balance 1
    detailed_placement
}
estimate_parasitics -placement

set lead_file [open [file join $build_dir reports 4_cts_sram_lead.rpt] w]
set sram_buffers {}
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

    # The root net at the clock pad may serve too, since the macro's buffer
    # stands at the net's driver and adds no wire to it. Where no tree net
    # arrives early enough, the earliest one serves and the lead falls short,
    # which the report shows and hold repair makes up.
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

    # The buffer stands at the chosen net's driver and drives the long wire
    # itself, so that the tree above sees one pin more and no wire.
    set pins [lmap iterm $clock_iterms {string cat $name / [[$iterm getMTerm] getName]}]
    lassign [[$chosen getFirstOutput] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $sram_feed_buffer -load_pins $pins \
        -location [list [um $x] [um $y]] \
        -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
    lappend sram_buffers [list $macro [get_full_name $buffer]]
    incr index
}

# A second buffer at the macro gives its clock pins a sharp edge after the
# long wire.
foreach entry $sram_buffers {
    lassign $entry macro buffer_name
    set pins {}
    set clock_net [[$macro findITerm A_CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        }
    }
    lassign [[$macro findITerm A_CLK] getAvgXY] found x y
    set repeater [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
        -location [list [um $x] [um $y]] \
        -buffer_name clkbuf_sram_pin_[lindex [split $buffer_name _] 2] -net_name clknet_sram_pin]
    set_dont_touch $repeater
}

# A macro whose lead still falls short takes its buffer's clock one tree
# level higher, up to the clock pad's own net.
for {set round 0} {$round < 5} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set raised 0
    foreach entry $sram_buffers {
        lassign $entry macro buffer_name
        set buffer [$block findInst $buffer_name]
        set clock_pin [plain_name $macro]/A_CLK
        if {[early_arrival $clock_pin] <= [launch_arrival $macro] - $sram_clock_lead_ns} {
            continue
        }
        set input [$buffer findITerm A]
        foreach ancestor [tree_ancestors [$input getNet]] {
            lassign $ancestor net arrival inverted
            if {$inverted || [load_count $net] >= $max_fanout} {
                continue
            }
            $input disconnect
            $input connect $net
            lassign [[$net getFirstOutput] getAvgXY] found x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "sram lead: %s raised to %s, %.3f ns" [plain_name $macro] [$net getName] $arrival]
            incr raised
            break
        }
    }
    if {$raised == 0} {
        break
    }
}
foreach entry $sram_buffers {
    set_dont_touch [$block findInst [lindex $entry 1]]
}
detailed_placement
estimate_parasitics -placement

# The SRAM feeds load the tree nets that they were moved to.
repair_clock_slew "clock slew after the SRAM leads"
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

# Hold repair can rebuffer the scan enable tree past the fanout limit.
repair_design -slew_margin $slew_margin_pct
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_corners 4_cts
check_fanout $max_fanout
check_clock_slew 4_cts
global_connect
check_supply_pins

save_stage 4_1_cts
write_chain_file [file join $build_dir scan_chains.txt] \
    [read_chain_domains [file join $build_dir 3_3_scan_chains.txt]]
