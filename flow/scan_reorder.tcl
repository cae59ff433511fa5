# ------------------------------------------------------------------------------
# scan_reorder.tcl   Scan chains reordered by clock leaf after the tree
# ------------------------------------------------------------------------------

# Sourced by the clock tree stage once the trees stand. The order between
# branches and the lock-up latches stay as stitched. Inside each branch the
# registers are regrouped by the leaf net that clocks them, so that most hops
# join two registers of one leaf and see no skew.

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_chain_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The next chain member after a net: a scan input or a lock-up latch's data
# input, through buffers and pairs of inverters, which repair puts on long
# nets. The gate ahead of the scan output pad ends a chain.
proc chain_next {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
            ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
            if {$inverted} {
                fail "[$inst getName] takes the scan data inverted"
            }
            lappend found $inst
        } elseif {[is_chain_buffer $inst]} {
            dict set ::hop_buffers [$inst getName] $inst
            set output [output_iterm $inst]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[chain_next [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
            }
        }
    }
    return $found
}

proc trace_chain {index} {
    set net [[[find_instance [format $::scan_in_pad $index]] findITerm p2c] getNet]
    set members {}
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            fail "chain $index branches or ends early after [llength $members] members"
        }
        set inst [lindex $next 0]
        if {[string match scan_out_gate_* [$inst getName]]} {
            return $members
        }
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
}

# Synchronizer stages stay together in stage order, as one element.
proc sync_key {inst} {
    if {[regexp $::sync_pattern [plain_name $inst] -> prefix stage rest]} {
        regsub {\$.*$} $rest {} rest
        return $prefix$rest
    }
    return ""
}

proc chain_elements {members} {
    set elements {}
    set current {}
    set current_key ""
    foreach inst $members {
        set key [sync_key $inst]
        if {[llength $current] > 0 && ($key eq "" || $key ne $current_key)} {
            lappend elements $current
            set current {}
        }
        lappend current $inst
        set current_key $key
    }
    if {[llength $current] > 0} {
        lappend elements $current
    }
    return $elements
}

# Nearest element first, from the point where the chain stands.
proc nearest_order {elements from} {
    set order {}
    while {[llength $elements] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach element $elements {
            set distance [scan_distance $from [scan_centre [lindex $element 0]]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set element [lindex $elements $best]
        lappend order $element
        set from [scan_centre [lindex $element end]]
        set elements [lreplace $elements $best $best]
    }
    return $order
}

# A segment's leaves follow each other from the nearest, and each leaf's
# registers by distance.
proc reorder_segment {elements from} {
    array set by_leaf {}
    set leaves {}
    foreach element $elements {
        set leaf [[[lindex $element 0] findITerm CLK] getNet]
        if {![info exists by_leaf($leaf)]} {
            lappend leaves $leaf
        }
        lappend by_leaf($leaf) $element
    }
    set order {}
    while {[llength $leaves] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach leaf $leaves {
            foreach element $by_leaf($leaf) {
                set distance [scan_distance $from [scan_centre [lindex $element 0]]]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        set leaf [lindex $leaves $best]
        set ordered [nearest_order $by_leaf($leaf) $from]
        lappend order {*}$ordered
        set from [scan_centre [lindex [lindex $ordered end] end]]
        set leaves [lreplace $leaves $best $best]
    }
    return $order
}

proc scan_reorder {} {
    set block [ord::get_db_block]
    set ::hop_buffers {}

    set hops_same_leaf 0
    set hops 0
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set members [trace_chain $index]
        set in_net [[[find_instance [format $::scan_in_pad $index]] findITerm p2c] getNet]

        # Segments run between lock-up latches.
        set segments {}
        set current {}
        foreach element [chain_elements $members] {
            if {[string match scan_lockup_* [[lindex $element 0] getName]]} {
                lappend segments $current $element
                set current {}
            } else {
                lappend current $element
            }
        }
        lappend segments $current

        set from [scan_centre [find_instance [format $::scan_in_pad $index]]]
        set order {}
        foreach segment $segments {
            if {[llength $segment] == 0} {
                continue
            }
            if {[string match scan_lockup_* [[lindex $segment 0 0] getName]]} {
                lappend order $segment
                set from [scan_centre [lindex $segment 0]]
                continue
            }
            set ordered [reorder_segment $segment $from]
            lappend order {*}$ordered
            set from [scan_centre [lindex [lindex $ordered end] end]]
        }

        # Each element's first member takes the previous member's output, and
        # the scan output pad the last one's.
        set previous_net $in_net
        set previous ""
        foreach element $order {
            set first [lindex $element 0]
            set pin [expr {[string match scan_lockup_* [$first getName]] ? "D" : "SCD"}]
            set iterm [$first findITerm $pin]
            $iterm disconnect
            $iterm connect $previous_net
            foreach inst $element {
                if {$previous ne "" && ![string match scan_lockup_* [$inst getName]] &&
                    ![string match scan_lockup_* [$previous getName]]} {
                    incr hops
                    if {[[$inst findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
                        incr hops_same_leaf
                    }
                }
                set previous $inst
            }
            set previous_net [[[lindex $element end] findITerm Q] getNet]
        }
        set out_pin [[find_instance scan_out_gate_$index] findITerm A]
        $out_pin disconnect
        $out_pin connect $previous_net
    }

    # Buffers and inverters of the old hops that now drive nothing go, with
    # their nets.
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach {name inst} $::hop_buffers {
            if {[$block findInst $name] eq "NULL"} {
                continue
            }
            set output [output_iterm $inst]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                continue
            }
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }

    puts "scan reorder: $hops_same_leaf of $hops hops within one leaf, $removed old hop buffers removed"
}

# The chain file is written from the database, and every register of the
# stitch must still be in it.
proc write_chain_file {chain_file domains} {
    array set domain $domains
    set out [open $chain_file.tmp w]
    set registers 0
    for {set index 0} {$index < $::scan_chains} {incr index} {
        foreach inst [trace_chain $index] {
            set name [plain_name $inst]
            if {[string match scan_lockup_* [$inst getName]]} {
                puts $out "$index lockup $name"
            } elseif {[info exists domain($name)]} {
                puts $out "$index $domain($name) $name"
                incr registers
            } else {
                fail "$name is in chain $index but was not stitched"
            }
        }
    }
    close $out
    if {$registers != [array size domain]} {
        fail "[array size domain] registers were stitched, $registers are in the chains"
    }
    file rename -force $chain_file.tmp $chain_file
}

proc read_chain_domains {chain_file} {
    set domains {}
    set file [open $chain_file]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3 && [lindex $line 1] ne "lockup"} {
            dict set domains [lindex $line 2] [lindex $line 1]
        }
    }
    close $file
    return $domains
}
