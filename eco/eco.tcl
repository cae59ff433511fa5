# ------------------------------------------------------------------------------
# eco.tcl   Revision 1.2 in spare cells on the final database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set base_dir $::env(ECO_BASE_DIR)
set reports  [file join $build_dir reports]
file mkdir $reports

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db [file join $base_dir 6_final.odb]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
index_registers

# ------------------------------------------------------------------------------
# Signals from named registers
# ------------------------------------------------------------------------------

# Each entry names a net of the 1.1 database. The old_* nets are those at the
# D pins that the change extends, and the new logic drives those pins.
set signal(req_seen)     [synchronizer_output u_core/u_regs/u_req_sync/stage_q 3]
set signal(req_last)     [register_q u_core/u_regs/req_last]
set signal(ring_running) [synchronizer_output u_core/u_regs/u_ring_rst_seen/stage_q 2]
set signal(win_req)      [register_q u_core/u_regs/win_req]
set signal(core_ready)   [register_q u_core/u_seq/core_ready]
foreach bit {4 24 25 26 27 28 29 30 31} {
    set signal(cmd$bit) [register_q "u_core/u_ring/command\[$bit\]"]
}
set signal(write_gain)   [register_q u_core/u_probe/u_stats/write_gain_q]
set signal(select)       [gain_limit_select]
set select_polarity      [check_gain_limit_select $signal(select) 256]

array set sink_pin {}
foreach {name register} {irq u_core/u_regs/irq answer0 u_core/u_regs/answer[0]
                         answer1 u_core/u_regs/answer[1] answer4 u_core/u_regs/answer[4]} {
    set sink_pin(${name}_d) [pin [register $register] D]
    set signal(old_$name) [$sink_pin(${name}_d) getNet]
}

# FLAGS and IRQ_EN are cleared by the core reset, whose tree ends in several
# nets. Each new register takes the nearest of them that has room for one
# more load. A net of that tree leads back through buffers to the same root
# as the reset of FLAGS[0]; the registers without reset have their pin tied.
set reset_root [lindex [repeater_root [pin_net [register u_core/u_regs/flags\[0\]] RESET_B]] 0]
set reset_registers {}
foreach name [array names register_inst] {
    set iterm [$register_inst($name) findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[lindex [repeater_root [$iterm getNet]] 0] eq $reset_root} {
        lappend reset_registers $register_inst($name)
    }
}
puts "eco: [llength $reset_registers] registers on the core reset tree of [$reset_root getName]"

proc reset_net_for {flop} {
    set best ""
    foreach inst $::reset_registers {
        set net [pin_net $inst RESET_B]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set gap [distance [centre $inst] [centre $flop]]
        if {$loads < $::max_fanout && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap $net [$inst getName]]
        }
    }
    if {$best eq ""} {
        fail "no net of the core reset has room for another load"
    }
    puts "eco: [$flop getName] takes its reset from net [[lindex $best 1] getName], as at [lindex $best 2]"
    return [lindex $best 1]
}

# ------------------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------------------

# Output, spare type, input pins with their signals, and where the gate is
# wanted: next to the driver or load that a name gives, or without one at the
# mean of its inputs and load. flag and enable are the Q outputs of the two
# new registers FLAGS[4] and IRQ_EN[4]. A multiplexer whose select is also its
# 1 input gives an OR with one gate delay on the 0 input, which is the old
# data path of the register that it feeds. Spares are taken in this order, so
# the gates of the late gain limit come first.
set logic {
    held           nor2  {A limit_n       B write_gain_n}               {select}
    flag_d         mux2  {A0 keep         A1 held        S held}        {flag_d}
    write_gain_n   inv   {A write_gain}                                 {select}
    flag_n         inv   {A flag}                                       {flag}
    keep           nor2  {A flag_n        B clear}                      {flag}
    toggle         xor2  {A req_seen      B req_last}                   {}
    toggle_n       nand2 {A toggle        B ring_running}               {}
    request        nor2  {A toggle_n      B win_req}                    {}
    ready_n        nand2 {A request       B core_ready}                 {}
    high_a         nor2  {A cmd30         B cmd29}                      {}
    high_b         nor2  {A cmd28         B cmd27}                      {}
    high_n         nand2 {A high_a        B high_b}                     {}
    low_page       nor2  {A ready_n       B high_n}                     {}
    low_page_n     inv   {A low_page}                                   {}
    write_n        nand2 {A low_page      B cmd31}                      {}
    read           nor2  {A low_page_n    B cmd31}                      {}
    both_n         nand2 {A cmd25         B cmd24}                      {}
    addr3          nor2  {A both_n        B cmd26}                      {}
    none           nor2  {A cmd25         B cmd24}                      {}
    addr4_n        nand2 {A cmd26         B none}                       {}
    addr4          inv   {A addr4_n}                                    {}
    cmd26_n        inv   {A cmd26}                                      {}
    addr0_n        nand2 {A cmd26_n       B none}                       {}
    addr0          inv   {A addr0_n}                                    {}
    id_read_n      nand2 {A read          B addr0}                      {}
    id_read        inv   {A id_read_n}                                  {}
    answer0_d      mux2  {A0 old_answer0  A1 id_read_n   S id_read}     {answer0_d}
    answer1_d      mux2  {A0 old_answer1  A1 id_read     S id_read}     {answer1_d}
    clear_n        nand2 {A addr3         B cmd4}                       {}
    clear          nor2  {A write_n       B clear_n}                    {}
    enable_write   nor2  {A write_n       B addr4_n}                    {}
    enable_d       mux2  {A0 enable       A1 cmd4        S enable_write} {enable_d}
    both_on_n      nand2 {A flag          B enable}                     {}
    both_on        inv   {A both_on_n}                                  {}
    irq_d          mux2  {A0 old_irq      A1 both_on     S both_on}     {irq_d}
    flag_read_n    nand2 {A addr3         B flag}                       {}
    enable_read_n  nand2 {A addr4         B enable}                     {}
    bit4_read      nand2 {A flag_read_n   B enable_read_n}              {}
    bit4_n         nand2 {A read          B bit4_read}                  {}
    bit4           inv   {A bit4_n}                                     {}
    answer4_d      mux2  {A0 old_answer4  A1 bit4        S bit4}        {answer4_d}
}

# The found select is the limit with the restart taken out (limit_n is then
# made by an inverter), or its inverse.
if {$select_polarity} {
    set logic [linsert $logic 0 limit_n inv {A select} {select}]
} else {
    set signal(limit_n) $signal(select)
}
puts "eco: limit select [$signal(select) getName], [expr {$select_polarity ? {true} : {inverted}}]"

# ------------------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A spare is free while every input is on a tie net of its group.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie_*_lo [$net getName]]} {
            return 0
        }
    }
    return 1
}

array set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group type] &&
        $type ne "tie" && [is_free $inst]} {
        lappend free($type) $inst
    }
}
foreach type [lsort [array names free]] {
    puts "eco: [llength $free($type)] free spare $type cells"
}

proc take_spare {type point} {
    if {![info exists ::free($type)] || [llength $::free($type)] == 0} {
        fail "no free spare $type is left"
    }
    set best 0
    set best_distance ""
    set index 0
    foreach inst $::free($type) {
        set gap [distance $point [centre $inst]]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    set inst [lindex $::free($type) $best]
    set ::free($type) [lreplace $::free($type) $best $best]
    return $inst
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A signal's point is its driver's centre, or the spare's that makes it.
proc signal_point {name} {
    if {[info exists ::spare($name)]} {
        return [centre $::spare($name)]
    }
    foreach iterm [$::signal($name) getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    fail "signal $name has no driver"
}


# ------------------------------------------------------------------------------
# Registers FLAGS[4] and IRQ_EN[4]
# ------------------------------------------------------------------------------

# Both go into the two flops of one group, so that they share one spare
# gate. The gain limit arrives late in the cycle, while the register unit's
# paths to and from the flag have several nanoseconds to spare, so the group
# is the one nearest to the select's driver.
set unit_point [signal_point select]
set best ""
foreach inst $free(flop) {
    regexp {^spare_(g[0-9]+)_flop_([0-9]+)$} [$inst getName] -> group index
    set partner [$block findInst spare_${group}_flop_[expr {1 - $index}]]
    if {$partner eq "NULL" || $partner ni $free(flop)} {
        continue
    }
    set gap [distance $unit_point [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $group]
    }
}
if {$best eq ""} {
    fail "no spare group has both flops free"
}
set flop_group [lindex $best 1]
set spare(flag)   [$block findInst spare_${flop_group}_flop_0]
set spare(enable) [$block findInst spare_${flop_group}_flop_1]
foreach name {flag enable} {
    set index [lsearch -exact $free(flop) $spare($name)]
    set free(flop) [lreplace $free(flop) $index $index]
}
# The tree builder may have buffered the spare gate's output.
if {[pin_net $spare(flag) CLK] ne [pin_net $spare(enable) CLK]} {
    puts "eco: the two flops of group $flop_group are on different leaves of their spare gate"
}
set gated_net [lindex [repeater_root [pin_net $spare(flag) CLK]] 0]
set clock_gate ""
foreach iterm [$gated_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
        set clock_gate [$iterm getInst]
    }
}
if {$clock_gate eq "" || ![string match spare_gate_* [$clock_gate getName]]} {
    fail "the spare flops of group $flop_group hang on no spare clock gate"
}
puts "eco: FLAGS\[4\] and IRQ_EN\[4\] in group $flop_group, clocked by [$clock_gate getName]"

# ------------------------------------------------------------------------------
# Placement of the gates
# ------------------------------------------------------------------------------

# Each gate takes the free spare of its type nearest to the place that its
# entry asks for.
array set load_point {}
set load_point(flag_d)    [centre $spare(flag)]
set load_point(enable_d)  [centre $spare(enable)]
foreach name {irq_d answer0_d answer1_d answer4_d} {
    set load_point($name) [centre [$sink_pin($name) getInst]]
}

foreach {output type inputs near} $logic {
    set points {}
    foreach name $near {
        lappend points [expr {[info exists load_point($name)] ? $load_point($name) : [signal_point $name]}]
    }
    if {[llength $points] == 0} {
        foreach {input name} $inputs {
            lappend points [signal_point $name]
        }
        if {[info exists load_point($output)]} {
            lappend points $load_point($output) $load_point($output)
        }
    }
    set spare($output) [take_spare $type [mean_point $points]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Routing is kept from here on, and only the nets whose pins change are
# routed again.
global_route -start_incremental

set touched {}
set changes {}
array set pins_added {}
array set pins_removed {}

proc iterm_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
    return [string map {\\ {}} [$net getName]]
}

# Tie nets are dont_touch as well, and stay so with their other loads.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        lappend ::pins_removed([$old getName]) [iterm_name $iterm]
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    lappend ::touched $net
    lappend ::pins_added([$net getName]) [iterm_name $iterm]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block eco_$name]
    if {$net eq "NULL" || $net eq ""} {
        fail "net eco_$name exists already"
    }
    return $net
}

proc group_of {inst} {
    if {![regexp {^spare_gate_([a-z0-9]+)$} [$inst getName] -> group]} {
        regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group
    }
    return $group
}

# Spare cells and tie nets are dont_touch, so that repair leaves them alone.
# They are released for the change and held again after it.
foreach name [array names spare] {
    $spare($name) setDoNotTouch 0
}

foreach {output type inputs near} $logic {
    set inst $spare($output)
    set out_pin [output_iterm $inst]
    if {![info exists signal($output)]} {
        set signal($output) [new_net $output]
    }
    reconnect $out_pin $signal($output)
    set joined {}
    foreach {input name} $inputs {
        if {![info exists signal($name)]} {
            set signal($name) [new_net $name]
        }
        reconnect [pin $inst $input] $signal($name)
        lappend joined "$input=[net_name $signal($name)]"
    }
    lappend changes [list [$inst getName] [group_of $inst] $type $output \
        "[[$out_pin getMTerm] getName]=[net_name $signal($output)] [join $joined { }]"]
}

foreach {name d_net} {flag flag_d enable enable_d} {
    set inst $spare($name)
    reconnect [pin $inst D] $signal($d_net)
    set reset_net [reset_net_for $inst]
    reconnect [pin $inst RESET_B] $reset_net
    if {[[pin $inst Q] getNet] ne "NULL"} {
        fail "spare flop [$inst getName] already drives a net"
    }
    reconnect [pin $inst Q] $signal($name)
    lappend changes [list [$inst getName] [group_of $inst] flop $name \
        "Q=[net_name $signal($name)] D=[net_name $signal($d_net)] RESET_B=[net_name $reset_net]"]
}

foreach name {irq_d answer0_d answer1_d answer4_d} {
    reconnect $sink_pin($name) $signal($name)
}

# The spare gate opens with a spare inverter, whose tied input gives a 1.
set spare(gate_open) [take_spare inv [centre $clock_gate]]
$spare(gate_open) setDoNotTouch 0
set signal(gate_open) [new_net gate_open]
reconnect [output_iterm $spare(gate_open)] $signal(gate_open)
reconnect [pin $clock_gate GATE] $signal(gate_open)
lappend changes [list [$spare(gate_open) getName] [group_of $spare(gate_open)] inv gate_open \
    "Y=[net_name $signal(gate_open)] A=tied low"]
lappend changes [list [$clock_gate getName] [group_of $clock_gate] gate open \
    "GATE=[net_name $signal(gate_open)] CLK=[net_name [pin_net $clock_gate CLK]] GCLK=[net_name $gated_net]"]

foreach name [array names spare] {
    $spare($name) setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

set channel [open [file join $build_dir eco_changes.txt] w]
puts $channel "# eco_changes.txt   Spare cells and nets of the revision 1.2 change"
puts $channel "#"
puts $channel "# Written by the change stage from 6_final.odb of release 1.1."
puts $channel "#"
puts $channel "# Spares used: instance, group, function, signal at its output, connections"
foreach entry [lsort -dictionary -index 0 $changes] {
    puts $channel [format "%-24s %-5s %-6s %-14s %s" {*}$entry]
}
puts $channel "#"
puts $channel "# Functional nets cut or extended: net, pins added, pins removed"
set functional {}
foreach name [lsort -dictionary [lsort -unique [concat [array names pins_added] [array names pins_removed]]]] {
    if {[string match eco_* $name] || [string match spare_* $name]} {
        continue
    }
    set added [expr {[info exists pins_added($name)] ? [join $pins_added($name) ,] : "-"}]
    set removed [expr {[info exists pins_removed($name)] ? [join $pins_removed($name) ,] : "-"}]
    puts $channel [format "%-40s +%s -%s" [string map {\\ {}} $name] $added $removed]
    lappend functional $name
}
close $channel
puts "eco: [llength $changes] spare cells used, [llength $functional] functional nets changed"

# The spare map of the change marks each used spare with its signal.
array set used {}
foreach entry $changes {
    set used([lindex $entry 0]) [lindex $entry 3]
}
set in_map [open [file join $base_dir spare_map.txt]]
set out_map [open [file join $build_dir spare_map.txt] w]
foreach line [split [string trimright [read $in_map] "\n"] "\n"] {
    if {[string match #* $line]} {
        puts $out_map "$line use"
        continue
    }
    set name [lindex $line 2]
    puts $out_map "$line [expr {[info exists used($name)] ? "used:$used($name)" : "free"}]"
}
close $in_map
close $out_map

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $reports 6_eco_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No diode can be added in a metal-only change, so an antenna violation stops
# the stage.
set final_drc [file join $reports 6_final_drc.rpt]
drt::check_drc -output_file $final_drc
set file [open $final_drc]
set markers [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file [file join $reports 6_final_antennas.rpt]]
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_fanout $max_fanout
if {$markers > 0} {
    fail "$markers DRC markers after the change, listed in $final_drc"
}
if {$antennas > 0} {
    fail "$antennas antenna violations after the change"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_stage 6_final
set physical_only [concat $bond_pad_master $corner_master $io_fillers $filler_cells]
write_verilog -remove_cells $physical_only [file join $build_dir 6_final.v]
extract_for_timing 6_final
report_corners 6_final

set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr wire_length [[$net getWire] getLength]
    }
}
set summary [open [file join $reports 6_final_summary.rpt] a]
foreach {label value} [list \
    "spare cells used"        [llength $changes] \
    "functional nets changed" [llength $functional] \
    "nets routed again"       [llength $touched] \
    "signal wire (um)"        [format %.0f [um $wire_length]] \
    "DRC markers"             $markers \
    "antenna violations"      $antennas] {
    puts $summary [format "%-24s %s" $label $value]
}
close $summary
puts [exec cat [file join $reports 6_final_summary.rpt]]
