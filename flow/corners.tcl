# ------------------------------------------------------------------------------
# corners.tcl   Slow and fast corners after placement
# ------------------------------------------------------------------------------

# From the clock tree on, hold is repaired at the fast corner and setup at the
# slow one, in one session with both loaded.
proc load_corners {name} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db [file join $::build_dir $name.odb]
}

# Extracted parasitics reach the timer through SPEF files. The nominal one is
# the stage's hand-off view, and each corner is timed on a copy with its
# capacitance scaled as sign-off scales it.
set flow_dir [file dirname [info script]]

# The platform's estimate values (setRC.tcl) leave each cut of the database
# at 0.002, which the extraction reads as ohms, so a clock leaf extracted at
# 55 ohm where sign-off finds 308. Extraction therefore runs with the
# technology LEF's cut resistances, and the estimate values are put back
# after it.
proc lef_cut_resistances {lef} {
    set resistances {}
    set file [open $lef]
    set layer ""
    set cut 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> value]} {
            dict set resistances $layer $value
        }
    }
    close $file
    if {[dict size $resistances] == 0} {
        fail "no cut resistance in $lef"
    }
    return $resistances
}

proc extract_for_timing {name} {
    set spef [file join $::build_dir $name.spef]
    set tech [ord::get_db_tech]
    set estimates {}
    dict for {layer value} [lef_cut_resistances $::env(TECH_LEF)] {
        set cut [$tech findLayer $layer]
        lappend estimates $cut [$cut getResistance]
        $cut setResistance $value
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {cut value} $estimates {
        $cut setResistance $value
    }
    write_spef $spef
    foreach {corner factor} $::rc_corner_factors {
        set scaled [file join $::build_dir ${name}_$corner.spef]
        exec python3 [file join $::flow_dir scale_spef.py] $spef $scaled $factor
        read_spef -corner $corner $scaled
    }
}

# Setup and hold of each corner, written to the stage's summary and printed.
proc report_corners {stage} {
    set reports [file join $::build_dir reports]
    file mkdir $reports
    set summary [open [file join $reports ${stage}_summary.rpt] w]
    puts $summary [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {slow fast} {
        puts $summary [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $summary
    puts [exec cat [file join $reports ${stage}_summary.rpt]]

    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > [file join $reports ${stage}_setup.rpt]
    report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > [file join $reports ${stage}_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $reports ${stage}_limits.rpt]
}

# Sign-off holds every net, clocks included, to the kit's fanout limit.
proc check_fanout {limit} {
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > $limit} {
            if {$over < 20} {
                puts "net [$net getName] drives $loads loads"
            }
            incr over
        }
    }
    if {$over > 0} {
        fail "$over nets drive more than $limit loads"
    }
    puts "fanout: no net drives more than $limit loads"
}
