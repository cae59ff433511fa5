# ------------------------------------------------------------------------------
# outline.tcl   Outline listing of a final DEF and its abstract
# ------------------------------------------------------------------------------

# Run by OpenROAD. The environment names the inputs and the listing:
# OUTLINE_LEFS, OUTLINE_DEF, OUTLINE_ABSTRACT, OUTLINE_OUT and OUTLINE_SOURCE.

proc stop {message} {
    puts "OUTLINE FAIL: $message"
    exit 1
}

foreach name {OUTLINE_LEFS OUTLINE_DEF OUTLINE_ABSTRACT OUTLINE_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach path [list $env(OUTLINE_DEF) $env(OUTLINE_ABSTRACT)] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

foreach lef $env(OUTLINE_LEFS) {
    read_lef $lef
}
read_def $env(OUTLINE_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$env(OUTLINE_DEF) holds no design"
}
set dbu_per_um [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [format %.3f [expr {double($dbu) / $::dbu_per_um}]]
}

proc box {rect} {
    return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Die and pad ring
# ------------------------------------------------------------------------------

set lines {}
lappend lines "die      [box [$block getDieArea]]"
lappend lines "core     [box [$block getCoreArea]]"

# Pad cells, corners and pad fillers are the ring, bond pads are covers.
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match PAD* $type]} {
        set kind pad
    } elseif {$type eq "COVER"} {
        set kind bond
    } elseif {$type eq "BLOCK"} {
        set kind macro
    } else {
        continue
    }
    dict incr kinds $kind
    lassign [$inst getLocation] x y
    lappend body($kind) [format "%-8s %-40s %-32s %10s %10s %s" $kind [plain [$inst getName]] \
        [$master getName] [um $x] [um $y] [$inst getOrient]]
}
foreach kind {pad bond macro} {
    if {![dict exists $kinds $kind]} {
        stop "the DEF has no instance of kind $kind"
    }
    lappend lines {*}[lsort $body($kind)]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Pin shapes and obstructions as the abstract gives them. Antenna figures
# belong to the pad cells and are left out.
set channel [open $env(OUTLINE_ABSTRACT)]
set abstract_lines [split [read $channel] "\n"]
close $channel

proc number {value} {
    return [format %.3f $value]
}

set abstract {}
set macro ""
set pin ""
set section ""
foreach line $abstract_lines {
    set words [regexp -all -inline {[^\s;]+} [regsub {#.*$} $line ""]]
    set values [lrange $words 1 end]
    switch -- [lindex $words 0] {
        MACRO     {set macro [lindex $values 0]}
        CLASS     {if {$section eq ""} {lappend abstract "class    $macro $values"}}
        SIZE      {lappend abstract "size     $macro [number [lindex $values 0]] [number [lindex $values 2]]"}
        PIN       {lassign [list pin [lindex $values 0] "" ""] section pin direction use}
        DIRECTION {set direction [lindex $values 0]}
        USE       {set use [lindex $values 0]}
        OBS       {set section obs}
        LAYER     {set layer [lindex $values 0]}
        END       {if {$values eq $pin} {set section ""}}
        RECT - POLYGON {
            set points [lmap value $values {number $value}]
            if {$section eq "pin"} {
                lappend abstract [format "%-8s %-20s %-6s %-6s %-9s %s %s" pin $pin $direction $use \
                    $layer [lindex $words 0] $points]
            } elseif {$section eq "obs"} {
                lappend abstract [format "%-8s %-9s %s %s" obs $layer [lindex $words 0] $points]
            } else {
                stop "a shape outside a pin or the obstructions: $line"
            }
        }
    }
}
if {[llength [lsearch -all $abstract "pin *"]] == 0} {
    stop "$env(OUTLINE_ABSTRACT) holds no pin shape"
}
lappend lines {*}[lsort $abstract]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The grid is every special wire and via of the supply nets but the rails of
# the cell rows: rings, straps, the SRAM straps and the via stacks. Wires are
# listed one by one, and the vias and fill patches of a via stack, which are
# many, as a count and a checksum of their places for each net and kind.
set grid {}
set groups {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set shape [$sbox getWireShapeType]
            if {$shape eq "FOLLOWPIN"} {
                continue
            }
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getBlockVia]
                }
                set key "$net_name [$via getName] $shape"
                lassign [$sbox getViaXY] x y
                lappend places($key) "$x $y"
                dict set groups $key via
            } elseif {$shape eq "DRCFILL"} {
                set key "$net_name [[$sbox getTechLayer] getName] $shape"
                lappend places($key) [box $sbox]
                dict set groups $key patch
            } else {
                lappend grid [format "%-8s %-4s %-9s %-8s %s" wire $net_name \
                    [[$sbox getTechLayer] getName] $shape [box $sbox]]
            }
        }
    }
}
if {[llength $grid] == 0} {
    stop "the DEF has no supply wiring beside the rails"
}
lappend lines {*}[lsort $grid]

set summaries {}
dict for {key kind} $groups {
    set sorted [join [lsort $places($key)] "\n"]
    lappend summaries [format "%-8s %-50s %7d %08x" $kind $key [llength $places($key)] [zlib crc32 $sorted]]
}
lappend lines {*}[lsort $summaries]

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------

set channel [open $env(OUTLINE_OUT) w]
puts $channel "# Outline of [$block getName], written by scripts/outline.tcl"
if {[info exists env(OUTLINE_SOURCE)] && $env(OUTLINE_SOURCE) ne ""} {
    puts $channel "# $env(OUTLINE_SOURCE)"
}
puts $channel [join $lines "\n"]
close $channel
puts [format "outline: %d pads, %d bond pads, %d macros, %d abstract shapes, %d grid wires, %d via and patch groups" \
    [dict get $kinds pad] [dict get $kinds bond] [dict get $kinds macro] [llength $abstract] \
    [llength $grid] [llength $summaries]]
