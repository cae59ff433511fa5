# ------------------------------------------------------------------------------
# pad_table.tcl   Pad list with bond-pad centres of a DEF
# ------------------------------------------------------------------------------

# Run by OpenROAD. PAD_DEF names the layout and PAD_LEFS the views that the
# flow placed it with. The table is printed in reStructuredText.

proc stop {message} {
    puts "PAD TABLE FAIL: $message"
    exit 1
}

foreach name {PAD_DEF PAD_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}

foreach lef $::env(PAD_LEFS) {
    read_lef $lef
}
read_def $::env(PAD_DEF)

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Bond pads
# ------------------------------------------------------------------------------

set kinds {
    sg13g2_IOPadIn      input
    sg13g2_IOPadOut*    output
    sg13g2_IOPadVdd     "core supply"
    sg13g2_IOPadVss     "core supply"
    sg13g2_IOPadIOVdd   "I/O supply"
    sg13g2_IOPadIOVss   "I/O supply"
}

set rows {}
foreach bond [$block getInsts] {
    if {[[$bond getMaster] getName] ne "bondpad_70x70"} {
        continue
    }
    set bond_name [$bond getName]
    if {![regexp {^IO_BOND_(.+)$} $bond_name -> pad_name]} {
        stop "bond pad $bond_name does not name its pad"
    }

    set pad [$block findInst $pad_name]
    if {$pad eq "NULL" || $pad eq ""} {
        stop "bond pad $bond_name has no pad $pad_name"
    }
    set master [[$pad getMaster] getName]
    set kind ""
    foreach {pattern value} $kinds {
        if {[string match $pattern $master]} {
            set kind $value
            break
        }
    }
    if {$kind eq ""} {
        stop "$pad_name is a $master, which has no kind here"
    }

    # Supply pads reach their net through the bond pad alone, so the port is
    # taken from the bond pad's net for every kind.
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL" || $net eq ""} {
        stop "$bond_name is not connected"
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
        stop "the net of $bond_name has [llength $ports] ports"
    }
    set port [[lindex $ports 0] getName]

    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # Nearest die edge, and the position along it in edge order
    set distances [list \
        West  [expr {$x - [$die xMin]}] \
        North [expr {[$die yMax] - $y}] \
        East  [expr {[$die xMax] - $x}] \
        South [expr {$y - [$die yMin]}]]
    set edge West
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    set along [expr {$edge in {West East} ? -$y : $x}]

    lappend rows [list $edge $along $pad_name $port $kind \
        [expr {$x / $dbu_per_um}] [expr {$y / $dbu_per_um}]]
}

if {[llength $rows] == 0} {
    stop "$::env(PAD_DEF) has no bond pads"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set rows [lsort -command {apply {{a b} {
    set rank {West 0 North 1 East 2 South 3}
    set by_edge [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
    if {$by_edge != 0} {
        return $by_edge
    }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $rows]

set header {Edge No. Instance Port Kind {x (um)} {y (um)}}
set lines {}
set count {}
foreach row $rows {
    lassign $row edge along pad_name port kind x y
    dict incr count $edge
    lappend lines [list $edge [dict get $count $edge] $pad_name $port $kind \
        [format %.1f $x] [format %.1f $y]]
}

set widths {}
foreach title $header {
    lappend widths [string length $title]
}
foreach line $lines {
    set column 0
    foreach field $line {
        lset widths $column [expr {max([lindex $widths $column], [string length $field])}]
        incr column
    }
}

proc print_line {fields widths} {
    set text {}
    foreach field $fields width $widths {
        lappend text [format "%-${width}s" $field]
    }
    puts [string trimright [join $text " "]]
}

set rule {}
foreach width $widths {
    lappend rule [string repeat = $width]
}

print_line $rule $widths
print_line $header $widths
print_line $rule $widths
foreach line $lines {
    print_line $line $widths
}
print_line $rule $widths
