# ------------------------------------------------------------------------------
# scan_swap.tcl   Flip-flops swapped for their scan twins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_macros
set db    [ord::get_db]
set block [ord::get_db_block]

# swapMaster needs the same pins on both masters, so the scan twin is a new
# instance of the same name that takes over every connection.
proc swap_for_twin {inst scan_master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [ord::get_db_block] $scan_master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
}

# The swap runs before the power grid, because scan_replace crashes on IHP
# once the grid exists, and the router has no scan commands of its own.
array set twin $scan_twins
array set swapped {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists twin($name)]} {
        set scan_master [$db findMaster $twin($name)]
        if {$scan_master eq "NULL"} {
            fail "no master $twin($name) in the libraries"
        }
        swap_for_twin $inst $scan_master
        incr swapped($name)
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp* $name]
              && ![string match sg13g2_sdf* $name]} {
        lappend others "[$inst getName] ($name)"
    }
}

foreach name [lsort [array names swapped]] {
    puts [format "%-18s -> %-18s %6d" $name $twin($name) $swapped($name)]
}

# A register that has no scan twin would be left out of every chain.
if {[llength $others] > 0} {
    foreach entry [lrange $others 0 19] {
        puts "no scan twin: $entry"
    }
    fail "[llength $others] registers have no scan twin"
}

save_stage 2_3_scan_swap
