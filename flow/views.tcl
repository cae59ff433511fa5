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
# Spare map
# ------------------------------------------------------------------------------

proc net_at {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return -
    }
    return [string map {\\ {}} [[$iterm getNet] getName]]
}

# Spares are found by their name prefix. A spare gate's CLK is on the clock
# tree and its GCLK clocks the spare flops of its region.
set spare_format "%-7s %-6s %-24s %-18s %9s %9s %-6s %-24s %s"
set spares {}
array set spare_master {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^spare_gate_(\w+)$} $name -> group]} {
        set type gate
    } elseif {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group type]} {
        fail "spare $name is named neither spare_<group>_<type>_<n> nor spare_gate_<region>"
    }
    set master [[$inst getMaster] getName]
    set spare_master($name) $master
    set box [$inst getBBox]
    set x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set y [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend spares [format $spare_format $group $type $name $master $x $y [$inst getOrient] \
        [net_at $inst CLK] [net_at $inst GCLK]]
}

# The spare stage's own map must name the same cells, so that none was lost
# or renamed on the way to the final database.
set map_path [file join $build_dir spare_map.txt]
if {[llength $spares] > 0 || [file exists $map_path]} {
    if {![file readable $map_path]} {
        fail "the database holds [llength $spares] spares but $map_path is missing"
    }
    set channel [open $map_path]
    set mapped {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line group type name master
        if {$master eq ""} {
            fail "cannot read the line '$line' of $map_path"
        }
        dict set mapped $name $master
    }
    close $channel
    set faults {}
    dict for {name master} $mapped {
        if {![info exists spare_master($name)]} {
            lappend faults "$name is not in the database"
        } elseif {$spare_master($name) ne $master} {
            lappend faults "$name is $spare_master($name), not $master"
        }
    }
    foreach name [array names spare_master] {
        if {![dict exists $mapped $name]} {
            lappend faults "$name is not in the map"
        }
    }
    if {[llength $faults] > 0} {
        fail "[llength $faults] spares differ from $map_path, such as [lrange [lsort $faults] 0 4]"
    }
}

set channel [open [file join $views ${design}_spares.txt] w]
puts $channel "# ${design}_spares.txt   Spare cells of $design for metal-only changes"
puts $channel "#"
puts $channel "# Found by the name prefix spare_ in 6_final.odb. Places are cell centres in um."
puts $channel "# clock_net is the net at a cell's CLK pin, gated_net the net at a spare gate's GCLK."
puts $channel "#"
if {[llength $spares] == 0} {
    puts $channel "# The database holds no cell named spare_*, so this layout has no spare cells."
    puts "spares: none in the database"
} else {
    puts $channel [format $spare_format "# group" type instance master x_um y_um orient clock_net gated_net]
    puts $channel [join [lsort -dictionary $spares] "\n"]
    set groups {}
    set gates 0
    foreach line $spares {
        lassign $line group type
        if {$type eq "gate"} {
            incr gates
        } elseif {$type ne "tie"} {
            dict set groups $group 1
        }
    }
    puts "spares: [llength $spares] cells in [dict size $groups] groups, $gates spare clock gates"
}
close $channel

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# Each mode of each grade is read into a mode of its own, on the built clock
# tree, as sign-off reads it, and written out flat as <grade>_<mode>.sdc. A
# mode sees only the variables that its grade gives it, so that none takes the
# core period of another.
set ::clock_tree_built 1
set mode_variables {}
foreach entry $::env(VIEW_MODES) {
    foreach setting [split [lindex [split $entry :] 3] ,] {
        lappend mode_variables [lindex [split $setting =] 0]
    }
}

foreach entry $::env(VIEW_MODES) {
    lassign [split $entry :] grade mode files settings
    foreach name [lsort -unique $mode_variables] {
        unset -nocomplain ::env($name)
    }
    foreach setting [split $settings ,] {
        lassign [split $setting =] name value
        set ::env($name) $value
    }
    foreach sdc [split $files ,] {
        read_sdc -mode ${grade}_$mode $sdc
    }
    write_sdc -mode ${grade}_$mode [file join $views ${grade}_$mode.sdc]
    puts "constraints: $grade mode $mode from $files[expr {$settings eq "" ? "" : " with $settings"}]"
}
