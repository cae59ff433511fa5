# ------------------------------------------------------------------------------
# clock_slew.tcl   Clock nets over the slew aim, by stage
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "CLOCK SLEW FAIL: $message"
    exit 1
}

foreach name {SLEW_LEFS SLEW_DEF SLEW_SDC SLEW_SLOW_LIBS SLEW_SLOW_SPEF SLEW_TYP_LIBS SLEW_TYP_SPEF
              SLEW_STAGES SLEW_LIMIT_PS SLEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set stage_files [lmap {stage def} $::env(SLEW_STAGES) {set def}]
foreach file [list {*}$::env(SLEW_LEFS) $::env(SLEW_DEF) $::env(SLEW_SDC) {*}$::env(SLEW_SLOW_LIBS) \
                  $::env(SLEW_SLOW_SPEF) {*}$::env(SLEW_TYP_LIBS) $::env(SLEW_TYP_SPEF) {*}$stage_files] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# The flow's aim at the slow corner, and sign-off's limit at the typical one
source [file join [file dirname [info script]] .. flow settings.tcl]
set aim_ns $eco_clock_slew_ns
set limit_ns [expr {$::env(SLEW_LIMIT_PS) / 1000.0}]

# ------------------------------------------------------------------------------
# Design at the slow and typical corners
# ------------------------------------------------------------------------------

foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
}
define_corners slow typ
foreach lib $::env(SLEW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(SLEW_TYP_LIBS) {
    read_liberty -corner typ $lib
}
read_def $::env(SLEW_DEF)
read_spef -corner slow $::env(SLEW_SLOW_SPEF)
read_spef -corner typ $::env(SLEW_TYP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A pin's worst slew at one corner. The pin's slew_max property is the worst
# over both corners and is read first, which also has the timer compute it;
# each corner's own figure then comes from the timing graph and must agree.
proc pin_slew {pin} {
    set worst [get_property $pin slew_max]
    set slews {}
    foreach corner {slow typ} {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge [sta::find_scene $corner] max 0 6]
                if {![string is double -strict $value]} {
                    fail "no $corner slew at [get_full_name $pin]: $value"
                }
                set slew [expr {max($slew, $value)}]
            }
        }
        lappend slews $slew
    }
    if {abs([tcl::mathfunc::max {*}$slews] - $worst) > 1e-5} {
        fail "slews of [get_full_name $pin] ($slews) disagree with its slew_max ($worst)"
    }
    return $slews
}

# Centre-line length of a routed net
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] == 2} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [micron $length]
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc stage_masters {def} {
    set masters {}
    set file [open $def]
    set in_components 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set masters [plain $name] $master
        }
    }
    close $file
    if {[dict size $masters] == 0} {
        fail "$def lists no component"
    }
    return $masters
}

set stages {}
foreach {stage def} $::env(SLEW_STAGES) {
    lappend stages $stage [stage_masters $def]
}
set stage_names [lmap {stage masters} $stages {set stage}]
if {[lindex $stage_names 0] ne "4_1_cts"} {
    fail "SLEW_STAGES must begin with 4_1_cts"
}

# The stage after which the driver stood as it is in the layout read: the
# first of the trailing stages that hold it with its final master, or the
# layout's own stage
proc chosen_at {cell master} {
    set chosen [file rootname [file tail $::env(SLEW_DEF)]]
    for {set index [expr {[llength $::stages] - 2}]} {$index >= 0} {incr index -2} {
        lassign [lrange $::stages $index [expr {$index + 1}]] stage masters
        if {![dict exists $masters $cell] || [dict get $masters $cell] ne $master} {
            break
        }
        set chosen $stage
    }
    return $chosen
}

proc driver_kind {cell master} {
    if {[string match sg13g2_IOPad* $master]} {
        return pad
    }
    if {[string match *lgcp* $master]} {
        return "clock gate"
    }
    if {[string match *mux* $master]} {
        return "clock mux"
    }
    if {[string match clkbuf_sram_pin_* $cell]} {
        return "SRAM pin buffer"
    }
    if {[string match clkbuf_sram_* $cell]} {
        return "SRAM feed"
    }
    if {[string match clkbuf_balance* $cell]} {
        return "balance buffer"
    }
    if {[string match clkbuf* $cell]} {
        return "tree cell"
    }
    return other
}

# Which step last chose the driver, from the stage at which it took its
# final form. Cells of the netlist that no stage sizes keep theirs.
proc chooser {cell master kind} {
    set stage [chosen_at $cell $master]
    if {$kind in {pad "clock gate" "clock mux"} && $stage eq [lindex $::stage_names 0]} {
        return "netlist (fixed)"
    }
    switch -- $stage {
        4_1_cts   {return "clock tree (4_1_cts)"}
        5_1_grt   {return "repair (5_1_grt)"}
        5_2_route {
            if {$kind eq "balance buffer" || [dict exists [dict get $::stages 4_1_cts] $cell]} {
                return "branch balance (5_2_route)"
            }
            return "repair (5_2_route)"
        }
        5_3_eco   {return "ECO stage (5_3_eco)"}
        6_final   {return "repair (6_1_finish)"}
    }
    return "repair ($stage)"
}

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

# Nets of the clock network, from each clock's port through every cell whose
# output carries a clock, then the nets that the layout marks as clock nets
# but that carry none, such as the branches of the spare clock gates.
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [get_nets [get_full_name $source]]
    }
}
set nets {}
set clocked {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $clocked $name]} {
        continue
    }
    dict set clocked $name 1
    lappend nets $net
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[llength [get_property $output clocks]] > 0} {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
}
set unclocked 0
foreach db_net [$block getNets] {
    if {[$db_net getSigType] eq "CLOCK" && ![dict exists $clocked [plain [$db_net getName]]]} {
        set net [get_nets -quiet [plain [$db_net getName]]]
        if {$net eq ""} {
            fail "clock net [plain [$db_net getName]] is not in the timer"
        }
        lappend nets $net
        incr unclocked
    }
}

set rows {}
set register_pins {}
foreach net $nets {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_top_level_port]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {[llength $loads] == 0} {
        fail "clock net $name has no load"
    }
    set slow 0.0
    set typ 0.0
    foreach pin $loads {
        lassign [pin_slew $pin] pin_slow pin_typ
        set slow [expr {max($slow, $pin_slow)}]
        set typ [expr {max($typ, $pin_typ)}]
        set master [get_property [$pin instance] ref_name]
        if {[dict exists $clocked $name] && [regexp {^sg13g2_(s?dfrbp|dllrq)} $master]} {
            lappend register_pins [list [get_full_name $pin] $pin_slow $pin_typ]
        }
    }
    if {$driver eq ""} {
        set cell "port $name"
        set master "board"
        set kind port
        set chooser "-"
        set pins [llength $loads]
    } else {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set cell [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        set kind [driver_kind $cell $master]
        set chooser [chooser $cell $master $kind]
        set pins [expr {[llength $loads] + 1}]
    }
    if {![dict exists $clocked $name]} {
        set kind "$kind, no clock"
    }
    set length [wire_length $db_net]
    if {$length eq ""} {
        if {$driver ne ""} {
            fail "clock net $name has no routed wire in $::env(SLEW_DEF)"
        }
        set length "-"
    } else {
        set length [format %.1f $length]
    }
    lappend rows [list $name $cell $master $kind $pins $length $slow $typ $chooser]
}

set register_count [llength $register_pins]
if {$register_count == 0} {
    fail "no register clock pin was found"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(SLEW_OUT) w]
puts $out "clock nets of [file tail $::env(SLEW_DEF)] over [format %.3f $aim_ns] ns at the slow corner or [format %.3f $limit_ns] ns at the typical corner"
puts $out "slow: [file tail $::env(SLEW_SLOW_SPEF)], typical: [file tail $::env(SLEW_TYP_SPEF)], mode from [file tail $::env(SLEW_SDC)]"
puts $out [format "%d clock nets, %d of them without a clock" [llength $rows] $unclocked]
puts $out ""
puts $out [format "%-36s %-34s %-16s %-24s %5s %9s %7s %7s %6s  %s" \
    net driver master kind pins "wire (um)" "slow" "typ" "ratio" "chosen by"]
set over_aim 0
set over_limit 0
foreach row [lsort -real -decreasing -index 6 $rows] {
    lassign $row name cell master kind pins length slow typ chooser
    if {$slow > $aim_ns} {
        incr over_aim
    }
    if {$typ > $limit_ns} {
        incr over_limit
    }
    if {$slow <= $aim_ns && $typ <= $limit_ns} {
        continue
    }
    puts $out [format "%-36s %-34s %-16s %-24s %5d %9s %7.4f %7.4f %6.3f  %s" \
        $name $cell $master $kind $pins $length $slow $typ [expr {$typ / $slow}] $chooser]
}
puts $out ""
puts $out [format "nets over the aim at the slow corner: %d, over the limit at the typical corner: %d" $over_aim $over_limit]

# Register clock pins, the pins that sign-off holds to its limit
set ratios {}
set pins_over_aim 0
set pins_over_limit 0
set worst {"" 0.0 0.0}
foreach entry $register_pins {
    lassign $entry name slow typ
    if {$slow <= 0.0} {
        fail "register clock pin $name has no slew at the slow corner"
    }
    lappend ratios [expr {$typ / $slow}]
    if {$slow > $aim_ns} {
        incr pins_over_aim
    }
    if {$typ > $limit_ns} {
        incr pins_over_limit
    }
    if {$typ > [lindex $worst 2]} {
        set worst $entry
    }
}
set ratios [lsort -real $ratios]
puts $out [format "register clock pins: %d, over the aim at the slow corner: %d, over the limit at the typical corner: %d" \
    $register_count $pins_over_aim $pins_over_limit]
puts $out [format "worst at the typical corner: %s, %.2f ps (%.4f ns at the slow corner)" \
    [lindex $worst 0] [expr {[lindex $worst 2] * 1000.0}] [lindex $worst 1]]
puts $out [format "typical to slow slew at the register clock pins: min %.3f, median %.3f, max %.3f" \
    [lindex $ratios 0] [lindex $ratios [expr {$register_count / 2}]] [lindex $ratios end]]
close $out
puts [exec cat $::env(SLEW_OUT)]
