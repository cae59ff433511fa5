# ------------------------------------------------------------------------------
# clock_balance.tcl   Branch balance of the core clock tree
# ------------------------------------------------------------------------------

proc tree_cell {inst} {
    return [string match clkbuf* [$inst getName]]
}

# The builder balances each gated branch, and each leaf of free registers,
# only coarsely against the rest. A branch whose registers arrive early gets
# buffers, until it is within the tolerance of the aim, a quantile of all
# registers, and one that arrives far too late moves up the tree. Arrivals
# are the late ones at the slow corner.
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc is_register_clock {iterm} {
    return [regexp {^sg13g2_(s?dfrbp|dllrq)} [[[$iterm getInst] getMaster] getName]]
}

proc below_gate {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return 1
        }
        if {![tree_cell $inst]} {
            return 0
        }
    }
    return 0
}

# Register clock pins below a net, through the tree's own cells
proc subtree_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
            lappend pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
        } elseif {[tree_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[subtree_sinks [$output getNet]]
                }
            }
        }
    }
    return $pins
}

# Branches: each clock gate of the core clock with its input pin and every
# register below it, and each leaf buffer that clocks free registers.
proc clock_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match *lgcp* $master]} {
            set input CLK
        } elseif {[tree_cell $inst] && ![string match *inv* $master] && ![below_gate $inst]} {
            set input A
        } else {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set sinks {}
        if {$input eq "CLK"} {
            set pins [subtree_sinks $output]
        } else {
            set pins {}
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
                    lappend pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
                }
            }
        }
        foreach pin $pins {
            if {[lmap clock [get_property [get_pins $pin] clocks] {get_full_name $clock}] eq $::core_clock} {
                lappend sinks $pin
            }
        }
        if {[llength $sinks] > 0} {
            lappend branches [list $inst $input $sinks]
        }
    }
    return $branches
}

# Mean arrival of a branch's registers, late at the slow corner (max) or
# early at the fast one (min)
proc branch_mean {sinks kind} {
    set sum 0.0
    foreach pin $sinks {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_${kind}_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# The tree net that gives a branch the same clock polarity one stage earlier:
# the input of its buffer, or the input of the inverter pair above it.
proc upper_tree_net {net} {
    set inverters 0
    for {set depth 0} {$depth < 2} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
            return ""
        }
        set inst [$driver getInst]
        set net [[$inst findITerm A] getNet]
        if {![string match *inv* [[$inst getMaster] getName]]} {
            return [expr {$inverters == 0 ? $net : ""}]
        }
        incr inverters
        if {$inverters == 2} {
            return $net
        }
    }
    return ""
}

# A tree buffer or inverter of the next drive strength, where the kit has one
# and the net above it keeps its slew within the target
proc upsize_tree_cell {inst} {
    if {![tree_cell $inst]} {
        return 0
    }
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$master getName] -> family strength]} {
        return 0
    }
    set next [[ord::get_db] findMaster ${family}_[expr {2 * $strength}]]
    if {$next eq "NULL"} {
        return 0
    }
    $inst swapMaster $next
    if {[load_slew [[$inst findITerm A] getNet]] > [clock_slew_target]} {
        $inst swapMaster $master
        incr ::balance_slew_held
        return 0
    }
    return 1
}

# A leaf buffer of the next lower drive strength, down to the balance's
# smallest, where the slew at its loads stays within the target
proc downsize_tree_cell {inst} {
    set master [$inst getMaster]
    if {![regexp {^(sg13g2_buf)_(\d+)$} [$master getName] -> family strength] ||
        $strength <= $::clock_balance_min_strength} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster ${family}_[expr {$strength / 2}]]
    if {[load_slew [output_net $inst]] > [clock_slew_target]} {
        $inst swapMaster $master
        incr ::balance_slew_held
        return 0
    }
    return 1
}

# A branch's clock pin moved to the net above its leaf, where that net keeps
# its slew within the target. A leaf driver left without loads is removed.
proc raise_branch {iterm leaf upper} {
    $iterm disconnect
    $iterm connect $upper
    if {[load_slew $upper] > [clock_slew_target]} {
        $iterm disconnect
        $iterm connect $leaf
        incr ::balance_slew_held
        return 0
    }
    while {[load_count $leaf] == 0 && [tree_cell [[$leaf getFirstOutput] getInst]]} {
        set driver [[$leaf getFirstOutput] getInst]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        set leaf $above
    }
    return 1
}

# Whether every register below a tree net, through buffers, inverters and
# clock gates, arrives later than the aim by the tolerance. A driver that is
# made stronger for a late branch speeds up each branch below it, and one
# that also clocks branches on time would leave them early, after the round
# that could delay them.
proc late_below {net aim} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register_clock $iterm]} {
            set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
            if {[late_arrival $pin] < $aim + $::clock_balance_tolerance_ns} {
                return 0
            }
        } elseif {[tree_cell $inst] || [string match *lgcp* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                    ![late_below [$output getNet] $aim]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Worst setup slack of the paths that a branch's registers launch (Q) or
# capture (D), at the slow corner
proc sinks_slack {sinks pin_name} {
    set worst 1e9
    foreach pin $sinks {
        foreach data [get_pins -quiet [file dirname $pin]/$pin_name] {
            set slack [get_property $data slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# One round of branch balance on the parasitics that the timer holds. New
# buffers are named clkbuf_<prefix>_<n>. A raised branch can come out early
# and a weaker leaf buffer can leave one early, so the last round does
# neither.
set core_clock clk
set balance_count 0
set balance_slew_held 0

proc balance_branches {label round prefix raise} {
    set branches [clock_branches]
    set arrivals {}
    set early_arrivals {}
    foreach branch $branches {
        foreach pin [lindex $branch 2] {
            lappend arrivals [late_arrival $pin]
            lappend early_arrivals [get_property [get_pins $pin] arrival_min_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set early_arrivals [lsort -real $early_arrivals]
    set index [expr {int($::clock_balance_aim * ([llength $arrivals] - 1))}]
    set aim [lindex $arrivals $index]
    set fast_aim [lindex $early_arrivals $index]
    set delayed 0
    set raised 0
    set upsized 0
    set downsized 0
    set ::balance_slew_held 0
    foreach branch $branches {
        lassign $branch inst input sinks
        set offset [expr {[branch_mean $sinks max] - $aim}]
        set fast_offset [expr {[branch_mean $sinks min] - $fast_aim}]
        set pin [plain_name $inst]/$input
        set iterm [$inst findITerm $input]

        # A branch late by more than twice the tolerance at either corner
        # takes its clock from higher up the tree, one buffer or two
        # inverters above. In the last round, or where no upper net has
        # room, the driver of its clock takes the next drive strength.
        # Neither step may take a path of the branch below the balance's
        # setup margin: a raise makes its captures earlier, a delay its
        # launches later.
        if {($offset > 2 * $::clock_balance_tolerance_ns ||
             $fast_offset > 2 * $::clock_balance_fast_tolerance_ns) &&
            [sinks_slack $sinks D] > $::clock_balance_setup_margin_ns + $offset} {
            set leaf [$iterm getNet]
            set upper [upper_tree_net $leaf]
            if {$raise && $upper ne "" && [load_count $upper] < $::max_fanout &&
                [raise_branch $iterm $leaf $upper]} {
                incr raised
            } elseif {[late_below $leaf $aim] && [upsize_tree_cell [[$leaf getFirstOutput] getInst]]} {
                incr upsized
            }
            continue
        }
        set room [expr {[sinks_slack $sinks Q] - $::clock_balance_setup_margin_ns}]
        if {$offset < -$::clock_balance_tolerance_ns && $room >= $::clock_balance_buffer_ns} {
            # Before the last round, an early leaf of free registers takes a
            # weaker buffer, which delays it and draws less, where a delay
            # buffer would draw more. Where the weaker buffer would leave its
            # loads above the slew target, the leaf keeps its cell and gets
            # the delay buffer.
            if {$raise && $input eq "A" && [downsize_tree_cell $inst]} {
                incr downsized
                continue
            }

            # Behind a clock gate the buffers go after it, where they toggle
            # only while the gate is open.
            set count [expr {min(max(1, round(-$offset / $::clock_balance_buffer_ns)),
                                 int($room / $::clock_balance_buffer_ns))}]
            if {$input eq "CLK"} {
                set net [[$inst findITerm GCLK] getNet]
                set pins {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend pins "[plain_name [$load getInst]]/[[$load getMTerm] getName]"
                    }
                }
            } else {
                set pins [list $pin]
            }
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < $count} {incr index} {
                set buffer [insert_buffer -buffer_cell $::clock_balance_buffer -load_pins $pins \
                    -location [list [um $x] [um $y]] \
                    -buffer_name clkbuf_${prefix}_$::balance_count -net_name clknet_${prefix}_$::balance_count]
                if {$index == 0} {
                    set first [sta::sta_to_db_inst $buffer]
                }
                set pins [list [get_full_name $buffer]/A]
                incr ::balance_count
            }

            # The first buffer takes over every load of the gate or leaf.
            if {[load_slew [output_net $first]] > [clock_slew_target]} {
                size_clock_driver $first
                incr ::balance_slew_held
            }
            incr delayed
        }
    }
    puts [format "%s %d: aim %.3f ns, registers %.3f to %.3f ns, %d branches delayed, %d leaves downsized, %d raised, %d drivers upsized, %d steps held to the slew target" \
        $label $round $aim [lindex $arrivals 0] [lindex $arrivals end] $delayed $downsized $raised $upsized $::balance_slew_held]
}
