# ------------------------------------------------------------------------------
# floorplan.tcl   Die, rows, tracks and the pad ring
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_netlist $::env(NETLIST)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set macro_area 0.0
foreach inst [macro_instances] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "macro area %.0f um2, planned %.0f um2" $macro_area $macro_area_um2]
if {abs($macro_area - $macro_area_um2) > 0.01 * $macro_area_um2} {
    fail "the netlist's macros do not match the planned macro area"
}

set core_low  $die_margin_um
set core_high [expr {$die_margin_um + $core_side_um}]
puts [format "die %.2f um, core %.2f um, margin %.2f um" $die_side_um $core_side_um $die_margin_um]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_side_um $die_side_um] \
    -core_area [list $core_low $core_low $core_high $core_high]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks start at the core corner so that they line up with the rows.
set offset_x [expr {fmod($core_low, $track_pitch_x)}]
set offset_y [expr {fmod($core_low, $track_pitch_y)}]
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
        -x_offset $offset_x -y_offset $offset_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

set pad_row_offset [expr {$seal_ring_um + $bond_pad_um}]
make_fake_io_site -name corner_site -width $pad_depth_um -height $pad_depth_um
make_io_sites -horizontal_site $io_site_name -vertical_site $io_site_name \
    -corner_site corner_site -offset $pad_row_offset

# Expands the edge lists of the settings into pad instance names.
proc pad_names {edge} {
    set names {}
    array set count {}
    foreach entry $::pad_order($edge) {
        if {[regexp {^(VDD|VSS|IOVDD|IOVSS)$} $entry]} {
            set kind [string tolower $entry]
            if {![info exists count($kind)]} {
                set count($kind) 0
            }
            lappend names u_pad_${kind}_${edge}_$count($kind)
            incr count($kind)
        } elseif {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $entry -> port first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names u_pad_${port}_$bit
            }
        } else {
            lappend names u_pad_$entry
        }
    }
    return $names
}

# Pads are spread evenly between the corner cells. Each gap must take an I/O
# filler, because some supply pads break the kit's rules where they abut.
set row_start  [expr {$pad_row_offset + $pad_depth_um}]
set row_length [expr {$die_side_um - 2 * $row_start}]
set pad_count 0
foreach edge {west north east south} {
    set names [pad_names $edge]
    set width [um [[[find_instance [lindex $names 0]] getMaster] getWidth]]
    set count [llength $names]
    set gap [expr {($row_length - $count * $width) / ($count + 1)}]
    if {$gap < $io_filler_min_um} {
        fail "the $edge edge has no room for $count pads"
    }
    set row IO_[string toupper $edge]
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$gap * ($i + 1) + $width * $i}]
        if {$edge eq "west" || $edge eq "east"} {
            set location [expr {floor($die_side_um - $row_start - $along - $width)}]
        } else {
            set location [expr {floor($row_start + $along)}]
        }
        place_pad -row $row -location $location [lindex $names $i]
        incr pad_count
    }
    puts [format "%-5s %2d pads, gap %.1f um" $edge $count $gap]
}

set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
if {[llength $pads] != $pad_count} {
    fail "the netlist has [llength $pads] pads and the pad order $pad_count"
}

place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset $pads
remove_io_rows

# Signal ports on the bond pads' Metal5
# The bond pad is a stack from Metal2 to TopMetal2, and signals are held to
# Metal5 and below, so each signal port is declared on the pad's Metal5 shape.
# Supply ports stay on TopMetal2, where the grid's ring meets them.
set port_layer [[$block getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        set rects {}
        foreach box $boxes {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box $boxes {
            odb::dbBox_destroy $box
        }
        foreach rect $rects {
            odb::dbBox_create $bpin $port_layer {*}$rect
        }
    }
}

save_stage 2_1_floorplan
