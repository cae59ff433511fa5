# ------------------------------------------------------------------------------
# common.tcl   Design loading and saving for every stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_netlist {netlist} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::design
}

proc load_stage {name} {
    read_libraries
    read_db [file join $::build_dir $name.odb]
}

proc save_stage {name} {
    write_db [file join $::build_dir $name.odb.tmp]
    write_def [file join $::build_dir $name.def]
    file rename -force [file join $::build_dir $name.odb.tmp] [file join $::build_dir $name.odb]
}

# Parasitics are estimated from the kit's layer values. A hook of the tool
# may refine them.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    if {[info exists ::env(PNR_HOOK)]} {
        source $::env(PNR_HOOK)
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stops the run with a message that the make target reports.
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# The database escapes the hierarchy separator and brackets of flat names.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        fail "instance $name is not in the netlist"
    }
    return $inst
}

# Every macro is placed inside the core, on the manufacturing grid, unrotated
# and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_instances]
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            puts "macro $name is not placed"
            incr faults
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MX}} {
            puts "macro $name is turned to [$inst getOrient]"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                puts "macros $name and [$other getName] overlap"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        fail "$faults faults in the macro placement"
    }
    puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance is on a supply net of its own kind.
proc check_supply_pins {} {
    set faults 0
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr checked
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$faults < 20} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr faults
            }
        }
    }
    if {$faults > 0} {
        fail "$faults unconnected supply pins"
    }
    puts "supply pins: $checked connected"
}
