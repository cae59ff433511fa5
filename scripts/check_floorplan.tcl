# ------------------------------------------------------------------------------
# check_floorplan.tcl   Layout against the floorplan, scan and spare targets
# ------------------------------------------------------------------------------

# Run by OpenROAD from the project root. The environment names the inputs:
# FLOORPLAN_DEF, FLOORPLAN_LEFS, FLOORPLAN_SETTINGS, FLOORPLAN_SPARES (the
# spare map) and FLOORPLAN_PENDING. Targets are read from the specification
# and the interface description, so that each number stands in one place only.

set results {}

proc report {item passed detail} {
    lappend ::results [list $item $passed $detail]
}

proc stop {message} {
    puts "FLOORPLAN FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The body of the numbered section of an RST document.
proc section {text number} {
    set lines [split $text "\n"]
    set body {}
    set inside 0
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        set line [lindex $lines $i]
        set title [regexp {^(\d+) \S} $line -> found]
        if {$title && [regexp {^=+$} [lindex $lines [expr {$i + 1}]]]} {
            set inside [expr {$found == $number}]
            incr i
            continue
        }
        if {$inside} {
            lappend body $line
        }
    }
    if {[llength $body] == 0} {
        stop "no section $number in the documents"
    }
    return [join $body "\n"]
}

# Rows of a simple RST table: every line between the second and third rules.
proc table_rows {body} {
    set rules 0
    set rows {}
    foreach line [split $body "\n"] {
        if {[regexp {^=+( +=+)+ *$} $line]} {
            incr rules
            continue
        }
        if {$rules == 2 && [string trim $line] ne ""} {
            lappend rows $line
        }
    }
    return $rows
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A DEF keeps the slashes of flat names escaped.
proc find_inst {name} {
    set inst [$::block findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        set inst [$::block findInst $name]
    }
    return $inst
}

proc plain {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

proc name_of {inst} {
    return [plain [$inst getName]]
}

# ------------------------------------------------------------------------------
# Targets from the documents
# ------------------------------------------------------------------------------

set specification [read_text doc/specification.rst]
set interface     [read_text doc/interface.rst]

set floorplan_text [section $specification 9]
set test_text      [section $specification 7]
set pads_text      [section $interface 1]

if {![regexp {fill (\d+)% of it} $floorplan_text -> target_utilization]} {
    stop "the specification gives no utilization"
}
if {![regexp {Macros get\s+a (\d+) um halo} $floorplan_text -> target_halo]} {
    stop "the specification gives no macro halo"
}
if {![regexp {Signals use (\w+) to (\w+)\.} $floorplan_text -> lowest_layer highest_layer]} {
    stop "the specification gives no signal layers"
}
if {![regexp {nearest\s+spare\s+of\s+each\s+type\s+lies\s+within\s+(\d+)\s+um} $floorplan_text -> target_spread]} {
    stop "the specification gives no spare spread"
}
set numbers {one 1 two 2 three 3 four 4 five 5 six 6 seven 7 eight 8}
if {![regexp {in one of (\w+) scan chains} $test_text -> chain_word] || ![dict exists $numbers $chain_word]} {
    stop "the specification gives no number of scan chains"
}
set target_chains [dict get $numbers $chain_word]

# Macro rows from north to south: {west east orientation}
set target_rows {}
foreach line [table_rows $floorplan_text] {
    if {[regexp {^Row \d+\s+(\w+) \(west\), (\w+) \(east\)\s+(R0|MX)} $line -> west east orientation]} {
        lappend target_rows [list [string tolower $west] [string tolower $east] $orientation]
    }
}
if {[llength $target_rows] == 0} {
    stop "the specification's floorplan table has no macro rows"
}

# Pad instances of each edge in order, from the interface description.
proc expand_pads {edge entries} {
    set names {}
    array set count {}
    foreach entry $entries {
        if {[regexp {^(VDD|VSS|IOVDD|IOVSS)$} $entry]} {
            set kind [string tolower $entry]
            if {![info exists count($kind)]} {
                set count($kind) 0
            }
            lappend names u_pad_${kind}_${edge}_$count($kind)
            incr count($kind)
        } elseif {[regexp {^(\w+)\[(\d+)\.\.(\d+)\]$} $entry -> port first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names u_pad_${port}_$bit
            }
        } else {
            lappend names u_pad_$entry
        }
    }
    return $names
}

set target_pads {}
set edge ""
set entries {}
foreach line [concat [table_rows $pads_text] {{End}}] {
    if {[regexp {^(West|North|East|South|End)\M\s*(.*)$} $line -> word rest]} {
        if {$edge ne ""} {
            dict set target_pads $edge [expand_pads $edge $entries]
        }
        set edge [string tolower $word]
        set entries {}
    } else {
        set rest $line
    }
    regsub {\s+\d+\s*$} $rest {} rest
    foreach entry [split $rest ","] {
        set entry [string trim $entry]
        if {$entry ne ""} {
            lappend entries $entry
        }
    }
}
if {[dict size $target_pads] != 4} {
    stop "the interface description's pad table does not give four edges"
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

source $env(FLOORPLAN_SETTINGS)

report settings/utilization [expr {abs($utilization * 100 - $target_utilization) < 0.01}] \
    "the flow sizes the core for [expr {$utilization * 100}]%, the specification for $target_utilization%"
report settings/halo [expr {$macro_halo_um >= $target_halo}] \
    "the flow keeps $macro_halo_um um around macros, the specification $target_halo um"
report settings/chains [expr {$scan_chains == $target_chains}] \
    "the flow stitches $scan_chains chains, the specification $target_chains"

set settings_rows {}
foreach row $macro_rows {
    lappend settings_rows [list {*}$row]
}
report settings/rows [expr {$settings_rows eq $target_rows}] \
    "the flow places the rows {$settings_rows}, the specification {$target_rows}"

set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set lowest  [lsearch $layer_names $lowest_layer]
set highest [lsearch $layer_names $highest_layer]
foreach {name value} [list signal $signal_layers clock $clock_layers] {
    lassign [split $value -] bottom top
    set inside [expr {[lsearch $layer_names $bottom] >= $lowest && [lsearch $layer_names $top] <= $highest
                      && [lsearch $layer_names $bottom] >= 0 && [lsearch $layer_names $top] >= 0}]
    report settings/${name}_layers $inside "the flow routes $name nets on $value, the specification allows $lowest_layer to $highest_layer"
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

foreach lef $env(FLOORPLAN_LEFS) {
    read_lef $lef
}
read_def $env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
set pads {}
set cell_area 0.0
set logic_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {$type eq "BLOCK"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
        if {![string match spare_* [$inst getName]]} {
            set logic_area [expr {$logic_area + $area}]
        }
    } elseif {[string match PAD* $type] && $type ne "PAD_SPACER"} {
        lappend pads $inst
    }
}
report placed/all [expr {$unplaced == 0}] "$unplaced instances are not placed"

# Utilization of the placed design, within one point of the target, counts
# the design's own cells. Spares and, on the final design, the clock trees
# and repairs come on top, so there it is only reported.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set detail [format "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core, %.1f%% with the spares, the target is %d%%" \
    $logic_area $macro_area $placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    $target_utilization]
if {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "final"} {
    puts "NOTE placed/utilization: not judged on the final design, $detail"
} else {
    report placed/utilization [expr {abs($placed_utilization - $target_utilization) <= 1.0}] $detail
}

# Halos
set halo [expr {round($target_halo * $dbu_per_um)}]
set boxes {}
foreach cell $cells {
    set other [$cell getBBox]
    lappend boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax] [$cell getName]]
}
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach entry $boxes {
        lassign $entry left bottom right top name
        if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
            lappend intruders "[plain $name] near [name_of $macro]"
        }
    }
}
report macros/halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $target_halo um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# Orientation: mirrored is allowed, rotated never.
set rotated {}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend rotated "[name_of $macro] [$macro getOrient]"
    }
}
report macros/rotation [expr {[llength $rotated] == 0}] "[llength $rotated] macros are rotated: $rotated"

# Rows, north to south, flush with the west and east core edges
set misplaced {}
set previous_bottom ""
set index 1
foreach row $target_rows {
    lassign $row west east orientation
    set row_top ""
    foreach {name side} [list $west west $east east] {
        set inst [find_inst u_core/u_mem_$name/u_macro]
        if {$inst eq "NULL" || $inst eq ""} {
            lappend misplaced "u_mem_$name is missing"
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            lappend misplaced "u_mem_$name is [$inst getOrient], not $orientation"
        }
        if {$side eq "west" && abs([$box xMin] - [$core xMin]) > $dbu_per_um} {
            lappend misplaced [format "u_mem_%s stands %.1f um off the west core edge" $name [um [expr {[$box xMin] - [$core xMin]}]]]
        }
        if {$side eq "east" && abs([$core xMax] - [$box xMax]) > $dbu_per_um} {
            lappend misplaced [format "u_mem_%s stands %.1f um off the east core edge" $name [um [expr {[$core xMax] - [$box xMax]}]]]
        }
        if {$previous_bottom ne "" && [$box yMax] > $previous_bottom} {
            lappend misplaced "u_mem_$name is not south of row [expr {$index - 1}]"
        }
        if {$row_top eq ""} {
            set row_top [$box yMax]
            set row_bottom [$box yMin]
        } elseif {[$box yMax] != $row_top} {
            lappend misplaced "u_mem_$west and u_mem_$east of row $index are not level"
        }
    }
    if {$row_top ne ""} {
        set previous_bottom $row_bottom
    }
    incr index
}
report macros/rows [expr {[llength $misplaced] == 0}] "[llength $misplaced] faults: [lrange $misplaced 0 5]"

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

proc edge_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        west  [expr {$x - [$::die xMin]}] \
        east  [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] \
        north [expr {[$::die yMax] - $y}]]
    set nearest ""
    foreach {edge distance} $distances {
        if {$nearest eq "" || $distance < $best} {
            set nearest $edge
            set best $distance
        }
    }
    return [list $nearest $x $y]
}

# Each pad on its edge, in the order of the interface description
set wrong_edge {}
set wrong_order {}
dict for {edge names} $target_pads {
    set positions {}
    foreach name $names {
        set inst [find_inst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            lappend wrong_edge "$name is missing"
            continue
        }
        lassign [edge_of $inst] found x y
        if {$found ne $edge} {
            lappend wrong_edge "$name is on the $found edge, not the $edge"
        }
        lappend positions [expr {$edge in {west east} ? -$y : $x}]
    }
    if {$positions ne [lsort -real $positions]} {
        lappend wrong_order $edge
    }
}
report pads/edges [expr {[llength $wrong_edge] == 0}] "[llength $wrong_edge] faults: [lrange $wrong_edge 0 5]"
report pads/order [expr {[llength $wrong_order] == 0}] "pads out of order on: $wrong_order"

# Each signal port reaches a pad of its own name.
set strays {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    set port [$bterm getName]
    regsub {\[(\d+)\]$} $port {_\1} base
    set pad_found ""
    foreach iterm [$net getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            set pad_found [[$iterm getInst] getName]
        }
    }
    if {$pad_found ne "u_pad_$base"} {
        lappend strays "$port reaches {$pad_found}"
    }
}
report pads/ports [expr {[llength $strays] == 0}] "[llength $strays] ports without their pad: [lrange $strays 0 5]"

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

# Master of each type in the map. Tie cells and spare clock gates serve the
# groups and have no spread target.
set spare_masters {
    nand2 sg13g2_nand2_1    nor2  sg13g2_nor2_1     inv   sg13g2_inv_1
    mux2  sg13g2_mux2_1     a21oi sg13g2_a21oi_1    o21ai sg13g2_o21ai_1
    xor2  sg13g2_xor2_1     buf4  sg13g2_buf_4      flop  sg13g2_sdfrbpq_1
    tie   sg13g2_tielo      gate  sg13g2_slgcp_1
}
set spread_types {nand2 nor2 inv mux2 a21oi o21ai xor2 buf4 flop}

# A map that is missing or holds a line that does not parse fails every spare
# item, since the spares it should name are then unknown.
set map_error ""
set map_lines {}
set map_path [expr {[info exists env(FLOORPLAN_SPARES)] ? $env(FLOORPLAN_SPARES) : ""}]
if {$map_path eq "" || ![file readable $map_path]} {
    set map_error "no spare map at {$map_path}"
} else {
    set number 0
    set bad {}
    foreach line [split [read_text $map_path] "\n"] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        # The map of a metal-only change adds the use of each spare.
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields group type name master x y clock use
        if {[llength $fields] ni {7 8} || ($use ne "" && ![regexp {^(free|used:\w+)$} $use])
            || ![regexp {^(g\d{3,}|r\d{2,})$} $group]
            || ![dict exists $spare_masters $type] || ![string match spare_* $name]
            || ![string is double -strict $x] || ![string is double -strict $y]} {
            lappend bad $number
            continue
        }
        lappend map_lines [list $number $group $type $name $master]
    }
    if {[llength $bad] > 0} {
        set map_error "lines [lrange $bad 0 4] of $map_path do not parse"
    } elseif {[llength $map_lines] == 0} {
        set map_error "$map_path lists no spares"
    }
}

# Every entry stands in the design with the master of its type, and every
# instance of the spare prefix is in the map.
set spares {}
set spare_flops {}
set map_faults {}
set spare_area 0.0
set groups {}
foreach entry $map_lines {
    lassign $entry number group type name master
    if {[dict exists $spares $name]} {
        lappend map_faults "$name is listed twice"
        continue
    }
    set inst [find_inst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        lappend map_faults "$name is missing"
        continue
    }
    set found [[$inst getMaster] getName]
    if {$master ne [dict get $spare_masters $type] || $found ne $master} {
        lappend map_faults "$name is $found, listed as $type $master"
    }
    dict set spares $name [list $type $inst]
    if {$type eq "flop"} {
        dict set spare_flops [$inst getName] 1
    }
    if {[string match g* $group]} {
        dict set groups $group 1
    }
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [name_of $inst]] && ![dict exists $spares [name_of $inst]]} {
        lappend map_faults "[name_of $inst] is not in the map"
    }
}
if {$map_error ne ""} {
    report spares/map 0 $map_error
} else {
    report spares/map [expr {[llength $map_faults] == 0}] [format \
        "%d spares in %d groups take %.0f um2, cells and macros fill %.1f%% of the core without them, %d faults%s" \
        [dict size $spares] [dict size $groups] $spare_area \
        [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}] [llength $map_faults] \
        [expr {[llength $map_faults] ? ": [lrange $map_faults 0 4]" : ""}]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The chain step after a net: a scan flop's SCD, a lock-up latch or a scan
# output pad. Buffers and inverters on the way are passed through.
proc successors {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo] > 0} {
        set todo [lassign $todo current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[$master getName] eq $::lockup_master && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[$master getType] eq "PAD_OUTPUT" && [string match u_pad_scan_out_* [$inst getName]]} {
                lappend found [list pad $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] ||
                      ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend todo $next
                }
            }
        }
    }
    return $found
}

set chained {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set pad [find_inst u_pad_scan_in_$chain]
    if {$pad eq "NULL" || $pad eq ""} {
        lappend chain_faults "u_pad_scan_in_$chain is missing"
        lappend lengths 0
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last ""
    set ending ""
    while {$net ne "NULL"} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set ending "a fork or an open end after [expr {$last eq "" ? "the scan input" : [name_of $last]}]"
            break
        }
        lassign [lindex $next 0] kind inst
        if {$kind eq "pad"} {
            set ending [name_of $inst]
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            set ending "a loop at [name_of $inst]"
            break
        }
        if {$kind eq "flop"} {
            dict set chained [$inst getName] $chain
            incr length
            set last $inst
            set net [[$inst findITerm Q] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {$ending ne "u_pad_scan_out_$chain"} {
        lappend chain_faults "chain $chain ends at $ending"
    }
    if {$last ne "" && [regexp $sync_pattern [name_of $last] -> prefix stage] && $stage == 0} {
        lappend chain_faults "chain $chain ends on the first stage [name_of $last]"
    }
    lappend lengths $length
}

# Registers are the kit's flip-flops and latches, lock-up latches aside. The
# spare flops of the map are in no chain, and they alone.
set outside {}
set chained_spares {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?df|dl[hl])} $master] || $master eq $lockup_master} {
        continue
    }
    if {[dict exists $spare_flops [$inst getName]]} {
        if {[dict exists $chained [$inst getName]]} {
            lappend chained_spares [name_of $inst]
        }
        continue
    }
    incr flop_count
    if {![dict exists $chained [$inst getName]]} {
        lappend outside [name_of $inst]
    }
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report scan/chains [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults: [lrange $chain_faults 0 5]"
report scan/registers [expr {[llength $outside] == 0 && $flop_count > 0}] \
    "[llength $outside] of $flop_count registers besides the spare flops are in no chain[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"
if {$map_error ne ""} {
    report scan/spares 0 $map_error
} else {
    report scan/spares [expr {[llength $chained_spares] == 0 && [dict size $spare_flops] > 0}] \
        "[llength $chained_spares] of [dict size $spare_flops] spare flops are in a chain[expr {[llength $chained_spares] ? ": [lrange $chained_spares 0 4]" : ""}]"
}

# About equal means within 1% of the longest chain, or two registers.
set spread [expr {$longest - $shortest}]
report scan/balance [expr {$longest > 0 && $spread <= max(2, 0.01 * $longest)}] "chain lengths $lengths"

# ------------------------------------------------------------------------------
# Spare spread
# ------------------------------------------------------------------------------

# Logic cells and spares are binned on a grid of half the target. For each bin
# of cells, the spares that can be nearest to some point of it are gathered
# ring by ring, until the next ring lies beyond the bound that the best spare
# sets for the whole bin. Bins are then measured cell by cell in order of
# that bound, until no bin left can hold a worse cell.
set limit [expr {round($target_spread * $dbu_per_um)}]
set bin [expr {$limit / 2}]
set rings [expr {([$die dx] + [$die dy]) / $bin + 2}]

array set cell_bins {}
foreach cell $cells {
    if {[[$cell getMaster] getType] ne "CORE" || ![$cell isPlaced]} {
        continue
    }
    lassign [centre $cell] x y
    lappend cell_bins([expr {$x / $bin}],[expr {$y / $bin}]) $x $y $cell
}

array set spare_bins {}
dict for {name entry} $spares {
    lassign $entry type inst
    lassign [centre $inst] x y
    lappend spare_bins($type,[expr {$x / $bin}],[expr {$y / $bin}]) $x $y $inst
}

set beyond {}
set worst_all -1
puts "Distance from a logic cell to the nearest spare of each type, at the farthest cell"
puts [format "%-6s %9s  %-40s %s" type "worst um" "logic cell" "nearest spare"]
foreach type $spread_types {
    if {[llength [array names spare_bins $type,*]] == 0} {
        lappend beyond "no $type spares"
        puts [format "%-6s %9s  %s" $type - "no spares of this type"]
        continue
    }

    # Candidate spares of each bin
    set bins {}
    foreach key [array names cell_bins] {
        lassign [split $key ,] column row
        set x0 [expr {$column * $bin}]
        set y0 [expr {$row * $bin}]
        set x1 [expr {$x0 + $bin}]
        set y1 [expr {$y0 + $bin}]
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
                    foreach {x y inst} [set $slot] {
                        set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
                        set close [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
                        if {$far < $bound} {
                            set bound $far
                        }
                        lappend near $close $x $y $inst
                    }
                }
            }
        }
        set candidates {}
        foreach {close x y inst} $near {
            if {$close <= $bound} {
                lappend candidates $x $y $inst
            }
        }
        lappend bins [list $bound $key $candidates]
    }

    # Cells of the bins with the loosest bounds
    set worst -1
    foreach entry [lsort -real -decreasing -index 0 $bins] {
        lassign $entry bound key candidates
        if {$bound <= $worst} {
            break
        }
        foreach {cell_x cell_y cell} $cell_bins($key) {
            set best Inf
            foreach {x y inst} $candidates {
                set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $inst
                }
            }
            if {$best > $worst} {
                set worst $best
                set worst_cell $cell
                set worst_spare $nearest
            }
        }
    }
    if {$worst < 0} {
        lappend beyond "no logic cells"
        continue
    }
    lassign [centre $worst_cell] x y
    puts [format "%-6s %9.1f  %-40s %s" $type [um $worst] \
        "[name_of $worst_cell] ([format %.1f [um $x]], [format %.1f [um $y]])" [name_of $worst_spare]]
    if {$worst > $limit} {
        lappend beyond [format "%s %.1f um" $type [um $worst]]
    }
    if {$worst > $worst_all} {
        set worst_all $worst
        set worst_type $type
    }
}
if {$map_error ne ""} {
    report spares/spread 0 $map_error
} elseif {[llength $beyond] > 0} {
    report spares/spread 0 "[llength $beyond] of [llength $spread_types] types beyond $target_spread um: $beyond"
} else {
    report spares/spread 1 [format "the nearest spare of each type lies within %.1f um of every logic cell (%s the farthest), the target is %d um" \
        [um $worst_all] $worst_type $target_spread]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signal wiring lies in the NETS section, supply wiring in SPECIALNETS.
set high_wires {}
set in_nets 0
set channel [open $env(FLOORPLAN_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS \d+} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach layer [lrange $layer_names [expr {$highest + 1}] end] {
            if {[string first $layer $line] >= 0 && $layer ni $high_wires} {
                lappend high_wires $layer
            }
        }
    }
}
close $channel
report placed/layers [expr {[llength $high_wires] == 0}] "signal wires on: $high_wires"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A miss may stand in the pending list under floorplan/ITEM, with its reason.
set pending {}
if {[file readable $env(FLOORPLAN_PENDING)]} {
    foreach line [split [read_text $env(FLOORPLAN_PENDING)] "\n"] {
        if {[regexp {^floorplan/(\S+)\s} $line -> item]} {
            dict set pending $item 1
        }
    }
}

set failures 0
foreach result $results {
    lassign $result item passed detail
    if {$passed && [dict exists $pending $item]} {
        puts "FAIL    $item: passes, so its pending row must go"
        incr failures
    } elseif {$passed} {
        puts "PASS    $item: $detail"
    } elseif {[dict exists $pending $item]} {
        puts "PENDING $item: $detail"
    } else {
        puts "FAIL    $item: $detail"
        incr failures
    }
}
if {$failures > 0} {
    puts "FLOORPLAN FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
