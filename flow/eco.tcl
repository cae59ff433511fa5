# ------------------------------------------------------------------------------
# eco.tcl   Power recovery and last repairs on the routed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

load_corners 5_2_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# A hook of the tool may add options of its own to the hold repair.
set hold_options {}
if {[info exists ::env(PNR_ECO_HOOK)]} {
    source $::env(PNR_ECO_HOOK)
}

# ------------------------------------------------------------------------------
# Layout state
# ------------------------------------------------------------------------------

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# The kit's limits that the layout already breaks stand at the pads and at
# the SRAMs' data outputs, which sign-off judges by its own rules. The stage
# may add none.
proc limit_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

# Drive strengths of one function, weakest first, by the kit's cell names
# (sg13g2_nand2_1, sg13g2_nand2_2).
proc drive_steps {master} {
    if {[info exists ::drive_steps($master)]} {
        return $::drive_steps($master)
    }
    set steps {}
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master -> base drive]} {
        foreach lib_cell [get_lib_cells -quiet */${base}_*] {
            set name [get_name $lib_cell]
            if {![regexp "^${base}_(\[0-9\]+)\$" $name -> strength]} {
                continue
            }
            set allowed 1
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set allowed 0
                }
            }
            if {$allowed || $name eq $master} {
                lappend steps [list $strength $name]
            }
        }
    }
    # Each corner's library lists the cell once.
    set steps [lsort -unique $steps]
    set ::drive_steps($master) [lmap step [lsort -integer -index 0 $steps] {lindex $step 1}]
    return $::drive_steps($master)
}

proc next_drive {inst direction} {
    set master [[$inst getMaster] getName]
    set steps [drive_steps $master]
    set index [expr {[lsearch -exact $steps $master] + $direction}]
    if {$index < 0 || $index >= [llength $steps]} {
        return ""
    }
    return [lindex $steps $index]
}

# A stronger drive, or for a delay cell the next faster one
proc faster_cell {inst} {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact [lrange $::eco_delay_cells 0 end-1] $master]
    if {$index >= 0} {
        return [lindex $::eco_delay_cells [expr {$index + 1}]]
    }
    return [next_drive $inst 1]
}

# Clock network cells, pads and macros keep their size, and so do the
# drivers of SRAM and pad pins, whose slew limits are the tightest.
proc resizable {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" ||
        ([llength [drive_steps $master]] < 2 && $master ni $::eco_delay_cells)} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [get_property [sta_pin $iterm] clocks]] > 0} {
            return 0
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] getType] ne "CORE"} {
                return 0
            }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}

proc sta_pin {iterm} {
    return [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

# Worst slack through a cell
proc through_slack {inst {kind max}} {
    set worst 1e9
    foreach pin [signal_pins $inst] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew on the driven nets
proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                set worst [expr {max($worst, [get_property [sta_pin $load] slew_max])}]
            }
        }
    }
    return $worst
}

# Other loads of the input nets
proc side_loads {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    lappend pins [sta_pin $load]
                }
            }
        }
    }
    return $pins
}

# Worst setup slack of the paths through the drivers of a cell's input nets.
# A resized cell's nets are routed again, and so lose the wires that the
# paths on them were timed with.
proc net_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                set worst [expr {min($worst, [get_property [sta_pin $driver] slack_max])}]
            }
        }
    }
    return $worst
}

# Driven standard cells
proc driven_cells {inst} {
    set cells {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && [[$cell getMaster] getType] eq "CORE"} {
                    lappend cells $cell
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Setup paths below the margin, with the instances along each, worst first.
# Paths from or to ports are left out: with test_mode and scan_en free the
# combined constraints time scan_en to scan_out against the functional clock,
# a pair that no mode has, and sign-off holds the ports to their budgets.
proc late_paths {margin {from {}}} {
    set paths {}
    set options {}
    if {[llength $from] > 0} {
        set options [list -from [get_cells $from]]
    }
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack {*}$options] {
        if {[get_property [get_property $path startpoint] is_port] ||
            [get_property [get_property $path endpoint] is_port]} {
            continue
        }
        set insts {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend insts [sta::sta_to_db_inst [get_property $pin instance]]
            }
        }
        lappend paths [list [get_property $path endpoint] $insts]
    }
    return $paths
}

proc worst_internal_slack {} {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                      -endpoint_path_count 1 -sort_by_slack] {
        if {![get_property [get_property $path startpoint] is_port] &&
            ![get_property [get_property $path endpoint] is_port]} {
            return [get_property $path slack]
        }
    }
    fail "no timed path between registers"
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------

# Cells of the core clock tree that can be made weaker: buffers and
# inverters that carry the core clock alone. The SRAM feeds, which the clock
# tree stage marks as dont_touch, keep their size.
proc core_tree_cell {inst} {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    set cell [get_cells [plain_name $inst]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set clocks [lmap clock [get_property [sta_pin $iterm] clocks] {get_full_name $clock}]
            return [expr {$clocks eq $::core_clock}]
        }
    }
    return 0
}

proc carries_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [get_property [sta_pin $iterm] clocks]] > 0} {
            return 1
        }
    }
    return 0
}

# Clocked cells below a tree cell
proc clock_sinks {inst} {
    set sinks {}
    set front [list $inst]
    while {[llength $front] > 0} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set sink [$load getInst]
                    if {[carries_clock $sink]} {
                        lappend next $sink
                        if {![get_property [get_cells [plain_name $sink]] is_buffer] &&
                            ![get_property [get_cells [plain_name $sink]] is_inverter]} {
                            lappend sinks $sink
                        }
                    } else {
                        lappend sinks $sink
                    }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $sinks]
}

# Registers of the spread, as the clock report counts them
proc core_registers {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set pin [get_pins [plain_name $inst]/CLK]
        if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] eq $::core_clock} {
            lappend pins $pin
        }
    }
    return $pins
}

# Spread of the late arrivals at the slow corner and of the early ones at the
# fast corner
proc clock_spread {kind} {
    set arrivals [lmap pin $::core_registers {get_property $pin arrival_${kind}_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# SRAM clock and launching registers
proc sram_launchers {} {
    set entries {}
    foreach macro [macro_instances] {
        set name [plain_name $macro]
        set starts {}
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend starts {*}[get_fanin -to $pin -startpoints_only -only_cells]
            }
        }
        set launch {}
        foreach start [lsort -unique [lmap cell $starts {get_full_name $cell}]] {
            set clock_pin [get_pins -quiet $start/CLK]
            if {[llength $clock_pin] == 1} {
                lappend launch $clock_pin
            }
        }
        if {[llength $launch] == 0} {
            fail "no register launches into $name"
        }
        lappend entries [list [get_pins $name/A_CLK] $launch]
    }
    return $entries
}

# Least SRAM clock lead, fast corner
proc sram_lead {} {
    set least 1e9
    foreach entry $::sram_entries {
        lassign $entry clock_pin launch
        set sum 0.0
        foreach pin $launch {
            set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
        }
        set least [expr {min($least, $sum / [llength $launch] - [get_property $clock_pin arrival_min_rise])}]
    }
    return $least
}

# ------------------------------------------------------------------------------
# Layout before the changes
# ------------------------------------------------------------------------------

extract_for_timing 5_3_eco
report_corners 5_eco_before
set setup_before [worst_internal_slack]
set hold_before [worst_slack -min -corner fast]

foreach inst [$block getInsts] {
    set state_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

set limits_before [limit_violations]
set slew_over_before [clock_nets_over_aim]

set core_clock clk
set core_registers [core_registers]
set sram_entries [sram_launchers]
set spread_slow_before [clock_spread max]
set spread_fast_before [clock_spread min]
set lead_before [sram_lead]

# Resizing keeps hold slack above the flow's margin by the drift that the
# nets routed again can bring.
set eco_hold_margin_ns [expr {$hold_margin_ns + $eco_reroute_drift_ns}]

# Asynchronous clears and the selects of clock muxes
set glitch_pins {}
foreach inst [$block getInsts] {
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [get_property [sta_pin $iterm] clocks]] > 0} {
            set clock_cell 1
        }
    }
    set gate [string match *lgcp* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta_pin $iterm]
        if {[[$iterm getMTerm] getName] in $clear_pins ||
            ($clock_cell && !$gate && ![get_property $pin is_clock])} {
            lappend glitch_pins $pin
        }
    }
}

# The logic ahead of asynchronous clears and clock mux selects is never made
# weaker, because a weaker driver lets switching neighbours couple a glitch
# onto the net.
foreach cell [get_fanin -to $glitch_pins -only_cells] {
    if {![get_property $cell is_sequential]} {
        set glitch_sensitive([sta::sta_to_db_inst $cell]) 1
    }
}
puts "resizing: [array size glitch_sensitive] cells ahead of clears and clock selects are not made weaker"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Setup below the margin
# ------------------------------------------------------------------------------

# Each cell along a late path is tried one drive stronger, and a delay cell
# one step faster. It stays where the path gains and neither its own hold nor
# the other loads of its input nets lose slack below the margins. This runs
# again after the recovery in the clock tree, which moves launch and capture.
proc repair_late_paths {{margin ""} {from {}} {label "setup"}} {
    if {$margin eq ""} {
        set margin $::eco_setup_margin_ns
    }
    for {set round 0} {$round < $::eco_resize_rounds} {incr round} {
        set gained 0
        set paths [late_paths $margin $from]
        foreach entry $paths {
            lassign $entry endpoint insts
            foreach inst $insts {
                if {![resizable $inst] || [set faster [faster_cell $inst]] eq ""} {
                    continue
                }
                set master [[$inst getMaster] getName]
                set end_before [get_property $endpoint slack_max]
                if {$end_before >= $margin} {
                    break
                }
                set sides [side_loads $inst]
                set side_before [lmap pin $sides {get_property $pin slack_max}]
                set hold_before [through_slack $inst min]
                replace_cell [plain_name $inst] $faster
                set keep [expr {[get_property $endpoint slack_max] > $end_before + 0.001 &&
                                [through_slack $inst min] >= min($hold_before, $::eco_hold_margin_ns)}]
                foreach pin $sides before $side_before {
                    if {[get_property $pin slack_max] < min($before, $::eco_setup_margin_ns)} {
                        set keep 0
                    }
                }
                if {$keep} {
                    incr gained
                } else {
                    replace_cell [plain_name $inst] $master
                }
            }
        }
        puts [format "%s round %d: %d late paths, %d cells made faster" $label $round [llength $paths] $gained]
        if {$gained == 0} {
            break
        }
    }
}

# A branch that arrives early and launches a path without the room for one
# delay buffer above the balance's margin stays early, which at 7.692 ns held
# the lane operand branches 0.14 to 0.31 ns before the aim and the core
# spread at 0.36 ns. The paths that such a branch launches are repaired up to
# that room first, so that the balance can delay it. The paths into its
# registers gain what the delay gives.
proc repair_early_launches {} {
    set arrivals {}
    set branches [clock_branches]
    foreach branch $branches {
        foreach pin [lindex $branch 2] {
            lappend arrivals [late_arrival $pin]
        }
    }
    set arrivals [lsort -real $arrivals]
    set aim [lindex $arrivals [expr {int($::clock_balance_aim * ([llength $arrivals] - 1))}]]
    set held 0
    foreach branch $branches {
        set sinks [lindex $branch 2]
        set offset [expr {[branch_mean $sinks max] - $aim}]
        if {$offset >= -$::clock_balance_tolerance_ns} {
            continue
        }
        set buffers [expr {max(1, round(-$offset / $::clock_balance_buffer_ns))}]
        set room [expr {$::clock_balance_setup_margin_ns + $buffers * $::clock_balance_buffer_ns}]
        if {[sinks_slack $sinks Q] >= $room} {
            continue
        }
        incr held
        repair_late_paths $room [lmap pin $sinks {file dirname $pin}] "early launch"
    }
    puts "early launches: $held branches held before the repair"
}

repair_late_paths

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------

# Every cell whose paths keep the margin is tried one drive weaker, the
# largest first, and taken back for good where a path falls below the margin
# or its nets' slew passes the aim of the placement repair. The cells that it
# drives are watched too, because the timer carries the worst slew of a
# cell's inputs to its output, so a weaker cell also slows late paths that
# only pass through the cells that it drives.
set slew_aim_ns [expr {$eco_slew_limit_ns * (1.0 - $slew_margin_pct / 100.0)}]
set candidates {}
foreach inst [$block getInsts] {
    if {[resizable $inst] && ![info exists glitch_sensitive($inst)] && [next_drive $inst -1] ne ""} {
        lappend candidates [list [[$inst getMaster] getArea] $inst]
    }
}
set candidates [lmap entry [lsort -integer -decreasing -index 0 $candidates] {lindex $entry 1}]
for {set round 0} {$round < $eco_resize_rounds} {incr round} {
    set kept 0
    foreach inst $candidates {
        if {[info exists settled($inst)]} {
            continue
        }
        set smaller [next_drive $inst -1]
        if {$smaller eq "" || [through_slack $inst] < $eco_setup_margin_ns ||
            [net_slack $inst] < $eco_setup_margin_ns} {
            set settled($inst) 1
            continue
        }
        set master [[$inst getMaster] getName]
        set slew [driven_slew $inst]
        set watched [driven_cells $inst]
        set watched_before [lmap cell $watched {through_slack $cell}]
        replace_cell [plain_name $inst] $smaller
        set keep [expr {[through_slack $inst] >= $eco_setup_margin_ns &&
                        [driven_slew $inst] <= max($slew, $slew_aim_ns)}]
        foreach cell $watched before $watched_before {
            if {$keep && [through_slack $cell] < min($before, $eco_setup_margin_ns)} {
                set keep 0
            }
        }
        if {!$keep} {
            replace_cell [plain_name $inst] $master
            set settled($inst) 1
            continue
        }
        incr kept
    }
    puts [format "recovery round %d: %d cells one drive weaker" $round $kept]
    if {$kept == 0} {
        break
    }
}

# ------------------------------------------------------------------------------
# Power recovery in the clock tree
# ------------------------------------------------------------------------------

# Each buffer and inverter of the core tree is tried one drive weaker, the
# largest first. It is taken back where its nets' slew passes the clock slew
# target, where a cell that it clocks loses setup or hold slack below the
# margins, where the spread of the core registers grows, or where an
# SRAM's lead falls below its limit, or below its value before the stage if
# that was already short. The spread may grow up to the stage's own limits,
# which keep a margin to the specification's, or stays where it stands if it
# was already above them.
set lead_bound [expr {min($lead_before, $eco_sram_lead_ns)}]

proc recover_tree {slow_ceiling fast_ceiling label} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[core_tree_cell $inst] && [next_drive $inst -1] ne ""} {
            lappend candidates [list [[$inst getMaster] getArea] $inst]
        }
    }
    set candidates [lmap entry [lsort -integer -decreasing -index 0 $candidates] {lindex $entry 1}]
    array set settled {}
    for {set round 0} {$round < $::eco_resize_rounds} {incr round} {
        set kept 0
        foreach inst $candidates {
            if {[info exists settled($inst)]} {
                continue
            }
            set smaller [next_drive $inst -1]
            if {$smaller eq ""} {
                set settled($inst) 1
                continue
            }
            set master [[$inst getMaster] getName]
            set sinks [clock_sinks $inst]
            set sink_setup [lmap cell $sinks {through_slack $cell}]
            set sink_hold [lmap cell $sinks {through_slack $cell min}]
            replace_cell [plain_name $inst] $smaller
            set keep [expr {[driven_slew $inst] <= [clock_slew_target]}]
            foreach cell $sinks setup $sink_setup hold $sink_hold {
                if {!$keep} {
                    break
                }
                if {[through_slack $cell] < min($setup, $::eco_setup_margin_ns) ||
                    [through_slack $cell min] < min($hold, $::eco_hold_margin_ns)} {
                    set keep 0
                }
            }
            if {$keep && ([clock_spread max] > $slow_ceiling || [clock_spread min] > $fast_ceiling ||
                          [sram_lead] < $::lead_bound)} {
                set keep 0
            }
            if {!$keep} {
                replace_cell [plain_name $inst] $master
                set settled($inst) 1
                continue
            }
            incr kept
        }
        puts [format "%s round %d: %d cells one drive weaker, spread %.3f and %.3f ns, least SRAM lead %.3f ns" \
            $label $round $kept [clock_spread max] [clock_spread min] [sram_lead]]
        if {$kept == 0} {
            break
        }
    }
}

recover_tree [expr {max($spread_slow_before, $eco_spread_slow_ns)}] \
    [expr {max($spread_fast_before, $eco_spread_fast_ns)}] "clock tree"

repair_late_paths

# ------------------------------------------------------------------------------
# Hold and limits
# ------------------------------------------------------------------------------

# Hold below the margin
if {[worst_slack -min -corner fast] < $hold_margin_ns} {
    repair_timing -hold -hold_margin $hold_margin_ns -setup_margin $eco_setup_margin_ns {*}$hold_options
}
# The router's own repair of limits also buffers nets against coupling,
# which no limit asks for, so it runs only where a limit is newly missed.
if {[lmap now [limit_violations] before $limits_before {expr {$now > $before}}] ne {0 0 0}} {
    repair_design
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists state_before($name)] && $state_before($name) eq [cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of the changed nets
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {![info exists state_before($inst)] || $state_before($inst) ne [cell_state [$iterm getInst]]} {
            set changed 1
        }
    }
    if {$changed && [$net getSigType] in {SIGNAL CLOCK}} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "routing: $rerouted nets to route again"

# The congestion markers of the full global route stay in the database, and
# the report would list them again.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
}
set congestion [file join $reports 5_eco_congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
}

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $reports 5_eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

set antenna_report [file join $reports 5_eco_antennas.rpt]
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
# Clock balance after the changes
# ------------------------------------------------------------------------------

# Weaker tree cells and their new wires move the branches apart again, by
# 0.11 ns of spread on the gated RTL, so the routing stage's balance runs
# once more on the extracted wires, its last round only delaying, and hold
# is then repaired where an end misses the margin. Each round first repairs
# the clock nets that the new wires left above the slew target, so that the
# last balance and the hold repair see the final tree.
#
# The recovery takes paths down to the setup margin on the old wires, and
# their new wires can take them further. The statistics unit's gain update
# went from +0.996 ns before the stage to +0.4997 ns after it, below the
# floor, with its clock arrivals unchanged, so late paths are repaired again
# on the extracted wires before each balance.
for {set round 0} {$round < $eco_balance_rounds} {incr round} {
    extract_for_timing 5_3_eco
    global_route -start_incremental
    repair_clock_slew "eco clock slew $round"
    repair_late_paths
    repair_early_launches
    set raise [expr {$round < $eco_balance_rounds - 1}]
    balance_branches "eco branch balance" $round balance_eco $raise
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}
# The balance leaves the spread well below the recovery's bound of 0.20 ns
# where the early launches could be delayed (trial A5: 0.198 ns from 0.381),
# and the balance buffers it added clock the virus. The tree is tried one
# drive weaker once more, up to the bounds that keep 0.05 ns to the
# specification's spread, or within the spread that the balance left.
extract_for_timing 5_3_eco
global_route -start_incremental
repair_clock_slew "eco clock slew after the balance"
recover_tree [expr {max([clock_spread max], $eco_spread_recovery_slow_ns)}] \
    [expr {max([clock_spread min], $eco_spread_recovery_fast_ns)}] "clock tree after the balance"
repair_late_paths
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

extract_for_timing 5_3_eco
if {[worst_slack -min -corner fast] < $hold_margin_ns} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_ns -setup_margin $eco_setup_margin_ns {*}$hold_options
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}
set antennas [check_antennas -report_file $antenna_report]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {![file exists $drc_report]} {
    fail "the router wrote no report $drc_report"
}
set file [open $drc_report]
set markers [regexp -all {violation type} [read $file]]
close $file
check_placement -verbose
check_fanout $max_fanout
global_connect
check_supply_pins

# The database is saved before the last extraction, which drops the router's
# patches.
save_stage 5_3_eco

extract_for_timing 5_3_eco
report_corners 5_eco

set setup_worst [worst_internal_slack]
set hold_worst [worst_slack -min -corner fast]
set spread_slow_after [clock_spread max]
set spread_fast_after [clock_spread min]
set lead_after [sram_lead]
set limits_after [limit_violations]
set slew_over_after [clock_nets_over_aim]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

array set resized {}
set weaker 0
set stronger 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists state_before($name)]} {
        incr added
        continue
    }
    set before [lindex $state_before($name) 0]
    if {$before eq $master} {
        continue
    }
    set steps [drive_steps $before]
    if {$before ni $eco_delay_cells && [lsearch -exact $steps $master] < [lsearch -exact $steps $before]} {
        incr weaker
    } else {
        incr stronger
    }
    set change "$before -> $master"
    if {![info exists resized($change)]} {
        set resized($change) 0
    }
    incr resized($change)
}

set summary [open [file join $reports 5_eco_summary.rpt] a]
puts $summary [format "%-40s %d" "cells made weaker" $weaker]
puts $summary [format "%-40s %d" "cells made stronger or faster" $stronger]
puts $summary [format "%-40s %d" "cells added" $added]
puts $summary [format "%-40s %d" "nets routed again" $rerouted]
puts $summary [format "%-40s %.3f to %.3f" "register setup slack, slow (ns)" $setup_before $setup_worst]
puts $summary [format "%-40s %.3f to %.3f" "hold slack, fast (ns)" $hold_before $hold_worst]
puts $summary [format "%-40s %.3f to %.3f" "core clock spread, slow (ns)" $spread_slow_before $spread_slow_after]
puts $summary [format "%-40s %.3f to %.3f" "core clock spread, fast early (ns)" $spread_fast_before $spread_fast_after]
puts $summary [format "%-40s %.3f to %.3f" "least SRAM clock lead, fast (ns)" $lead_before $lead_after]
puts $summary [format "%-40s %s" "slew, load, fanout limits missed" [join $limits_after ", "]]
puts $summary [format "%-40s %d to %d" "clock nets over the slew aim" $slew_over_before $slew_over_after]
puts $summary [format "%-40s %d" "gcells over the adjusted capacity" $overflow]
puts $summary [format "%-40s %d" "router DRC markers" $markers]
puts $summary [format "%-40s %d" "antenna violations" $antennas]
puts $summary ""
puts $summary [format "%-40s %s" "cell sizes changed" count]
foreach change [lsort [array names resized]] {
    puts $summary [format "%-40s %d" $change $resized($change)]
}
close $summary
puts [exec cat [file join $reports 5_eco_summary.rpt]]

if {$markers > 0} {
    fail "$markers DRC markers after the changes, listed in $drc_report"
}
if {$antennas > 0} {
    fail "$antennas antenna violations after the changes"
}
check_clock_slew 5_eco

# Where the routed design already missed a floor, the stage may lose no more
# than the nets that it routes again can move untouched paths.
set setup_floor [expr {min($eco_setup_floor_ns, $setup_before - $eco_reroute_drift_ns)}]
set hold_floor [expr {min($hold_margin_ns, $hold_before)}]
if {$setup_worst < $setup_floor} {
    fail [format "setup slack %.3f ns at the slow corner, below %.3f ns" $setup_worst $setup_floor]
}
if {$hold_worst < $hold_floor} {
    fail [format "hold slack %.3f ns at the fast corner, below %.3f ns" $hold_worst $hold_floor]
}
foreach corner {slow fast} before [list $spread_slow_before $spread_fast_before] \
    after [list $spread_slow_after $spread_fast_after] limit [list $eco_spread_slow_limit_ns $eco_spread_fast_limit_ns] {
    if {$after > max($before + $eco_reroute_drift_ns, $limit)} {
        fail [format "core clock spread %.3f ns at the %s corner, %.3f ns before the changes" $after $corner $before]
    }
}
if {$lead_after < min($lead_before - $eco_reroute_drift_ns, $eco_sram_lead_ns)} {
    fail [format "an SRAM clock leads its launching registers by %.3f ns, %.3f ns before the changes" $lead_after $lead_before]
}
foreach kind {slew load fanout} before $limits_before after $limits_after {
    if {$after > $before} {
        fail "$kind limits missed at $after pins, $before before the changes"
    }
}
