# ------------------------------------------------------------------------------
# macros.tcl   SRAM rows, halos and corridor blockages
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]

set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc macro {name} {
    return [find_instance [format $::macro_path $name]]
}

proc width {inst} {
    return [um [[$inst getMaster] getWidth]]
}

proc height {inst} {
    return [um [[$inst getMaster] getHeight]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows of 512x64 macros
# ------------------------------------------------------------------------------

# Rows 1 and 2, and rows 3 and 4, stand back to back one halo apart, since no
# pins face each other there. The outer rows leave the north and south bands.
set row_tops {}
set top [expr {$core_y1 - $north_band_um}]
foreach row [lrange $macro_rows 0 1] {
    lappend row_tops $top
    set top [expr {$top - [height [macro [lindex $row 0]]] - $macro_halo_um}]
}
set central_top [expr {$top + $macro_halo_um}]

set bottom [expr {$core_y0 + $south_band_um}]
set row_bottoms {}
foreach row [lreverse [lrange $macro_rows 2 3]] {
    set row_bottoms [linsert $row_bottoms 0 $bottom]
    set bottom [expr {$bottom + [height [macro [lindex $row 0]]] + $macro_halo_um}]
}
set central_bottom [expr {$bottom - $macro_halo_um}]

set index 0
foreach row $macro_rows {
    lassign $row west east orientation
    set west_inst [macro $west]
    set east_inst [macro $east]
    if {$index < 2} {
        set y [expr {[lindex $row_tops $index] - [height $west_inst]}]
    } else {
        set y [lindex $row_bottoms [expr {$index - 2}]]
    }
    place $west_inst $core_x0 $y $orientation
    place $east_inst [expr {$core_x1 - [width $east_inst]}] $y $orientation
    incr index
}

# ------------------------------------------------------------------------------
# REF and PH beside the lanes
# ------------------------------------------------------------------------------

set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($central_bottom + $central_top) / 2}]
puts [format "central band %.2f to %.2f um, centre line %.2f um" $central_bottom $central_top $centre_y]

foreach entry $centre_macros {
    lassign $entry name side orientation
    set inst [macro $name]
    if {$side eq "west"} {
        set x [expr {$centre_x - $lane_block_um / 2 - [width $inst]}]
    } else {
        set x [expr {$centre_x + $lane_block_um / 2}]
    }
    # R0 has its pins at the bottom edge, so it stands above the centre line.
    if {$orientation eq "R0"} {
        set y [expr {$centre_y + $macro_halo_um}]
    } else {
        set y [expr {$centre_y - $macro_halo_um - [height $inst]}]
    }
    place $inst [expr {0.005 * round($x / 0.005)}] [expr {0.005 * round($y / 0.005)}] $orientation
}

# ------------------------------------------------------------------------------
# Halos and corridors
# ------------------------------------------------------------------------------

# The rows under each halo are cut for legalization, and a blockage over the
# halo keeps global placement out of it too, which the cut rows alone do not.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $macro_halo_um, $core_x0)}]
    set y0 [expr {max([um [$box yMin]] - $macro_halo_um, $core_y0)}]
    set x1 [expr {min([um [$box xMax]] + $macro_halo_um, $core_x1)}]
    set y1 [expr {min([um [$box yMax]] + $macro_halo_um, $core_y1)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# The corridor of each row pair runs between its west and east macros. A
# channel down its middle is kept free of cells for the FX buses, and the
# rest of the corridor holds their register stage.
foreach pair {{0 1} {2 3}} {
    set upper [macro [lindex [lindex $macro_rows [lindex $pair 0]] 0]]
    set lower [macro [lindex [lindex $macro_rows [lindex $pair 1]] 1]]
    set middle [expr {([um [[$upper getBBox] xMax]] + [um [[$lower getBBox] xMin]]) / 2}]
    set x0 [expr {$middle - $corridor_channel_um / 2}]
    set x1 [expr {$middle + $corridor_channel_um / 2}]
    set y0 [um [[$lower getBBox] yMin]]
    set y1 [um [[$upper getBBox] yMax]]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    puts [format "corridor channel %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]
}

check_macros

save_stage 2_2_macros
