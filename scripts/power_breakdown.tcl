# ------------------------------------------------------------------------------
# power_breakdown.tcl   Sign-off power of a layout by component
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "POWER BREAKDOWN FAIL: $message"
    exit 1
}

foreach name {POWER_LEFS POWER_LIBS POWER_DEF POWER_RUN POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set report_file [file join $::env(POWER_RUN) report.json]
set table_file  [file join $::env(POWER_RUN) power instances.tsv]
foreach file [list {*}$::env(POWER_LEFS) {*}$::env(POWER_LIBS) $::env(POWER_DEF) $report_file $table_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Sign-off's figures
# ------------------------------------------------------------------------------

package require json
set file [open $report_file]
set report [json::json2dict [read $file]]
close $file
if {![dict exists $report checks power status] ||
    ![dict exists $report checks power figures power_mw value]} {
    fail "$report_file holds no power check with a power_mw figure"
}
if {[dict get $report checks power status] ne "pass"} {
    fail "the power check of $::env(POWER_RUN) did not pass"
}
set power_mw [dict get $report checks power figures power_mw value]

# Run made on this DEF
set digest [lindex [exec sha256sum $::env(POWER_DEF)] 0]
set def_inputs 0
dict for {path value} [dict get $report inputs] {
    if {[string match *.def $path]} {
        incr def_inputs
        if {$value ne $digest} {
            fail "$::env(POWER_RUN) was run on another $path than $::env(POWER_DEF)"
        }
    }
}
if {$def_inputs == 0} {
    fail "$report_file names no DEF among its inputs"
}

# Each instance's power in watts. The timer gives a net's switching power,
# its wire and the input pins on it, to the instance that drives the net, so
# a buffer's row holds the wire that it drives.
set file [open $table_file]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unparsed header in $table_file: $header"
}
set instance_power [dict create]
set line_number 1
while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unparsed line $line_number in $table_file: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "unparsed line $line_number in $table_file: $line"
        }
    }
    if {[dict exists $instance_power $name]} {
        fail "$name is listed twice in $table_file"
    }
    dict set instance_power $name [list $internal $switching $leakage $total]
}
close $file

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Same instances in both
set missing {}
set instances [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    dict set instances $name $inst
    if {![dict exists $instance_power $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    fail "[llength $missing] instances of the design are not in $table_file, such as [lrange $missing 0 4]"
}
set extra {}
foreach name [dict keys $instance_power] {
    if {![dict exists $instances $name]} {
        lappend extra $name
    }
}
if {[llength $extra] > 0} {
    fail "[llength $extra] instances of $table_file are not in the design, such as [lrange $extra 0 4]"
}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

# The kind of each master, from its LEF class and its Liberty pins: register
# (a register clock pin), gate (a clock pin that clocks no register, as in an
# integrated clock gate), a two-input multiplexer with its select and the
# input that each select value passes, buffer, inverter, tie, other logic,
# macro, pad and physical cells.
proc master_kind {master} {
    set name [$master getName]
    if {[info exists ::master_kinds($name)]} {
        return $::master_kinds($name)
    }
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
        set kind pad
    } elseif {[string match PAD* $type]} {
        set kind pad_ring
    } elseif {$type ne "CORE"} {
        set kind physical
    } else {
        set cell [get_lib_cells -quiet */$name]
        if {[llength $cell] != 1} {
            fail "no Liberty view of $name"
        }
        set kind logic
        set inputs 0
        foreach pin [get_lib_pins -quiet */$name/*] {
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                incr inputs
                if {[get_property $pin is_register_clock]} {
                    set kind register
                } elseif {[get_property $pin is_clock]} {
                    set kind gate
                }
            } elseif {$direction eq "output" && [regexp {^\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)$} \
                          [[$cell find_liberty_port [get_name $pin]] function] -> select low high]} {
                set kind [list mux $select $low $high]
            }
        }
        if {$kind eq "logic"} {
            if {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            } elseif {$inputs == 0} {
                set kind tie
            }
        }
    }
    set ::master_kinds($name) $kind
    return $kind
}

proc kind {inst} {
    return [lindex [master_kind [$inst getMaster]] 0]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc lib_pin {iterm} {
    return [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
}

proc driven_by_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [kind [$driver getInst]] eq "tie"}]
}

# The port that a select net comes from, through buffers and inverters, and
# whether it arrives inverted.
proc select_source {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[kind $inst] eq "pad"} {
            foreach iterm [$inst getITerms] {
                set pad_net [$iterm getNet]
                if {$pad_net ne "NULL" && [$pad_net getSigType] eq "SIGNAL" && [llength [$pad_net getBTerms]] > 0} {
                    return [list [[lindex [$pad_net getBTerms] 0] getName] $inverted]
                }
            }
            return ""
        }
        if {[kind $inst] ni {buffer inverter}} {
            return ""
        }
        if {[kind $inst] eq "inverter"} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

# Functional operation holds test_mode low, and a clock multiplexer is
# followed only from the input that this passes.
set test_mode_port test_mode

# Each clock network is traced from its port's pad through buffers,
# inverters, clock gates and clock multiplexers. A gate whose enables are
# both tied is a spare gate. Each cell reached gets its clock, its role and
# its level: free, behind a gate, or behind a spare gate.
proc trace_clock {port pad} {
    set found [dict create]
    set register_pins 0
    set macro_pins {}
    set faults {}
    set queue {}
    foreach net [output_nets $pad] {
        if {[llength [$net getBTerms]] == 0} {
            lappend queue [list $net free]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net level
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [master_kind [$inst getMaster]]
            set name [plain_name $inst]
            switch [lindex $kind 0] {
                buffer - inverter {
                    if {![dict exists $found $name]} {
                        dict set found $name [list $port tree $level]
                        foreach next [output_nets $inst] {
                            lappend queue [list $next $level]
                        }
                    }
                }
                gate {
                    if {![get_property [lib_pin $iterm] is_clock]} {
                        lappend faults "$port reaches the enable $name/$pin"
                    } elseif {![dict exists $found $name]} {
                        set spare 1
                        foreach enable [input_iterms $inst] {
                            if {![get_property [lib_pin $enable] is_clock] && ![driven_by_tie $enable]} {
                                set spare 0
                            }
                        }
                        set role [expr {$spare ? "spare_gate" : "gate"}]
                        dict set found $name [list $port $role $level]
                        set below [expr {$spare ? "spare" : ($level eq "spare" ? "spare" : "gated")}]
                        foreach next [output_nets $inst] {
                            lappend queue [list $next $below]
                        }
                    }
                }
                mux {
                    lassign $kind - select low high
                    if {$pin eq $select} {
                        lappend faults "$port reaches the select of $name"
                        continue
                    }
                    set source [select_source [[$inst findITerm $select] getNet]]
                    if {[lindex $source 0] ne $::test_mode_port} {
                        lappend faults "the select of $name does not come from $::test_mode_port"
                        continue
                    }
                    set passed [expr {[lindex $source 1] ? $high : $low}]
                    if {$pin eq $passed && ![dict exists $found $name]} {
                        dict set found $name [list $port mux $level]
                        foreach next [output_nets $inst] {
                            lappend queue [list $next $level]
                        }
                    }
                }
                register {
                    if {[get_property [lib_pin $iterm] is_register_clock]} {
                        dict set found $name [list $port sink $level]
                        incr register_pins
                    } else {
                        lappend faults "$port reaches the data pin $name/$pin"
                    }
                }
                macro {
                    dict set found $name [list $port macro $level]
                    lappend macro_pins $iterm
                }
                default {
                    lappend faults "$port reaches $name/$pin"
                }
            }
        }
    }
    return [list $found $register_pins $macro_pins $faults]
}

# A clock port is an input whose network reaches a register clock pin.
set clock_cells [dict create]
set clock_ports {}
set macro_clock_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[kind $pad] ne "pad"} {
            continue
        }
        lassign [trace_clock [$bterm getName] $pad] found register_pins macro_pins faults
        if {$register_pins == 0} {
            continue
        }
        lappend macro_clock_pins {*}$macro_pins
        if {[llength $faults] > 0} {
            fail "clock network of [$bterm getName]: [join [lrange $faults 0 4] {, }]"
        }
        lappend clock_ports [$bterm getName]
        dict set clock_cells [plain_name $pad] [list [$bterm getName] pad free]
        dict for {name entry} $found {
            if {[dict exists $clock_cells $name] && [lindex [dict get $clock_cells $name] 1] ni {macro}} {
                fail "$name is reached from [lindex [dict get $clock_cells $name] 0] and [$bterm getName]"
            }
            dict set clock_cells $name $entry
        }
    }
}
if {[llength $clock_ports] == 0} {
    fail "no input port reaches a register clock pin"
}

# ------------------------------------------------------------------------------
# SRAM clock feeds
# ------------------------------------------------------------------------------

# A macro's feed is the chain of clock buffers that serve its clock pins and
# nothing else, from the buffer at its pins back to the one that hangs on a
# shared tree net.
set feeds [dict create]
set feed_cells [dict create]
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set macro_name [plain_name $macro]
    if {[dict exists $feeds $macro_name]} {
        continue
    }
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [plain_name $inst]
        if {![dict exists $clock_cells $name] || [lindex [dict get $clock_cells $name] 1] ne "tree"} {
            break
        }
        set own 1
        foreach load [loads $net] {
            set load_name [plain_name [$load getInst]]
            if {[$load getInst] ne $macro && $load_name ni $chain} {
                set own 0
            }
        }
        if {!$own} {
            break
        }
        lappend chain $name
        dict set feed_cells $name $macro_name
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
    dict set feeds $macro_name $chain
}

# ------------------------------------------------------------------------------
# Balance buffers
# ------------------------------------------------------------------------------

# A balance buffer only delays one branch: a non-inverting clock buffer with
# a single load, behind a gate ahead of the gate's own subtree, or ahead of a
# leaf that clocks free registers alone, on its own or in a chain.
proc single_load {inst} {
    set nets [output_nets $inst]
    if {[llength $nets] != 1} {
        return ""
    }
    set iterms [loads [lindex $nets 0]]
    if {[llength $iterms] != 1} {
        return ""
    }
    return [[lindex $iterms 0] getInst]
}

proc is_tree_cell {inst} {
    set name [plain_name $inst]
    return [expr {[dict exists $::clock_cells $name] && [lindex [dict get $::clock_cells $name] 1] eq "tree"}]
}

proc feeds_free_leaf {inst} {
    set load [single_load $inst]
    if {$load eq "" || ![is_tree_cell $load]} {
        return 0
    }
    set leaf 1
    foreach iterm [loads [lindex [output_nets $load] 0]] {
        set name [plain_name [$iterm getInst]]
        if {![dict exists $::clock_cells $name] || [lindex [dict get $::clock_cells $name] 1] ne "sink"} {
            set leaf 0
        }
    }
    if {$leaf} {
        return 1
    }
    return [expr {[kind $load] eq "buffer" && [feeds_free_leaf $load]}]
}

set balance [dict create]
dict for {name entry} $clock_cells {
    lassign $entry port role level
    if {$role ne "tree" || [dict exists $feed_cells $name]} {
        continue
    }
    set inst [dict get $instances $name]
    if {[kind $inst] ne "buffer"} {
        continue
    }
    set load [single_load $inst]
    if {$load eq ""} {
        continue
    }
    if {($level eq "gated" && [is_tree_cell $load]) || ($level eq "free" && [feeds_free_leaf $inst])} {
        dict set balance $name 1
    }
}

# ------------------------------------------------------------------------------
# What each tree cell serves
# ------------------------------------------------------------------------------

# The kinds of sink below each tree cell: gate, spare gate, register, latch
# and macro. A tree cell that serves spare gates alone is counted with them.
proc served {inst} {
    set name [plain_name $inst]
    if {[dict exists $::served_kinds $name]} {
        return [dict get $::served_kinds $name]
    }
    set kinds {}
    foreach net [output_nets $inst] {
        foreach iterm [loads $net] {
            set load [$iterm getInst]
            set load_name [plain_name $load]
            if {![dict exists $::clock_cells $load_name]} {
                continue
            }
            switch [lindex [dict get $::clock_cells $load_name] 1] {
                tree - mux {
                    lappend kinds {*}[served $load]
                }
                gate {
                    lappend kinds gate
                }
                spare_gate {
                    lappend kinds spare_gate
                }
                sink {
                    lappend kinds [expr {[dict exists $::latches $load_name] ? "latch" : "register"}]
                }
                macro {
                    lappend kinds macro
                }
            }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set ::served_kinds $name $kinds
    return $kinds
}

set served_kinds [dict create]

# ------------------------------------------------------------------------------
# Units and endpoints
# ------------------------------------------------------------------------------

# A unit is a module under the core, each lane on its own, and the ten
# memory wrappers together. Register, gate and macro names come from the RTL.
proc unit_of {name} {
    if {![regexp {^u_core/([^/]+)/(.*)$} $name -> unit rest]} {
        return top
    }
    if {$unit eq "u_lanes" && [regexp {^(g_lane\[[0-9]+\])\.} $rest -> lane]} {
        return u_lanes/$lane
    }
    if {$unit eq "u_lanes" && [regexp {^(u_[^/]+)/} $rest -> part]} {
        return u_lanes/$part
    }
    if {[string match u_mem_* $unit]} {
        return u_mem_*
    }
    return $unit
}

# Latches
set latches [dict create]
foreach cell [all_registers -cells -level_sensitive] {
    dict set latches [string map {\\ {}} [get_full_name $cell]] 1
}

proc is_clock_net {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [dict exists $::clock_cells [plain_name [$driver getInst]]]}]
}

# Logic cells belong to the nearest endpoint that they feed, found breadth
# first from every endpoint pin at once: a register's or macro's data pin and
# a clock gate's enable give the unit, a scan input or a latch's data the scan
# path, a scan enable or a clock multiplexer's select the scan enable and test
# mode tree, and an asynchronous reset the reset trees.
set pin_roles {SCD {scan path} SCE {scan enable and test mode} RESET_B {reset trees} SET_B {reset trees}}
set queue {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set kind [master_kind [$inst getMaster]]
    if {[lindex $kind 0] ni {register macro gate pad} && ![dict exists $clock_cells $name]} {
        continue
    }
    foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_clock_net $net]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $pin_roles $pin]} {
            set label [dict get $pin_roles $pin]
        } elseif {[lindex $kind 0] eq "mux"} {
            set label "scan enable and test mode"
        } elseif {[lindex $kind 0] eq "pad"} {
            set label "data logic, ports"
        } elseif {[dict exists $latches $name]} {
            set label "scan path"
        } else {
            set label "data logic, [unit_of $name]"
        }
        lappend queue [list $net $label]
    }
}
set labels [dict create]
for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] net label
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[kind $inst] ni {logic buffer inverter mux} || [dict exists $clock_cells $name] ||
        [dict exists $labels $name]} {
        continue
    }
    dict set labels $name $label
    foreach iterm [input_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] $label]
        }
    }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Spare cells: the gates with tied enables and what they clock, and logic
# whose every input is tied and whose output drives nothing.
set spares [dict create]
dict for {name entry} $clock_cells {
    lassign $entry port role level
    if {$role eq "spare_gate" || $level eq "spare"} {
        dict set spares $name 1
    }
}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[kind $inst] ni {logic buffer inverter mux} || [dict exists $clock_cells $name] ||
        [dict exists $labels $name]} {
        continue
    }
    set tied 1
    foreach iterm [input_iterms $inst] {
        if {![driven_by_tie $iterm]} {
            set tied 0
        }
    }
    foreach net [output_nets $inst] {
        if {[llength [loads $net]] > 0} {
            set tied 0
        }
    }
    if {$tied} {
        dict set spares $name 1
    }
}

proc row_of {inst} {
    set name [plain_name $inst]
    set kind [kind $inst]
    if {[dict exists $::clock_cells $name]} {
        lassign [dict get $::clock_cells $name] port role level
        if {[dict exists $::feed_cells $name]} {
            return "SRAM clock feeds"
        }
        if {[dict exists $::balance $name]} {
            return "balance buffers"
        }
        if {$role eq "spare_gate" || ($level eq "spare" && $role ne "sink") ||
            ($role eq "tree" && [served $inst] eq "spare_gate")} {
            return "spare clock gates and their trees"
        }
        switch $role {
            pad - tree - mux {
                if {$level eq "gated"} {
                    return "clock trees below the gates"
                }
                return "$port pad, root and tree above the gates"
            }
            gate {
                return "clock gates and gate copies"
            }
            macro {
                return "SRAM macros"
            }
            sink {
                if {[dict exists $::latches $name]} {
                    return [expr {$level eq "free" ? "lock-up latches, free-running clock net" :
                                                     "lock-up latches, gated clock net"}]
                }
                if {$level eq "spare"} {
                    return "spare flops"
                }
                if {$level eq "gated"} {
                    return "registers behind a gate, [unit_of $name]"
                }
                return "free-running registers, [unit_of $name]"
            }
        }
    }
    switch $kind {
        macro {
            return "SRAM macros"
        }
        pad {
            return "signal pads"
        }
        pad_ring {
            return "pad ring (supply pads, pad fill, corners)"
        }
        physical {
            return "fill, antenna and bond pad cells"
        }
        tie {
            foreach net [output_nets $inst] {
                foreach iterm [loads $net] {
                    if {![dict exists $::spares [plain_name [$iterm getInst]]]} {
                        return "tie cells"
                    }
                }
            }
            return "spare logic and ties"
        }
    }
    if {[dict exists $::spares $name]} {
        return "spare logic and ties"
    }
    # The router names the buffers of its hold repair hold<N>.
    if {$kind eq "buffer" && [string match hold* $name]} {
        return "hold buffers"
    }
    if {[dict exists $::labels $name]} {
        return [dict get $::labels $name]
    }
    return other
}

# Sums by row
set rows [dict create]
set row_members [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set row [row_of $inst]
    set power [dict get $instance_power $name]
    if {![dict exists $rows $row]} {
        dict set rows $row {0 0.0 0.0 0.0 0.0}
    }
    set sums [dict get $rows $row]
    set sums [list [expr {[lindex $sums 0] + 1}] \
        {*}[lmap sum [lrange $sums 1 end] value $power {expr {$sum + 1000.0 * $value}}]]
    dict set rows $row $sums
    dict lappend row_members $row $name
}

set total 0.0
dict for {row sums} $rows {
    set total [expr {$total + [lindex $sums 4]}]
}
if {abs($total - $power_mw) > 0.001} {
    fail [format "the rows add up to %.4f mW, sign-off gives %.4f mW" $total $power_mw]
}

# Left-over cells form a row of their own, which must stay below 1% of the
# power, since a larger one means that a structure was not recognized.
set left_over "other: no cell"
if {[dict exists $rows other]} {
    set other [lindex [dict get $rows other] 4]
    set left_over [format "other: %d cells, %.4f mW, such as %s" [lindex [dict get $rows other] 0] $other \
        [lrange [dict get $row_members other] 0 9]]
    if {$other > 0.01 * $power_mw} {
        puts $left_over
        fail [format "%.4f mW of cells were not classified" $other]
    }
}

# ------------------------------------------------------------------------------
# Details
# ------------------------------------------------------------------------------

proc sum_mw {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + 1000.0 * [lindex [dict get $::instance_power $name] 3]}]
    }
    return $sum
}

# Registers by unit, with the free ones that synthesis gave an enable (a DFFE
# type in the register's name) and those whose data input takes their own
# output back within three cells, so that they hold their value.
proc holds_value {inst} {
    set output [$inst findITerm Q]
    set input [$inst findITerm D]
    if {$output eq "NULL" || $input eq "NULL"} {
        return 0
    }
    set own [$output getNet]
    set nets [list [$input getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            if {$net eq $own} {
                return 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [kind [$driver getInst]] ni {logic buffer inverter mux}} {
                continue
            }
            foreach iterm [input_iterms [$driver getInst]] {
                lappend next [$iterm getNet]
            }
        }
        set nets $next
    }
    return [expr {[lsearch -exact $nets $own] >= 0}]
}

set units [dict create]
dict for {name entry} $clock_cells {
    lassign $entry port role level
    if {$role ne "sink" || [dict exists $latches $name] || $level eq "spare"} {
        continue
    }
    set unit [unit_of $name]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0 0}
    }
    lassign [dict get $units $unit] gated free enabled holding
    if {$level eq "gated"} {
        incr gated
    } else {
        incr free
        if {[regexp {\$_([A-Z]+)_} $name -> type] && [string match *E $type]} {
            incr enabled
        }
        if {[holds_value [dict get $instances $name]]} {
            incr holding
        }
    }
    dict set units $unit [list $gated $free $enabled $holding]
}

# Gates and latches
set gate_count 0
set enables [dict create]
set latch_rows [dict create]
dict for {name entry} $clock_cells {
    lassign $entry port role level
    if {$role eq "gate"} {
        incr gate_count
        dict set enables [[[dict get $instances $name] findITerm GATE] getNet] 1
    }
    if {$role eq "sink" && [dict exists $latches $name]} {
        dict lappend latch_rows "$port $level" $name
    }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Rows in the order of the clock network, then registers, logic, macros and
# pads
set groups [list {*}[lmap port $clock_ports {string cat $port " pad, root and tree above the gates"}] \
    "clock trees below the gates" "balance buffers" "SRAM clock feeds" "clock gates and gate copies" \
    "lock-up latches, free-running clock net" "lock-up latches, gated clock net" \
    "spare clock gates and their trees" "spare flops" "spare logic and ties" \
    "registers behind a gate, *" "free-running registers, *" "hold buffers" "data logic, *" \
    "scan path" "scan enable and test mode" "reset trees" "SRAM macros" "signal pads" \
    "pad ring (supply pads, pad fill, corners)" "tie cells" "fill, antenna and bond pad cells" other]
set ordered {}
foreach group $groups {
    foreach row [lsort -dictionary [dict keys $rows]] {
        if {[string match $group $row] && $row ni $ordered} {
            lappend ordered $row
        }
    }
}
if {[llength $ordered] != [dict size $rows]} {
    fail "rows without a place in the order: [lmap row [dict keys $rows] {if {$row in $ordered} continue; set row}]"
}

# Main table
file mkdir [file dirname $::env(POWER_OUT)]
set out [open $::env(POWER_OUT) w]
puts $out "# power of $::env(POWER_RUN) on $::env(POWER_DEF)"
puts $out "row\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
puts [format "%-52s %9s %9s %9s %9s %9s %6s" row instances internal switching leakage total share]
foreach row $ordered {
    lassign [dict get $rows $row] count internal switching leakage sum
    puts $out [format "%s\t%d\t%.6f\t%.6f\t%.6f\t%.6f" $row $count $internal $switching $leakage $sum]
    puts [format "%-52s %9d %9.4f %9.4f %9.4f %9.4f %5.1f%%" $row $count $internal $switching $leakage \
        $sum [expr {100.0 * $sum / $power_mw}]]
}
puts $out [format "total\t%d\t\t\t\t%.6f" [dict size $instance_power] $total]
puts [format "%-52s %9d %39.4f mW, sign-off power_mw %.4f mW" total [dict size $instance_power] $total $power_mw]

# SRAM feeds
puts $out "\n# SRAM clock feeds: pin buffer first\nmacro\tcells\tfeed_mw\tpin_buffer_mw\ttotal_mw"
puts "\nSRAM clock feeds"
foreach macro [lsort [dict keys $feeds]] {
    set chain [dict get $feeds $macro]
    set masters [lmap name $chain {[[dict get $instances $name] getMaster] getName}]
    set pin_buffer [sum_mw [lrange $chain 0 0]]
    set feed [sum_mw [lrange $chain 1 end]]
    puts $out [format "%s\t%s\t%.6f\t%.6f\t%.6f" $macro [join $masters ,] $feed $pin_buffer [expr {$feed + $pin_buffer}]]
    puts [format "  %-28s %-36s feed %7.4f mW, at the pins %7.4f mW" $macro [join $masters ,] $feed $pin_buffer]
}

# Registers by unit
puts $out "\n# registers by unit, not counting lock-up latches and spare flops\nunit\tgated\tfree\tfree_with_enable\tfree_holding"
puts "\nregisters by unit: behind a gate, free-running, free with an enable from synthesis, free that hold their value"
foreach unit [lsort -dictionary [dict keys $units]] {
    lassign [dict get $units $unit] gated free enabled holding
    puts $out "$unit\t$gated\t$free\t$enabled\t$holding"
    puts [format "  %-24s %6d %6d %6d %6d" $unit $gated $free $enabled $holding]
}

# Lock-up latches
puts $out "\n# lock-up latches by clock and clocking net\nclock\tnet\tlatches\ttotal_mw"
puts "\nlock-up latches"
foreach key [lsort [dict keys $latch_rows]] {
    set names [dict get $latch_rows $key]
    puts $out [format "%s\t%s\t%d\t%.6f" {*}$key [llength $names] [sum_mw $names]]
    puts [format "  %-10s %-6s %5d latches %8.4f mW" {*}$key [llength $names] [sum_mw $names]]
}

# Cells of the trees above the gates by the kinds of sink that they serve
set tree_split [dict create]
foreach row $ordered {
    if {![string match "* pad, root and tree above the gates" $row]} {
        continue
    }
    foreach name [dict get $row_members $row] {
        set inst [dict get $instances $name]
        set kinds [expr {[kind $inst] eq "pad" ? "pad" : [join [served $inst] +]}]
        dict lappend tree_split [list [lindex [dict get $clock_cells $name] 0] $kinds] $name
    }
}
puts $out "\n# trees above the gates by the sinks that each cell serves\nclock\tserves\tcells\ttotal_mw"
puts "\ntrees above the gates by the sinks that each cell serves"
foreach key [lsort [dict keys $tree_split]] {
    set names [dict get $tree_split $key]
    puts $out [format "%s\t%s\t%d\t%.6f" {*}$key [llength $names] [sum_mw $names]]
    puts [format "  %-10s %-36s %5d cells %8.4f mW" {*}$key [llength $names] [sum_mw $names]]
}

# Left-over cells
if {[dict exists $row_members other]} {
    puts $out "\n# cells left over\ninstance"
    puts $out [join [lsort [dict get $row_members other]] \n]
}

# Clock network counts
puts $out "\n# clock network\nitem\tcount"
puts $out "clock gates\t$gate_count"
puts $out "gate enables\t[dict size $enables]"
puts $out "balance buffers\t[dict size $balance]"
close $out
puts [format "\nclock gates: %d on %d enables, balance buffers: %d, written to %s" \
    $gate_count [dict size $enables] [dict size $balance] $::env(POWER_OUT)]
puts $left_over

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# A reference breakdown gives components, each the sum of the rows that its
# patterns match first, and one column of power for the workload at hand.
if {![info exists ::env(POWER_REFERENCE)] || $::env(POWER_REFERENCE) eq ""} {
    exit 0
}
set reference_file $::env(POWER_REFERENCE)
set column $::env(POWER_REFERENCE_COLUMN)
if {![file readable $reference_file]} {
    fail "cannot read $reference_file"
}
set file [open $reference_file]
set title ""
set header {}
set components {}
while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
        if {$title eq ""} {
            set title [string trim [string range $line 1 end]]
        }
        continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        set index [lsearch -exact $header $column]
        if {[lrange $header 0 2] ne {component rows cells} || $index < 3} {
            fail "$reference_file has not the columns component, rows, cells and $column"
        }
        continue
    }
    lassign $fields component patterns cells
    set value [lindex $fields $index]
    if {![string is integer -strict $cells] || ![string is double -strict $value]} {
        fail "unparsed line in $reference_file: $line"
    }
    if {$component eq "total"} {
        set reference_total [list $cells $value]
    } else {
        lappend components [list $component [split $patterns ";"] $cells $value]
    }
}
close $file
if {[llength $components] == 0 || ![info exists reference_total]} {
    fail "$reference_file holds no components or no total"
}

# Sums of this run by component
set component_sums [dict create]
foreach row $ordered {
    set found ""
    foreach entry $components {
        foreach pattern [lindex $entry 1] {
            if {[string match $pattern $row]} {
                set found [lindex $entry 0]
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        fail "the row '$row' belongs to no component of $reference_file"
    }
    lassign [dict get $rows $row] count internal switching leakage sum
    dict lappend component_sums $found [list $count $sum]
}

set out [open $::env(POWER_OUT) a]
puts $out "\n# beside $title, column $column\ncomponent\tcells\treference_cells\ttotal_mw\treference_mw\tchange_mw"
puts "\nbeside $title, column $column"
puts [format "%-44s %9s %9s %10s %10s %10s" component cells reference mW reference change]
set listed [concat $components [list [list total {} {*}$reference_total]]]
foreach entry $listed {
    lassign $entry component patterns reference_cells reference_mw
    set count 0
    set sum 0.0
    if {$component eq "total"} {
        set count [dict size $instance_power]
        set sum $total
    } elseif {[dict exists $component_sums $component]} {
        foreach pair [dict get $component_sums $component] {
            incr count [lindex $pair 0]
            set sum [expr {$sum + [lindex $pair 1]}]
        }
    }
    set change [expr {$sum - $reference_mw}]
    puts $out [format "%s\t%d\t%d\t%.6f\t%.3f\t%+.6f" $component $count $reference_cells $sum $reference_mw $change]
    puts [format "%-44s %9d %9d %10.3f %10.3f %+10.3f" $component $count $reference_cells $sum $reference_mw $change]
}
close $out
