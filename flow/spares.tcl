# ------------------------------------------------------------------------------
# spares.tcl   Spare cell groups for metal-only changes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global
set db    [ord::get_db]
set block [ord::get_db_block]

set core [$block getCoreArea]
set reach [dbu $spare_place_reach_um]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------------------
# Logic cells by tile
# ------------------------------------------------------------------------------

# Tiles are the diamonds of the reach around the points of a lattice, which
# cover the core without gaps, so one group near each centre reaches all of
# its cells.
array set tile_cells {}
array set tile_area {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
        continue
    }
    set point [centre $inst]
    lassign $point x y
    set key [list [expr {round(double($x + $y) / (2 * $reach))}] \
                  [expr {round(double($x - $y) / (2 * $reach))}]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    lappend tile_cells($key) [list $point $area]
    set tile_area($key) [expr {[info exists tile_area($key)] ? $tile_area($key) + $area : $area}]
    lappend cells $point
}

# The clock trees start with cells at the core edge beside the clock pads,
# where global placement may have left none, so those points need reach too.
foreach name $spare_clock_pads {
    foreach iterm [[find_instance $name] getITerms] {
        if {[[$iterm getMTerm] getName] ni {p2c c2p} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend cells [list [expr {min(max($x, [$core xMin]), [$core xMax])}] \
                            [expr {min(max($y, [$core yMin]), [$core yMax])}]]
    }
}

# ------------------------------------------------------------------------------
# Group points
# ------------------------------------------------------------------------------

# Each tile with logic gets a group at its centre, and a dense tile one more
# for every share of its cell area, at the centres of equal-area slices of
# its cells.
proc area_centre {entries} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach entry $entries {
        lassign $entry point area
        set x [expr {$x + [lindex $point 0] * $area}]
        set y [expr {$y + [lindex $point 1] * $area}]
        set total [expr {$total + $area}]
    }
    return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

set points {}
foreach key [lsort -dictionary [array names tile_cells]] {
    lassign $key u v
    lappend points [list [expr {$reach * ($u + $v)}] [expr {$reach * ($u - $v)}]]
    set extra [expr {int($tile_area($key) / $spare_cell_area_um2)}]
    if {$extra == 0} {
        continue
    }
    set entries [lsort -integer -index {0 0} $tile_cells($key)]
    set share [expr {$tile_area($key) / $extra}]
    set slice {}
    set sum 0.0
    foreach entry $entries {
        lappend slice $entry
        set sum [expr {$sum + [lindex $entry 1]}]
        if {$sum >= $share * 0.999 && [llength $slice] > 0} {
            lappend points [area_centre $slice]
            set slice {}
            set sum 0.0
        }
    }
}
set density_groups [llength $points]

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# A group takes two rows. Row pairs are tried outward from the group's point
# until both rows hold the block, clear of blockages and of other groups.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages $blocked

# Repair later puts buffers on long nets across rows that global placement
# left empty, so every placeable point of the core needs reach as well. The
# rows are sampled on a grid of the 20 um that the reach leaves below the
# target, since a grid of half the reach left a repair buffer 151.7 um from
# its nearest xor2. Each free stretch of a row between blockages counts at
# its middle when no grid point falls in it: the channels between the halos
# of two macros in a row are only a few microns wide, and run 9's farthest
# cell, like the placement of the first 1.5 layout's (151.0 um), stood in one.
array set row_spans {}
foreach row $rows {
    lassign $row row_y row_x0 row_x1
    lappend row_spans($row_y) $row_x0 $row_x1
}

# Free stretches of a span at height y, outside every blockage
proc free_stretches {y x0 x1} {
    set cuts {}
    foreach box $::blockages {
        lassign $box a0 b0 a1 b1
        if {$b0 <= $y && $y <= $b1 && $a0 < $x1 && $x0 < $a1} {
            lappend cuts [list $a0 $a1]
        }
    }
    set stretches {}
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut a0 a1
        if {$a0 > $start} {
            lappend stretches [list $start $a0]
        }
        set start [expr {max($start, $a1)}]
    }
    if {$start < $x1} {
        lappend stretches [list $start $x1]
    }
    return $stretches
}

set step [dbu $spare_sample_um]
set placeable 0
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {![info exists row_spans($row_y)]} {
        continue
    }
    foreach {x0 x1} $row_spans($row_y) {
        foreach stretch [free_stretches $y $x0 $x1] {
            lassign $stretch a0 a1
            set first [expr {[$core xMin] + $step / 2 + $step * int(ceil(double($a0 - [$core xMin] - $step / 2) / $step))}]
            if {$first > $a1} {
                lappend cells [list [expr {($a0 + $a1) / 2}] $y]
                incr placeable
                continue
            }
            for {set x $first} {$x <= $a1} {incr x $step} {
                lappend cells [list $x $y]
                incr placeable
            }
        }
    }
}
puts "spares: $placeable placeable points of the core need reach too"

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc row_holds {y x0 x1} {
    foreach row $::rows {
        lassign $row row_y row_x0 row_x1 orient
        if {$row_y == $y && $row_x0 <= $x0 && $x1 <= $row_x1} {
            return $orient
        }
    }
    return ""
}

proc find_place {point width} {
    lassign $point px py
    set core_y0 [$::core yMin]
    set base_row [expr {($py - $core_y0) / $::row_height}]
    set base_x [expr {$px - $width / 2}]
    set base_x [expr {$base_x - $base_x % $::site_width}]
    set step [expr {10 * $::site_width}]
    for {set ring 0} {$ring < 40} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set y [expr {$core_y0 + ($base_row + 2 * $dy) * $::row_height}]
                set x [expr {$base_x + $dx * $step}]
                set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::row_height}]]
                set lower [row_holds $y $x [expr {$x + $width}]]
                set upper [row_holds [expr {$y + $::row_height}] $x [expr {$x + $width}]]
                if {$lower ne "" && $upper ne "" && ![overlaps $box $::blocked]} {
                    lappend ::blocked $box
                    return [list $x $y $lower $upper]
                }
            }
        }
    }
    fail "no place for a spare group near [um $px] [um $py] um"
}

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name in the libraries"
    }
    return $master
}

# Lower row: the two flip-flops, upper row: the logic gates, each row ending
# in the tie cells of its inputs.
set tie_master [master $spare_tie_master]
set flop_master [master $spare_flop_master]
set logic_width 0
foreach {type name count} $spare_logic {
    incr logic_width [expr {$count * [[master $name] getWidth]}]
}
set flop_width [expr {2 * [$flop_master getWidth]}]
set tie_width [expr {4 * [$tie_master getWidth]}]
set block_width [expr {max($logic_width, $flop_width) + $tie_width}]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Groups are given their legal places first. Cells that no placed group
# reaches then get one more at the centre of their neighbours that are out of
# reach too, until every cell is reached.
proc block_centre {place} {
    lassign $place x y
    return [list [expr {$x + $::block_width / 2}] [expr {$y + $::row_height}]]
}

# Global placement leaves some cells in blockages, which legalization moves
# out. Such a cell, or one that the nearest free place cannot reach, is left
# to the floorplan check on the final design.
proc cover {places} {
    set distances {}
    foreach point $::cells {
        set best ""
        foreach place $places {
            set distance [manhattan $point [block_centre $place]]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    set ::unreached 0
    while {1} {
        set far {}
        foreach point $::cells distance $distances {
            if {$distance > $::reach} {
                lappend far $point
            }
        }
        if {[llength $far] == 0} {
            break
        }
        set seed [lindex $far 0]
        set near {}
        foreach point $far {
            if {[manhattan $point $seed] <= $::reach} {
                lappend near [list $point 1.0]
            }
        }
        if {[overlaps [concat $seed $seed] $::blockages]} {
            set added ""
        } else {
            set added [find_place [area_centre $near] $::block_width]
            lappend places $added
        }
        set distances [lmap point $::cells distance $distances {
            if {$added ne ""} {
                set distance [expr {min($distance, [manhattan $point [block_centre $added]])}]
            }
            if {$point eq $seed && $distance > $::reach} {
                set distance 0
                incr ::unreached
            }
            set distance
        }]
    }
    return $places
}

# Farthest cell outside the blockages from its nearest group centre, and the
# nearest group of each
proc farthest_reach {centres} {
    set farthest 0
    set nearest {}
    foreach point $::open_cells {
        set best ""
        set index 0
        foreach centre $centres {
            set distance [manhattan $point $centre]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set owner $index
            }
            incr index
        }
        lappend nearest $owner
        set farthest [expr {max($farthest, $best)}]
    }
    return [list $farthest $nearest]
}

# Each group moves to the centre of the diamond that holds the cells nearest
# to it, over some rounds, and the centres with the shortest farthest reach
# are kept.
proc refine {centres rounds} {
    lassign [farthest_reach $centres] best_reach nearest
    set best_centres $centres
    for {set round 0} {$round < $rounds} {incr round} {
        array unset bounds
        foreach point $::open_cells owner $nearest {
            lassign $point x y
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            if {[info exists bounds($owner)]} {
                lassign $bounds($owner) u0 u1 v0 v1
                set bounds($owner) [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] \
                                         [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
            } else {
                set bounds($owner) [list $u $u $v $v]
            }
        }
        set moved {}
        set index 0
        foreach centre $centres {
            if {[info exists bounds($index)]} {
                lassign $bounds($index) u0 u1 v0 v1
                set u [expr {($u0 + $u1) / 2.0}]
                set v [expr {($v0 + $v1) / 2.0}]
                set centre [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]]
            }
            lappend moved $centre
            incr index
        }
        set centres $moved
        lassign [farthest_reach $centres] reach_now nearest
        if {$reach_now < $best_reach} {
            set best_reach $reach_now
            set best_centres $centres
        }
    }
    return $best_centres
}

# Cells that global placement left over a macro or its halo, or in a
# blockage, are moved out by legalization, so the reach is shortened for the
# others only.
set macro_boxes $blockages
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [dbu $macro_halo_um]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set open_cells {}
foreach point $cells {
    if {![overlaps [concat $point $point] $macro_boxes]} {
        lappend open_cells $point
    }
}

# The lattice points move first, which leaves fewer cells for the groups
# added for reach. Then every group moves once more and the groups take
# legal places again. That shortens the farthest reach without adding
# groups, and leaves room for the spread of the types inside a group: run 9
# and the first 1.5 layout had cells 149.9 and 151.0 um from a nand2 after
# placement, with every cell within 130 um of a group's centre.
set start_reach [lindex [farthest_reach $points] 0]
set places [cover [lmap point [refine $points $spare_refine_rounds] {find_place $point $block_width}]]
set covered_groups [llength $places]
set covered_reach [lindex [farthest_reach [lmap place $places {block_centre $place}]] 0]
set best_centres [refine [lmap place $places {block_centre $place}] $spare_refine_rounds]
set blocked $blockages
set places {}
foreach centre $best_centres {
    lassign $centre x y
    lappend places [find_place [list $x [expr {$y - $row_height}]] $block_width]
}
set places [cover $places]
lassign [farthest_reach [lmap place $places {block_centre $place}]] placed_reach
puts [format "spares: farthest open cell %.1f um from a lattice point, %.1f um from a group placed for reach, %.1f um after the groups moved" \
    [um $start_reach] [um $covered_reach] [um $placed_reach]]
if {$unreached > 0} {
    puts "spares: $unreached cells out of reach at global placement"
}
puts "spares: $density_groups groups on the lattice and by density, [expr {$covered_groups - $density_groups}] more for reach, [expr {[llength $places] - $covered_groups}] more after the groups moved"

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------


set tie_counts {}
set map [open [file join $build_dir spare_map.txt] w]
puts $map "# group type instance master x_um y_um clock_net"

proc map_line {group type inst clock_net} {
    lassign [centre $inst] x y
    puts $::map [format "%-5s %-6s %-24s %-18s %9.3f %9.3f %s" $group $type [$inst getName] \
        [[$inst getMaster] getName] [um $x] [um $y] $clock_net]
}

# Every input of a spare is tied low, eight inputs to a tie cell at most.
proc tie_inputs {group iterms x y orient} {
    set ties {}
    set index 0
    if {[dict exists $::tie_counts $group]} {
        set index [dict get $::tie_counts $group]
    }
    for {set first 0} {$first < [llength $iterms]} {incr first $::spare_tie_fanout} {
        set name spare_${group}_tie_$index
        set tie [odb::dbInst_create $::block $::tie_master $name]
        set net [odb::dbNet_create $::block ${name}_lo]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $iterms $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        lappend ties $tie
        set x [expr {$x + [$::tie_master getWidth]}]
        incr index
    }
    dict set ::tie_counts $group $index
    return [list $ties $x]
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Groups are numbered in a serpentine over horizontal strips, so that groups
# with consecutive numbers lie close together.
set keyed {}
foreach place $places {
    lassign $place x y
    set strip [expr {($y - [$core yMin]) / $reach}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $place]
}
set places [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

set flops {}
set group_count 0
set spare_area 0.0
foreach place $places {
    set group [format g%03d $group_count]
    lassign $place x y lower_orient upper_orient

    set flop_inputs {}
    set fx $x
    for {set index 0} {$index < 2} {incr index} {
        set flop [odb::dbInst_create $block $flop_master spare_${group}_flop_$index]
        $flop setOrient $lower_orient
        $flop setLocation $fx $y
        $flop setPlacementStatus PLACED
        lappend flop_inputs {*}[input_iterms $flop]
        lappend flops [list $group $flop]
        set fx [expr {$fx + [$flop_master getWidth]}]
    }
    lassign [tie_inputs $group $flop_inputs $fx $y $lower_orient] flop_ties

    set logic_inputs {}
    set logic_cells {}
    set lx $x
    set upper_y [expr {$y + $row_height}]
    foreach {type name count} $spare_logic {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [master $name] spare_${group}_${type}_$index]
            $inst setOrient $upper_orient
            $inst setLocation $lx $upper_y
            $inst setPlacementStatus FIRM
            lappend logic_inputs {*}[input_iterms $inst]
            lappend logic_cells [list $type $inst]
            set lx [expr {$lx + [[$inst getMaster] getWidth]}]
        }
    }
    lassign [tie_inputs $group $logic_inputs $lx $upper_y $upper_orient] logic_ties

    foreach entry $logic_cells {
        lassign $entry type inst
        $inst setDoNotTouch 1
        map_line $group $type $inst -
    }
    foreach tie [concat $flop_ties $logic_ties] {
        map_line $group tie $tie -
    }
    incr group_count
}

# ------------------------------------------------------------------------------
# Spare clock gates
# ------------------------------------------------------------------------------

# The flops of consecutive groups share a clock gate whose enables are tied
# low, so that they are tree sinks that never toggle. The gate hangs on the
# clock net that the design's own gates of the same clock take.
set clock_net [[[find_instance $spare_clock_pad] findITerm p2c] getNet]
set gate_master [master $spare_gate_master]
set region_count 0
for {set first 0} {$first < [llength $flops]} {incr first $spare_gate_fanout} {
    set region [format r%02d $region_count]
    set members [lrange $flops $first [expr {$first + $spare_gate_fanout - 1}]]
    set x 0
    set y 0
    foreach entry $members {
        lassign [centre [lindex $entry 1]] cx cy
        incr x $cx
        incr y $cy
    }
    set point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    lassign [find_place $point [expr {[$gate_master getWidth] + [$tie_master getWidth]}]] gx gy orient

    set gate [odb::dbInst_create $block $gate_master spare_gate_$region]
    set gated [odb::dbNet_create $block spare_gate_${region}_clk]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $gated
    $gate setOrient $orient
    $gate setLocation $gx $gy
    $gate setPlacementStatus PLACED
    lassign [tie_inputs $region [input_iterms $gate] [expr {$gx + [$gate_master getWidth]}] $gy $orient] gate_ties

    map_line $region gate $gate [$clock_net getName]
    foreach tie $gate_ties {
        map_line $region tie $tie -
    }
    foreach entry $members {
        lassign $entry group flop
        [$flop findITerm CLK] connect $gated
        map_line $group flop $flop [$gated getName]
    }
    incr region_count
}
close $map

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
global_connect
check_supply_pins
puts [format "spares: %d groups, %d clock gates, %.0f um2" $group_count $region_count $spare_area]

save_stage 3_2_spares
