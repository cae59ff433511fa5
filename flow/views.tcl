# ------------------------------------------------------------------------------
# views.tcl   Abstract, netlists and mode constraints for hand-off
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 6_final
set block [ord::get_db_block]
set views [file join $build_dir views]
file mkdir $views

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The chip is bonded, not routed to, so each layer in use is blocked over its
# whole extent rather than shape by shape.
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]

set pins 0
foreach bterm [$block getBTerms] {
    incr pins [llength [$bterm getBPins]]
}
puts "abstract: [llength [$block getBTerms]] ports on $pins bond-pad pins"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Masters with no signal pin, and the bond pads above the pad cells, carry no
# logic and stay out of the simulation netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [$master getType] eq "COVER"} {
            lappend physical_only [$master getName]
        }
    }
}

set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
set removed 0
foreach name $physical_only {
    if {[dict exists $used $name]} {
        incr removed [dict get $used $name]
    }
}

write_verilog -remove_cells $physical_only [file join $views $design.v]
write_verilog -include_pwr_gnd [file join $views ${design}_lvs.v]
puts "netlists: [llength [$block getInsts]] instances for LVS, $removed physical cells left out for simulation"

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# Each mode is read into a mode of its own, on the built clock tree, as
# sign-off reads it, and written out flat.
set ::clock_tree_built 1
foreach entry $::env(VIEW_MODES) {
    lassign [split $entry :] mode files
    foreach sdc [split $files ,] {
        read_sdc -mode $mode $sdc
    }
    write_sdc -mode $mode [file join $views ${design}_$mode.sdc]
    puts "constraints: mode $mode from $files"
}
