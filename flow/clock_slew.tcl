# ------------------------------------------------------------------------------
# clock_slew.tcl   Clock net slew against the flow's aim
# ------------------------------------------------------------------------------

proc slew_pin {iterm} {
    return [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
}

# Worst slew at the loads of a net, rise or fall, at the slowest corner
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [slew_pin $iterm] slew_max])}]
        }
    }
    return $worst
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The flow may size the clock buffers and inverters that it placed itself.
# Clock gates, multiplexers, pads and the SRAM feeds, which the clock tree
# stage marks dont_touch, keep their size.
proc sizable_clock_driver {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    set cell [get_cells [plain_name $inst]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Nets driven by a cell whose output carries a clock, with that cell
proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [get_property [slew_pin $driver] clocks]] > 0} {
            lappend nets [list $net [$driver getInst]]
        }
    }
    return $nets
}

# Stronger cells of a buffer's or inverter's function, weakest first
proc stronger_masters {inst} {
    set masters {}
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family strength]} {
        return $masters
    }
    for {set next [expr {2 * $strength}]} {$next <= 64} {set next [expr {2 * $next}]} {
        if {[[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
            lappend masters ${family}_$next
        }
    }
    return $masters
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Target of every change that the flow makes to a clock net. The nets that
# are routed again after it may come out a little slower.
proc clock_slew_target {} {
    return [expr {$::clock_slew_aim_ns - $::clock_slew_reroute_ns}]
}

# The gcell of a guide nearest to the one at i, j, since a pin can lie
# across the edge of the gcell that its guide covers
proc nearest_gcell {cells i j} {
    set nearest ""
    set distance 1e12
    foreach cell [dict keys $cells] {
        lassign [split $cell ,] ci cj
        if {abs($ci - $i) + abs($cj - $j) < $distance} {
            set nearest $cell
            set distance [expr {abs($ci - $i) + abs($cj - $j)}]
        }
    }
    return $nearest
}

# Point halfway along a net's global route from one pin to another, as the
# centre of the middle gcell on the shortest path through the gcells of its
# guides, or halfway in a straight line where the net has no guides.
proc route_midpoint {net from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set size 1e12
    foreach guide $guides {
        set box [$guide getBox]
        set size [expr {min($size, [$box dx], [$box dy])}]
    }
    set cells [dict create]
    foreach guide $guides {
        set box [$guide getBox]
        for {set i [expr {[$box xMin] / $size}]} {$i < [$box xMax] / $size} {incr i} {
            for {set j [expr {[$box yMin] / $size}]} {$j < [$box yMax] / $size} {incr j} {
                dict set cells $i,$j 1
            }
        }
    }
    set start [nearest_gcell $cells [expr {$x0 / $size}] [expr {$y0 / $size}]]
    set goal [nearest_gcell $cells [expr {$x1 / $size}] [expr {$y1 / $size}]]

    # Breadth-first search over neighbouring gcells
    set previous [dict create $start ""]
    set front [list $start]
    while {[llength $front] > 0 && ![dict exists $previous $goal]} {
        set next {}
        foreach cell $front {
            lassign [split $cell ,] i j
            foreach neighbour [list [expr {$i + 1}],$j [expr {$i - 1}],$j $i,[expr {$j + 1}] $i,[expr {$j - 1}]] {
                if {[dict exists $cells $neighbour] && ![dict exists $previous $neighbour]} {
                    dict set previous $neighbour $cell
                    lappend next $neighbour
                }
            }
        }
        set front $next
    }
    if {![dict exists $previous $goal]} {
        return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set path [list $goal]
    while {[dict get $previous [lindex $path end]] ne ""} {
        lappend path [dict get $previous [lindex $path end]]
    }
    lassign [split [lindex $path [expr {[llength $path] / 2}]] ,] i j
    return [list [expr {round(($i + 0.5) * $size)}] [expr {round(($j + 0.5) * $size)}]]
}

# Register and macro clock pins below a net, through the tree's buffers and
# inverters
proc registers_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[get_property [slew_pin $iterm] is_register_clock]} {
            incr count
        } elseif {[sizable_clock_driver [$iterm getInst]]} {
            incr count [registers_below [output_net [$iterm getInst]]]
        }
    }
    return $count
}

# Loads that the strongest driver cannot reach within the target, most often
# on the far side of a macro row, are taken by a copy of the driver at its
# side, with the same stage count, where more registers than the setting
# lie below them. Where no more lie below them, or where every load is far,
# they get a buffer halfway along the route instead, which takes half of the
# wire and gives their registers one more stage for the branch balance to
# match. New cells are
# sized on estimated wires, while the timer holds the driver's old wire
# until the next extraction, so their nets are judged there and get no
# other change in the same repair.
# The net that a copy of a tree buffer or inverter takes its clock from: the
# net above it where that net has room for one more load, or else the output
# of a new copy of the cell above, beside it, whose own input net has room.
# Both keep the copy's stage count. NULL where neither has room.
proc copy_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return NULL
    }
    set upper [$input getNet]
    if {[load_count $upper] < $::max_fanout} {
        return $upper
    }
    set above [$upper getFirstOutput]
    if {$above eq "NULL"} {
        return NULL
    }
    set above_inst [$above getInst]
    set above_input [$above_inst findITerm A]
    if {$above_input eq "NULL" || [$above_input getNet] eq "NULL" ||
        [load_count [$above_input getNet]] >= $::max_fanout} {
        return NULL
    }
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst [$above_inst getName]_copy$index] ne "NULL"} {
        incr index
    }
    set copy [odb::dbInst_create $block [$above_inst getMaster] [$above_inst getName]_copy$index]
    set copy_net [odb::dbNet_create $block [$upper getName]_copy$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [$above_input getNet]
    [$copy findITerm [[$above getMTerm] getName]] connect $copy_net
    lassign [$above_inst getOrigin] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set ::clock_slew_changed($copy_net) 1
    return $copy_net
}

proc split_far_loads {net} {
    set driver [$net getFirstOutput]
    set far {}
    set pins {}
    set registers 0
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [slew_pin $iterm] slew_max] > [clock_slew_target]} {
            lappend far $iterm
            lappend pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            if {[get_property [slew_pin $iterm] is_register_clock]} {
                incr registers
            } else {
                incr registers [registers_below [output_net [$iterm getInst]]]
            }
            lassign [$iterm getAvgXY] found x y
            lappend points [list [lindex $pins end] $x $y]
        }
    }
    if {[llength $far] == 0} {
        return none
    }

    # Copy of the driver, on the net above it where that net takes one more
    # load within the kit's fanout limit, else on a copy of the driver above
    if {$registers > $::clock_slew_repeater_registers && [llength $far] < [load_count $net] &&
        [set upper [copy_input [$driver getInst]]] ne "NULL"} {
        set inst [$driver getInst]
        set block [ord::get_db_block]
        set index 0
        while {[$block findInst [$inst getName]_copy$index] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
        set copy_net [odb::dbNet_create $block [$net getName]_copy$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $upper
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lassign [$inst getOrigin] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set ::clock_slew_changed($copy_net) 1
        return copied
    }

    # Far loads on both sides of the driver gain nothing from one buffer,
    # which would stand beside the driver and see the same wire, so each side
    # gets a buffer of its own. The side is taken along the wider spread.
    lassign [$driver getAvgXY] found x0 y0
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set axis 1
        set middle $x0
    } else {
        set axis 2
        set middle $y0
    }
    set low {}
    set high {}
    foreach point $points {
        if {[lindex $point $axis] < $middle} {
            lappend low $point
        } else {
            lappend high $point
        }
    }
    if {[llength $low] > 0 && [llength $high] > 0} {
        set groups [list $low $high]
    } else {
        set groups [list $points]
    }

    # Buffer halfway along the route to each group, placed before any
    # buffer changes the net
    set sites {}
    foreach group $groups {
        set count [llength $group]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / $count}]
        lappend sites [route_midpoint $net [list $x0 $y0] [list $x $y]]
    }
    foreach group $groups site $sites {
        lassign $site x y
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::clock_slew_repeater \
            -load_pins [lmap point $group {lindex $point 0}] \
            -location [list [um $x] [um $y]] -buffer_name clkbuf_slew -net_name clknet_slew]]
        set new_net [output_net $buffer]
        set ::clock_slew_changed($new_net) 1
        foreach stronger [stronger_masters $buffer] {
            if {[load_slew $new_net] <= [clock_slew_target]} {
                break
            }
            replace_cell [plain_name $buffer] $stronger
        }
    }
    return buffered
}

# The driver takes the weakest stronger cell that brings its net within the
# target. Where the net above it has a driver of fixed size, a stronger cell
# may not take that net beyond sign-off's limits. Where the strongest cannot
# meet the target, the loads that it cannot reach are split off.
proc size_clock_driver {inst} {
    set net [output_net $inst]
    set input_net [[$inst findITerm A] getNet]
    set input_driver [$input_net getFirstOutput]
    set fixed_input [expr {$input_driver ne "NULL" && ![sizable_clock_driver [$input_driver getInst]]}]
    set master [[$inst getMaster] getName]
    foreach stronger [stronger_masters $inst] {
        replace_cell [plain_name $inst] $stronger
        if {$fixed_input && ![within_signoff $input_net]} {
            replace_cell [plain_name $inst] $master
            break
        }
        set master $stronger
        if {[load_slew $net] <= [clock_slew_target]} {
            return upsized
        }
    }
    if {[info exists ::clock_slew_changed($net)]} {
        return none
    }
    set ::clock_slew_changed($net) 1
    return [split_far_loads $net]
}

# Repairs every net of a sizable clock driver above the target. A stronger
# driver loads the net above it, so the repair goes on until a round changes
# nothing.
proc repair_clock_slew {label} {
    array unset ::clock_slew_changed
    set upsized 0
    set buffered 0
    set copied 0
    for {set round 0} {$round < 4} {incr round} {
        set over 0
        set changed 0
        foreach entry [clock_nets] {
            lassign $entry net driver
            if {![sizable_clock_driver $driver] || [load_slew $net] <= [clock_slew_target]} {
                continue
            }
            incr over
            switch [size_clock_driver $driver] {
                upsized  {incr upsized; incr changed}
                buffered {incr buffered; incr changed}
                copied   {incr copied; incr changed}
            }
        }
        if {$over == 0 || $changed == 0} {
            break
        }
    }
    set over 0
    foreach entry [clock_nets] {
        lassign $entry net driver
        if {[sizable_clock_driver $driver] && [load_slew $net] > [clock_slew_target]} {
            incr over
        }
    }
    puts [format "%s: %d clock drivers upsized, far loads of %d buffered and of %d copied, %d nets left above %.3f ns" \
        $label $upsized $buffered $copied $over [clock_slew_target]]
}

# Nets of sizable clock drivers above the aim
proc clock_nets_over_aim {} {
    set count 0
    foreach entry [clock_nets] {
        lassign $entry net driver
        if {[sizable_clock_driver $driver] && [load_slew $net] > $::clock_slew_aim_ns} {
            incr count
        }
    }
    return $count
}

# Worst slew at the clock pins of registers and macros, and at other loads
proc split_load_slew {net} {
    set clock_slew 0.0
    set other_slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [slew_pin $iterm]
        set slew [get_property $pin slew_max]
        if {[get_property $pin is_register_clock]} {
            set clock_slew [expr {max($clock_slew, $slew)}]
        } else {
            set other_slew [expr {max($other_slew, $slew)}]
        }
    }
    return [list $clock_slew $other_slew]
}

# A net of a fixed-size driver is held to sign-off's limits: its clock pins
# of registers and macros to the clock slew limit of the typical corner, and
# its other loads, cells of the tree, to the library's limit. The flow times
# only the slow and fast corners, so the slow corner's slew stands in for
# the typical one, which is lower for every cell and wire.
proc within_signoff {net} {
    lassign [split_load_slew $net] clock_slew other_slew
    return [expr {$clock_slew <= $::clock_slew_signoff_ns && $other_slew <= $::eco_slew_limit_ns}]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# A net of a sizable driver must meet the aim at every load, and a net of a
# fixed-size driver sign-off's limits.
proc check_clock_slew {stage} {
    set report [file join $::build_dir reports ${stage}_clock_slew.rpt]
    set file [open $report w]
    puts $file [format "%-44s %-24s %5s %9s %9s %9s %9s  %s" net cell pins \
        "clock pin" bound "others" bound verdict]
    set over {}
    set fixed 0
    set checked 0
    foreach entry [clock_nets] {
        lassign $entry net driver
        incr checked
        lassign [split_load_slew $net] clock_slew other_slew
        if {[sizable_clock_driver $driver]} {
            set clock_bound $::clock_slew_aim_ns
            set other_bound $::clock_slew_aim_ns
            set kind aim
        } else {
            set clock_bound $::clock_slew_signoff_ns
            set other_bound $::eco_slew_limit_ns
            set kind sign-off
            incr fixed
        }
        set verdict pass
        if {$clock_slew > $clock_bound || $other_slew > $other_bound} {
            set verdict "over $kind"
            lappend over [format "%s (%s, %.3f ns)" [$net getName] [[$driver getMaster] getName] \
                [expr {max($clock_slew, $other_slew)}]]
        }
        if {$kind eq "sign-off" || $verdict ne "pass"} {
            puts $file [format "%-44s %-24s %5d %9.3f %9.3f %9.3f %9.3f  %s" [$net getName] \
                [[$driver getMaster] getName] [llength [$net getITerms]] \
                $clock_slew $clock_bound $other_slew $other_bound $verdict]
        }
    }
    close $file
    if {$checked == 0} {
        fail "clock slew: no clock net at $stage"
    }
    puts [format "clock slew: %d clock nets, %d of them of fixed-size drivers, %d over their bound, listed in %s" \
        $checked $fixed [llength $over] $report]
    if {[llength $over] > 0} {
        foreach line [lrange $over 0 19] {
            puts "clock slew over: $line"
        }
        fail "[llength $over] clock nets over their slew bound at $stage (aim $::clock_slew_aim_ns ns at the slow corner)"
    }
}
