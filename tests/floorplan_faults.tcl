# ------------------------------------------------------------------------------
# floorplan_faults.tcl   Designs and settings with planted floorplan faults
# ------------------------------------------------------------------------------

# Run by OpenROAD from the project root. Writes FAULT_DIR/spares.def, with a
# functional register out of the chains and a spare group removed, and then
# FAULT_DIR/faults.def and faults_settings.tcl with the layout, chain and
# settings faults added. The floorplan check must fail on each.

foreach lef $env(FLOORPLAN_LEFS) {
    read_lef $lef
}
read_def $env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "floorplan faults: $message"
    exit 1
}

# A DEF keeps the slashes of flat names escaped.
proc find {name} {
    set inst [$::block findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        fail "no instance $name in the design"
    }
    return $inst
}

proc plain {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The next chain element after a net: the SCD of a scan flop, the D of a
# lock-up latch or a scan output pad, past buffers and hold buffers.
proc chain_sink {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set passed {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])
                || [string match u_pad_scan_out_* [$inst getName]]} {
                return $iterm
            }
            if {([regexp {^sg13g2_(buf|inv|dlygate)} $master] ||
                 ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")) && [output_net $inst] ne "NULL"} {
                lappend passed [output_net $inst]
            }
        }
        lappend nets {*}$passed
    }
    return NULL
}

proc scan_input {chain} {
    return [[[find u_pad_scan_in_$chain] findITerm p2c] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

if {![info exists env(FLOORPLAN_SPARES)] || ![file readable $env(FLOORPLAN_SPARES)]} {
    fail "no spare map"
}
set channel [open $env(FLOORPLAN_SPARES)]
set map [read $channel]
close $channel

set channel [open doc/specification.rst]
set specification [read $channel]
close $channel
if {![regexp {nearest\s+spare\s+of\s+each\s+type\s+lies\s+within\s+(\d+)\s+um} $specification -> target_spread]} {
    fail "the specification gives no spare spread"
}
set limit [expr {$target_spread * $dbu_per_um}]

# Spares of each spread type, by group, at their places in the design
set spread_types {nand2 nor2 inv mux2 a21oi o21ai xor2 buf4 flop}
set spare_flops {}
set group_cells {}
foreach line [split $map "\n"] {
    if {[llength [lassign [regexp -all -inline {\S+} $line] group type name]] != 4
        || ![regexp {^g\d+$} $group] || $type ni $spread_types} {
        continue
    }
    set inst [find $name]
    dict lappend group_cells $group [list $type {*}[centre $inst]]
    if {$type eq "flop"} {
        lappend spare_flops $group $inst
    }
}
if {[dict size $group_cells] < 2} {
    fail "the spare map lists too few groups"
}

# ------------------------------------------------------------------------------
# Functional register out of the chains
# ------------------------------------------------------------------------------

# The first register of chain 2 leaves its chain: its scan input is cut and
# its successor takes the scan input net instead.
set first [chain_sink [scan_input 2]]
if {$first eq "NULL" || [[$first getMTerm] getName] ne "SCD"} {
    fail "chain 2 does not begin with a scan flop"
}
set register [$first getInst]
set next [chain_sink [[$register findITerm Q] getNet]]
if {$next eq "NULL"} {
    fail "[plain [$register getName]] has no chain successor"
}
set head [$first getNet]
$first disconnect
$next disconnect
$next connect $head
puts "left [plain [$register getName]] out of chain 2"

# ------------------------------------------------------------------------------
# Spare group removed
# ------------------------------------------------------------------------------

# The group removed is the one in the densest area whose loss leaves some
# logic cell beyond the spread target. In a square lattice of groups the
# neighbours still cover a lost group's cells, so the densest group alone
# may not show the fault.
set bin [expr {round($limit / 2)}]
set rings [expr {([[$block getDieArea] dx] + [[$block getDieArea] dy]) / $bin + 2}]
array set cell_bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] && ![string match spare_* [$inst getName]]} {
        lassign [centre $inst] x y
        lappend cell_bins([expr {$x / $bin}],[expr {$y / $bin}]) $x $y
    }
}
array set spare_bins {}
dict for {group entries} $group_cells {
    foreach entry $entries {
        lassign $entry type x y
        lappend spare_bins($type,[expr {$x / $bin}],[expr {$y / $bin}]) $x $y $group
    }
}

# For every logic cell and type, the nearest spare and the nearest one of
# another group. The loss of a group opens the largest second distance of
# the cells it serves. The rings around a bin of cells end beyond the two
# nearest groups.
dict for {group entries} $group_cells {
    set gap($group) 0
}
foreach type $spread_types {
    foreach key [array names cell_bins] {
        lassign [split $key ,] column row
        set x0 [expr {$column * $bin}]
        set y0 [expr {$row * $bin}]
        set x1 [expr {$x0 + $bin}]
        set y1 [expr {$y0 + $bin}]
        set first_bound Inf
        set first_group ""
        set bound Inf
        set near {}
        for {set ring 0} {$ring <= $rings && ($ring - 1) * $bin <= $bound} {incr ring} {
            for {set i -$ring} {$i <= $ring} {incr i} {
                set step [expr {abs($i) == $ring ? 1 : 2 * $ring}]
                for {set j -$ring} {$j <= $ring} {incr j $step} {
                    set slot spare_bins($type,[expr {$column + $i}],[expr {$row + $j}])
                    if {![info exists $slot]} {
                        continue
                    }
                    foreach {x y group} [set $slot] {
                        set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
                        if {$group eq $first_group} {
                            set first_bound [expr {min($first_bound, $far)}]
                        } elseif {$far < $first_bound} {
                            set bound $first_bound
                            set first_bound $far
                            set first_group $group
                        } elseif {$far < $bound} {
                            set bound $far
                        }
                        lappend near [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}] $x $y $group
                    }
                }
            }
        }
        set candidates {}
        foreach {close x y group} $near {
            if {$close <= $bound} {
                lappend candidates $x $y $group
            }
        }
        foreach {cell_x cell_y} $cell_bins($key) {
            set nearest Inf
            foreach {x y group} $candidates {
                set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set owner $group
                }
            }
            set second Inf
            foreach {x y group} $candidates {
                set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                if {$group ne $owner && $distance < $second} {
                    set second $distance
                }
            }
            if {$second > $gap($owner)} {
                set gap($owner) $second
            }
        }
    }
}

# Logic cells in the 3 x 3 bins around each group
set ranking {}
dict for {group entries} $group_cells {
    lassign [lindex $entries 0] type x y
    set density 0
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set slot cell_bins([expr {$x / $bin + $i}],[expr {$y / $bin + $j}])
            if {[info exists $slot]} {
                incr density [expr {[llength [set $slot]] / 2}]
            }
        }
    }
    lappend ranking [list $group $density]
}
set removed ""
set rank 0
foreach candidate [lsort -integer -decreasing -index 1 $ranking] {
    lassign $candidate group density
    incr rank
    if {$gap($group) > $limit} {
        set removed $group
        break
    }
}
if {$removed eq ""} {
    fail "no single spare group leaves a logic cell beyond $target_spread um"
}

set count 0
foreach inst [$block getInsts] {
    if {[string match spare_${removed}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr count
    }
}
puts [format "removed the %d cells of spare group %s, number %d of %d by the logic cells around it, which leaves a logic cell %.1f um from a spare" \
    $count $removed $rank [llength $ranking] [expr {double($gap($removed)) / $dbu_per_um}]]

write_def [file join $env(FAULT_DIR) spares.def]

# ------------------------------------------------------------------------------
# Layout and chain faults
# ------------------------------------------------------------------------------

# FX0 with its pins down, against the MX of its row
set fx0 [find u_core/u_mem_fx0/u_macro]
$fx0 setPlacementStatus PLACED
$fx0 setOrient R0

# A cell 2 um east of CF0, inside its halo
set cf0_box [[find u_core/u_mem_cf0/u_macro] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
        $inst setLocation [expr {[$cf0_box xMax] + 2 * $dbu_per_um}] [expr {[$cf0_box yMin] + 10 * $dbu_per_um}]
        puts "moved [plain [$inst getName]] beside CF0"
        break
    }
}

# The clk and scan_en pads change places, and so edges.
set clk_pad  [find u_pad_clk]
set scan_pad [find u_pad_scan_en]
set clk_place  [$clk_pad getLocation]
set clk_orient [$clk_pad getOrient]
$clk_pad setPlacementStatus PLACED
$scan_pad setPlacementStatus PLACED
$clk_pad setOrient [$scan_pad getOrient]
$clk_pad setLocation {*}[$scan_pad getLocation]
$scan_pad setOrient $clk_orient
$scan_pad setLocation {*}$clk_place

# Chain 1 is cut after its scan input, behind any buffers that repair put
# on the input's net.
set cut [chain_sink [scan_input 1]]
if {$cut eq "NULL" || [[$cut getMTerm] getName] ne "SCD"} {
    fail "chain 1 has no register after its scan input"
}
$cut disconnect

# A spare flop of a group still in place is stitched in at the head of
# chain 0.
foreach {group spare} $spare_flops {
    if {$group ne $removed} {
        break
    }
}
set first [chain_sink [scan_input 0]]
if {$first eq "NULL"} {
    fail "chain 0 has no element after its scan input"
}
set head [$first getNet]
set spare_q [odb::dbNet_create $block [$spare getName]_chained]
$first disconnect
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $head
[$spare findITerm Q] disconnect
[$spare findITerm Q] connect $spare_q
$first connect $spare_q
puts "stitched [$spare getName] into chain 0"

write_def [file join $env(FAULT_DIR) faults.def]

# ------------------------------------------------------------------------------
# Settings fault
# ------------------------------------------------------------------------------

# A halo of 10 um, half the specification's
set channel [open flow/settings.tcl]
set settings [read $channel]
close $channel
if {![regsub {set macro_halo_um\s+[0-9.]+} $settings {set macro_halo_um     10.0} settings]} {
    fail "flow/settings.tcl sets no macro_halo_um"
}
set channel [open [file join $env(FAULT_DIR) faults_settings.tcl] w]
puts -nonewline $channel $settings
close $channel
