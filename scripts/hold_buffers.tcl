# ------------------------------------------------------------------------------
# hold_buffers.tcl   Hold buffers and scan hops of a layout
# ------------------------------------------------------------------------------

# Run by OpenROAD from the project root on HOLD_DEF with HOLD_LEFS.
foreach name {HOLD_DEF HOLD_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HOLD BUFFERS FAIL: $name is not set"
        exit 1
    }
}
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set per_um [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The router names the buffers of its hold repair hold<N>.
proc is_hold {inst} {
    return [expr {[string match hold* [$inst getName]] && [is_buffer $inst]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads at the end of a net, through buffers: {inst pin} pairs
proc end_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend loads {*}[end_loads $next]
            }
        } else {
            lappend loads [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Hold buffers by the pins they serve
# ------------------------------------------------------------------------------

array set kinds {scan 0 functional 0 shared 0 sram 0 reset 0}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set output [output_net $inst]
    set scan 0
    set other 0
    set sram 0
    set reset 0
    foreach load [end_loads $output] {
        lassign $load target pin
        if {$pin eq "SCD"} {
            incr scan
        } elseif {[[$target getMaster] isBlock]} {
            incr sram
        } elseif {$pin eq "RESET_B"} {
            incr reset
        } else {
            incr other
        }
    }
    if {$sram > 0} {
        incr kinds(sram)
    } elseif {$reset > 0 && $scan == 0 && $other == 0} {
        incr kinds(reset)
    } elseif {$scan > 0 && $other == 0} {
        incr kinds(scan)
    } elseif {$scan > 0} {
        incr kinds(shared)
    } else {
        incr kinds(functional)
    }
}

# ------------------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------------------

# Length of a hop is the distance between the driving register or latch and
# the scan input that it feeds, buffers on the way left out.
proc source_of {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set driver [[$input getNet] getFirstOutput]
    }
    return $driver
}

set hops 0
set length 0.0
set lockups 0
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        incr lockups
    }
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        continue
    }
    set driver [source_of [$scd getNet]]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} {
        continue
    }
    set from [[$driver getInst] getBBox]
    set to [$inst getBBox]
    if {[[[$driver getInst] getMaster] getType] ne "CORE"} {
        continue
    }
    incr hops
    set dx [expr {([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2.0}]
    set dy [expr {([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2.0}]
    set length [expr {$length + (abs($dx) + abs($dy)) / $per_um}]
}

puts [format "hold buffers: %d in all, %d on scan data inputs alone, %d on functional inputs, %d shared, %d on SRAM pins, %d on resets" \
    $total $kinds(scan) $kinds(functional) $kinds(shared) $kinds(sram) $kinds(reset)]
puts [format "scan hops: %d between cells, %.0f um in all, %d lock-up latches" $hops $length $lockups]
