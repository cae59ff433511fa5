# ------------------------------------------------------------------------------
# netlist.tcl   Queries of registers and nets for the metal-only change
# ------------------------------------------------------------------------------

# Synthesis keeps register names, with a suffix after '$', and the flow keeps
# the names of ports and pads. Every other net is found from those.

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

proc index_registers {} {
    array unset ::register_inst
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set dollar [string first {$} $name]
        if {$dollar > 0} {
            set ::register_inst([string range $name 0 [expr {$dollar - 1}]]) $inst
        }
    }
}

proc register {name} {
    if {![info exists ::register_inst($name)]} {
        fail "register $name is not in the database"
    }
    return $::register_inst($name)
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} {
        fail "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL" || $net eq ""} {
        fail "pin $name of [$inst getName] is not connected"
    }
    return $net
}

proc register_q {name} {
    return [pin_net [register $name] Q]
}

# The stage of a synchronizer that feeds no other stage of it is its output.
proc synchronizer_output {prefix stages} {
    set members {}
    for {set index 0} {$index < $stages} {incr index} {
        lappend members [register "$prefix\[$index\]"]
    }
    set outputs {}
    foreach inst $members {
        set feeds 0
        foreach iterm [[pin_net $inst Q] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $members} {
                set feeds 1
            }
        }
        if {!$feeds} {
            lappend outputs $inst
        }
    }
    if {[llength $outputs] != 1} {
        fail "synchronizer $prefix has [llength $outputs] output stages"
    }
    return [pin_net [lindex $outputs 0] Q]
}

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

proc is_sequential {master} {
    return [expr {[$master isBlock] || [string match *df* [$master getName]] ||
                  [string match *dll* [$master getName]] || [string match *lgcp* [$master getName]]}]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A Liberty function as a Tcl expression on bit vectors: v(PIN) holds one bit
# for each vector and mask has every bit set.
proc function_tokens {text} {
    return [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^']} $text]
}

proc parse_or {} {
    set left [parse_xor]
    while {[lindex $::tokens 0] eq "+"} {
        set ::tokens [lrange $::tokens 1 end]
        set left "($left | [parse_xor])"
    }
    return $left
}

proc parse_xor {} {
    set left [parse_and]
    while {[lindex $::tokens 0] eq "^"} {
        set ::tokens [lrange $::tokens 1 end]
        set left "($left ^ [parse_and])"
    }
    return $left
}

proc parse_and {} {
    set left [parse_not]
    while {[llength $::tokens] > 0 && [lindex $::tokens 0] ni {+ ^ ) '}} {
        if {[lindex $::tokens 0] eq "*"} {
            set ::tokens [lrange $::tokens 1 end]
        }
        set left "($left & [parse_not])"
    }
    return $left
}

proc parse_not {} {
    if {[lindex $::tokens 0] eq "!"} {
        set ::tokens [lrange $::tokens 1 end]
        return "(\$mask ^ [parse_not])"
    }
    set value [parse_atom]
    while {[lindex $::tokens 0] eq "'"} {
        set ::tokens [lrange $::tokens 1 end]
        set value "(\$mask ^ $value)"
    }
    return $value
}

proc parse_atom {} {
    set token [lindex $::tokens 0]
    set ::tokens [lrange $::tokens 1 end]
    if {$token eq "("} {
        set value [parse_or]
        set ::tokens [lrange $::tokens 1 end]
        return $value
    }
    if {$token eq "1"} {
        return "\$mask"
    }
    if {$token eq "0"} {
        return "0"
    }
    return "\$v($token)"
}

proc cell_function {master pin} {
    set key $master/$pin
    if {![info exists ::function_code($key)]} {
        set lib_pin [get_lib_pins -quiet $key]
        if {[llength $lib_pin] == 0} {
            fail "no Liberty pin $key"
        }
        set text [get_property [lindex $lib_pin 0] function]
        if {$text eq ""} {
            fail "Liberty pin $key has no function"
        }
        set ::tokens [function_tokens $text]
        set ::function_code($key) [parse_or]
    }
    return $::function_code($key)
}

proc apply_function {code values mask} {
    array set v $values
    return [expr $code]
}

# Values of nets as bit vectors. The caller sets the register outputs and
# ports in ::net_value first; a net reached without a value fails.
proc net_value {net} {
    set name [$net getName]
    if {[info exists ::net_value($name)]} {
        return $::net_value($name)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        fail "net $name has no driver and no value"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_sequential $master]} {
        fail "net $name comes from register [$inst getName], which has no value"
    }
    set values {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet]]
        }
    }
    set code [cell_function [$master getName] [[$driver getMTerm] getName]]
    set ::net_value($name) [apply_function $code $values $::vector_mask]
    return $::net_value($name)
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# Nets of the combinational fan-in of the given input pins, up to registers.
proc fanin_nets {iterms} {
    return [fanin_of_nets [lmap iterm $iterms {$iterm getNet}]]
}

proc fanin_of_nets {nets} {
    set found {}
    set stack $nets
    array set seen {}
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential [$inst getMaster]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    return $found
}

# The net that a chain of buffers and inverters starts from, and the number
# of inverters on the way.
proc repeater_root {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
            return [list $net $inversions]
        }
        if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [pin_net [$driver getInst] A]
    }
}

# Gates that a net reaches through buffers and inverters, with the pin that it
# enters by.
proc repeater_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            lappend loads {*}[repeater_loads [[output_iterm $inst] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Gain limit
# ------------------------------------------------------------------------------

set stats_prefix u_core/u_probe/u_stats
set probe_prefix u_core/u_probe

# The gain update writes G_MAX where the moved and floored gain exceeds it.
# Each bit of the G_MAX register meets the select of that arm in a gate of the
# gain registers' input cones. The select is the one net that the other
# inputs of those gates lead back to, through buffers and inverters, for all
# fifteen bits.
proc gain_limit_select {} {
    set d_pins {}
    foreach name [lsort [array names ::register_inst "$::stats_prefix/gain\\\[*\\\]"]] {
        lappend d_pins [pin [register $name] D]
    }
    if {[llength $d_pins] != 60} {
        fail "found [llength $d_pins] gain registers, not 60"
    }
    array set cone {}
    foreach net [fanin_nets $d_pins] {
        set cone([$net getName]) 1
    }
    set common {}
    for {set bit 0} {$bit < 15} {incr bit} {
        set roots {}
        foreach iterm [repeater_loads [register_q "$::probe_prefix/g_max_q\[$bit\]"]] {
            set inst [$iterm getInst]
            set out [output_iterm $inst]
            if {[is_sequential [$inst getMaster]] || $out eq "" ||
                ![info exists cone([[$out getNet] getName])]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] ne [[$iterm getMTerm] getName]} {
                    lappend roots [[lindex [repeater_root [$input getNet]] 0] getName]
                }
            }
        }
        set roots [lsort -unique $roots]
        if {$bit == 0} {
            set common $roots
        } else {
            set kept {}
            foreach name $common {
                if {$name in $roots} {
                    lappend kept $name
                }
            }
            set common $kept
        }
    }
    if {[llength $common] != 1} {
        fail "the G_MAX arms of the gain update share [llength $common] select nets ($common), not one"
    }
    return [[ord::get_db_block] findNet [lindex $common 0]]
}

# The select is compared on random register values with the gain update of
# the specification: the limit holds where max(G +- G_STEP, G_MIN) > G_MAX,
# and a restart takes it out. Returns 1 for that function, 0 for its inverse.
proc check_gain_limit_select {select vectors} {
    set ::vector_mask [expr {(1 << $vectors) - 1}]
    array unset ::net_value
    expr {srand(1)}
    foreach net [fanin_of_nets [list $select]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_sequential [[$iterm getInst] getMaster]]} {
                set ::net_value([$net getName]) [random_bits $vectors]
            }
        }
    }
    proc word {prefix first width} {
        set bits {}
        for {set index 0} {$index < $width} {incr index} {
            set name "$prefix\[[expr {$first + $index}]\]"
            set net [register_q $name]
            if {![info exists ::net_value([$net getName])]} {
                set ::net_value([$net getName]) [random_bits $::vectors_now]
            }
            lappend bits $::net_value([$net getName])
        }
        return $bits
    }
    set ::vectors_now $vectors
    # Unpacked arrays are flattened with element 0 in the top bits.
    for {set speaker 0} {$speaker < 4} {incr speaker} {
        set gain($speaker) [word $::stats_prefix/gain [expr {(3 - $speaker) * 15}] 15]
        set pe($speaker)   [word $::stats_prefix/pe [expr {(3 - $speaker) * 16}] 16]
        set pf($speaker)   [word $::stats_prefix/pf [expr {(3 - $speaker) * 16}] 16]
    }
    set channel [word $::stats_prefix/channel_q 0 2]
    set g_min   [word $::probe_prefix/g_min_q 0 15]
    set g_max   [word $::probe_prefix/g_max_q 0 15]
    set g_step  [word $::probe_prefix/g_step_q 0 15]
    set restart_net [register_q u_core/u_seq/probe_restart]
    if {![info exists ::net_value([$restart_net getName])]} {
        fail "the select does not depend on the probe restart"
    }
    set restart $::net_value([$restart_net getName])

    set expected 0
    for {set vector 0} {$vector < $vectors} {incr vector} {
        set s [vector_word $channel $vector]
        set now   [vector_word $gain($s) $vector]
        set power_e [vector_word $pe($s) $vector]
        set power_f [vector_word $pf($s) $vector]
        set moved [expr {2 * $power_f >= $power_e ? $now + [vector_word $g_step $vector]
                                                 : $now - [vector_word $g_step $vector]}]
        set floored [expr {max($moved, [vector_word $g_min $vector])}]
        if {$floored > [vector_word $g_max $vector] && !(($restart >> $vector) & 1)} {
            set expected [expr {$expected | (1 << $vector)}]
        }
    }
    set value [net_value $select]
    if {$value == $expected} {
        return 1
    }
    if {$value == ($::vector_mask ^ $expected)} {
        return 0
    }
    fail "net [$select getName] is not the limit of the gain update on random values"
}

proc random_bits {count} {
    set value 0
    for {set index 0} {$index < $count} {incr index 16} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}

proc vector_word {bits vector} {
    set value 0
    set index 0
    foreach bit $bits {
        set value [expr {$value | ((($bit >> $vector) & 1) << $index)}]
        incr index
    }
    return $value
}
