# ------------------------------------------------------------------------------
# gain_path.tcl   Gain update path of the statistics unit
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "GAIN PATH FAIL: $message"
    exit 1
}

foreach name {GAIN_LEFS GAIN_LIBS GAIN_SDC GAIN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {GAIN_DEF GAIN_NETLIST GAIN_SPEF GAIN_RC GAIN_STAGES GAIN_TO} {
    if {![info exists ::env($name)]} {
        set ::env($name) ""
    }
}
if {($::env(GAIN_DEF) eq "") == ($::env(GAIN_NETLIST) eq "")} {
    fail "set exactly one of GAIN_DEF and GAIN_NETLIST"
}
if {$::env(GAIN_DEF) ne "" && ($::env(GAIN_SPEF) eq "") == ($::env(GAIN_RC) eq "")} {
    fail "a layout needs exactly one of GAIN_SPEF and GAIN_RC"
}
set stage_files [lmap {stage def} $::env(GAIN_STAGES) {set def}]
foreach file [list {*}$::env(GAIN_LEFS) {*}$::env(GAIN_LIBS) $::env(GAIN_SDC) {*}$stage_files] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach name {GAIN_DEF GAIN_NETLIST GAIN_SPEF GAIN_RC} {
    if {$::env($name) ne "" && ![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

# A routed layout is timed on its extracted parasitics with propagated clocks,
# as sign-off times it. A placed layout gets the platform's wire estimate and
# a synthesized netlist no wires, and both ideal clocks. GAIN_CLOCKS can
# propagate the clocks of a placed layout that has its tree.
set propagated [expr {$::env(GAIN_SPEF) ne ""}]
if {[info exists ::env(GAIN_CLOCKS)] && $::env(GAIN_CLOCKS) ne ""} {
    if {$::env(GAIN_CLOCKS) ni {ideal propagated}} {
        fail "GAIN_CLOCKS is ideal or propagated, not $::env(GAIN_CLOCKS)"
    }
    set propagated [expr {$::env(GAIN_CLOCKS) eq "propagated"}]
}
if {$propagated && $::env(GAIN_DEF) eq ""} {
    fail "a synthesized netlist has no clock tree to propagate"
}

foreach lef $::env(GAIN_LEFS) {
    read_lef $lef
}
foreach lib $::env(GAIN_LIBS) {
    read_liberty $lib
}
if {$::env(GAIN_DEF) ne ""} {
    read_def $::env(GAIN_DEF)
    set source $::env(GAIN_DEF)
} else {
    read_verilog $::env(GAIN_NETLIST)
    link_design busia_anc
    set source $::env(GAIN_NETLIST)
}
if {$::env(GAIN_SPEF) ne ""} {
    read_spef $::env(GAIN_SPEF)
    set basis "extracted parasitics ([file tail $::env(GAIN_SPEF)])"
} elseif {$::env(GAIN_RC) ne ""} {
    set basis "placement estimate"
} else {
    set basis "no wires"
}
set ::clock_tree_built $propagated
read_sdc $::env(GAIN_SDC)
if {$::env(GAIN_RC) ne ""} {
    source $::env(GAIN_RC)
    estimate_parasitics -placement
}
append basis [expr {$propagated ? ", propagated clocks" : ", ideal clocks"}]

set block [ord::get_db_block]
set placed [expr {$::env(GAIN_DEF) ne ""}]
set unit u_core/u_probe/u_stats

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv)_} $master]
}

# Flops, latches and clock gates of the kit, macros and pads
proc is_storage {inst} {
    set master [$inst getMaster]
    return [expr {[regexp {^sg13g2_(s?dfrbp|sdfbbp|dl|s?lgcp)} [$master getName]] ||
                  [$master isBlock] || [$master isPad]}]
}

# Registers of the unit by name, with the bus index parsed
array set registers {}
foreach inst [$block getInsts] {
    if {[regexp "^$unit/(\[a-z_\]+)\\\[(\[0-9\]+)\\\]\\\$" [plain [$inst getName]] -> bus index]} {
        set registers($bus,$index) $inst
    }
}
foreach bus {channel_q pe pf gain} count {2 64 64 60} {
    for {set index 0} {$index < $count} {incr index} {
        if {![info exists registers($bus,$index)]} {
            fail "$unit/$bus\[$index\] is not in $source"
        }
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Input pins on a net, and those reached through buffers and inverters
proc direct_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc end_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set next [output_net $inst]
        if {[is_repeater [[$inst getMaster] getName]] && $next ne "NULL"} {
            incr loads [end_loads $next]
        } else {
            incr loads
        }
    }
    return $loads
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Box of instances' centres: x, y, width and height in um
proc bounding_box {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [format "(%.1f, %.1f) to (%.1f, %.1f), %.1f x %.1f um" \
        [micron [lindex $xs 0]] [micron [lindex $ys 0]] [micron [lindex $xs end]] [micron [lindex $ys end]] \
        [micron [expr {[lindex $xs end] - [lindex $xs 0]}]] [micron [expr {[lindex $ys end] - [lindex $ys 0]}]]]
}

set out [open $::env(GAIN_OUT) w]
proc row {label value} {
    puts $::out [format "%-44s %s" $label $value]
}

puts $out "gain update path of [file tail $source]"
puts $out "timing at the slow corner in func mode, $basis"
puts $out ""

# ------------------------------------------------------------------------------
# Worst path
# ------------------------------------------------------------------------------

# GAIN_TO may name one register of gain, such as gain[30].
set ends [expr {$::env(GAIN_TO) eq "" ? "gain*" : "$::env(GAIN_TO)\$*"}]
set path_ends [find_timing_paths -path_delay max -group_path_count 1 \
    -from [get_cells $unit/channel_q*] -to [get_cells $unit/$ends]]
if {[llength $path_ends] != 1} {
    fail "no timed path from $unit/channel_q to $unit/$ends"
}
# The path is read at once, because later queries of the timer free it.
set path_end [lindex $path_ends 0]
set start_pin [get_full_name [get_property $path_end startpoint]]
set end_pin [get_full_name [get_property $path_end endpoint]]
set slack [get_property $path_end slack]
set setup_time [expr {[$path_end margin] * 1e9}]
set points [lmap point [get_property $path_end points] {
    list [get_property $point pin] [get_property $point arrival]
}]
if {$propagated} {
    set launch_path [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
    set capture_path [lreverse [lmap pin [[$path_end target_clk_path] pins] {get_full_name $pin}]]
}

# Cell and wire delay after the launching register, as the placed report
# counts them, with the register's clock to Q apart
set cell_delay 0.0
set wire_delay 0.0
set levels 0
set repeaters 0
set previous ""
set path_insts {}
foreach point $points {
    lassign $point pin arrival
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$previous eq ""} {
        set launch_q $arrival
        lappend path_insts $inst
    } elseif {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
        incr levels
        lappend path_insts $inst
        if {[is_repeater [[$inst getMaster] getName]]} {
            incr repeaters
        }
    } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
}
set data_arrival $previous
set capture_inst [sta::sta_to_db_inst [[get_pins $end_pin] instance]]
lappend path_insts $capture_inst

set launch_clock_pin [file dirname $start_pin]/CLK
set capture_clock_pin [file dirname $end_pin]/CLK
set launch_arrival 0.0
set capture_arrival 0.0
if {$propagated} {
    set launch_arrival [get_property [get_pins $launch_clock_pin] arrival_max_rise]
    set capture_arrival [get_property [get_pins $capture_clock_pin] arrival_min_rise]
}
set clock_to_q [expr {$launch_q - $launch_arrival}]

row "startpoint"                     $start_pin
row "endpoint"                       $end_pin
row "slack (ns)"                     [format %.4f $slack]
row "logic levels (buffers and inverters)" "$levels ($repeaters)"
row "clock to Q (ns)"                [format %.4f $clock_to_q]
row "cell delay after the register (ns)" [format %.4f $cell_delay]
row "wire delay (ns)"                [format %.4f $wire_delay]
row "data arrival (ns)"              [format %.4f $data_arrival]
row "setup time (ns)"                [format %.4f $setup_time]

# ------------------------------------------------------------------------------
# Fanout of the select and of the selected operands
# ------------------------------------------------------------------------------

foreach bit {0 1} {
    set net [output_net $registers(channel_q,$bit)]
    row "channel_q\[$bit\] loads (through repeaters)" "[direct_loads $net] ([end_loads $net])"
}

# The selected operand of one bit is the first net that all four channels'
# registers of that bit reach, going forward through logic.
proc operand_nets {sources} {
    array set mask {}
    set frontier {}
    set bit 1
    foreach inst $sources {
        set net [output_net $inst]
        set mask($net) $bit
        lappend frontier $net
        set bit [expr {$bit << 1}]
    }
    set full [expr {$bit - 1}]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [is_storage $inst]} {
                    continue
                }
                set output [output_net $inst]
                if {$output eq "NULL"} {
                    continue
                }
                set before [expr {[info exists mask($output)] ? $mask($output) : 0}]
                set after [expr {$before | $mask($net)}]
                if {$after != $before} {
                    set mask($output) $after
                    lappend next $output
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    set found {}
    foreach net [array names mask] {
        if {$mask($net) != $full || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set first 1
        foreach input [input_nets [[$net getFirstOutput] getInst]] {
            if {[info exists mask($input)] && $mask($input) == $full} {
                set first 0
            }
        }
        if {$first} {
            lappend found $net
        }
    }
    return $found
}

set path_nets {}
foreach inst $path_insts {
    lappend path_nets [output_net $inst]
}

foreach bus {pe pf gain} width {16 16 15} {
    set nets 0
    set direct {}
    set reached {}
    set on_path {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set sources {}
        for {set channel 0} {$channel < 4} {incr channel} {
            lappend sources $registers($bus,[expr {$channel * $width + $bit}])
        }
        set found [operand_nets $sources]
        if {[llength $found] == 0} {
            fail "no selected $bus operand of bit $bit"
        }
        foreach net $found {
            incr nets
            lappend direct [direct_loads $net]
            lappend reached [end_loads $net]
            if {$net in $path_nets} {
                lappend on_path "$bit:[plain [$net getName]]"
            }
        }
    }
    set direct [lsort -integer $direct]
    set reached [lsort -integer $reached]
    row "selected $bus: nets for $width bits" $nets
    row "  loads, min to max (through repeaters)" \
        "[lindex $direct 0] to [lindex $direct end] ([lindex $reached 0] to [lindex $reached end])"
    row "  on the path (bit:net)" [expr {[llength $on_path] ? [join $on_path ", "] : "none"}]
}

# ------------------------------------------------------------------------------
# Cone of the gain registers
# ------------------------------------------------------------------------------

# Logic between any register or port and the D pins of gain, with its depth
# in cells and in cells other than buffers and inverters
array set depth {}
array set logic_depth {}
array set cone {}
proc net_depth {net} {
    if {[info exists ::depth($net)]} {
        return
    }
    set ::depth($net) 0
    set ::logic_depth($net) 0
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_storage [$driver getInst]]} {
        return
    }
    set inst [$driver getInst]
    set ::cone($inst) 1
    set step [expr {[is_repeater [[$inst getMaster] getName]] ? 0 : 1}]
    set deepest 0
    set deepest_logic 0
    foreach input [input_nets $inst] {
        net_depth $input
        set deepest [expr {max($deepest, $::depth($input))}]
        set deepest_logic [expr {max($deepest_logic, $::logic_depth($input))}]
    }
    set ::depth($net) [expr {$deepest + 1}]
    set ::logic_depth($net) [expr {$deepest_logic + $step}]
}

set worst_depth 0
set worst_logic_depth 0
for {set index 0} {$index < 60} {incr index} {
    set net [[$registers(gain,$index) findITerm D] getNet]
    net_depth $net
    set worst_depth [expr {max($worst_depth, $depth($net))}]
    set worst_logic_depth [expr {max($worst_logic_depth, $logic_depth($net))}]
}

# Cells by the prefix of their names, which tells synthesis (_N_) from the
# repairs that added or remapped them
proc name_counts {insts} {
    set counts {}
    foreach inst $insts {
        regsub {[0-9_]*$} [plain [$inst getName]] {} prefix
        dict incr counts [expr {$prefix eq "" ? "synthesis" : $prefix}]
    }
    return [join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        string cat $prefix " " $count
    }] ", "]
}

set cone_repeaters 0
foreach inst [array names cone] {
    if {[is_repeater [[$inst getMaster] getName]]} {
        incr cone_repeaters
    }
}
row "cone of gain: cells (buffers and inverters)" "[array size cone] ($cone_repeaters)"
row "cone of gain: depth (without repeaters)" "$worst_depth ($worst_logic_depth)"
row "cone of gain: cells by name" [name_counts [array names cone]]
row "path cells by name" [name_counts [lrange $path_insts 1 end-1]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The unit's cells are its registers and clock gates, and the logic of the
# registers' D cones.
if {$placed} {
    array unset cone
    array set cone {}
    array unset depth
    array set depth {}
    array unset logic_depth
    array set logic_depth {}
    set unit_registers {}
    foreach key [array names registers] {
        lappend unit_registers $registers($key)
    }
    foreach inst [$block getInsts] {
        if {[string match $unit/* [plain [$inst getName]]] && [is_storage $inst]} {
            lappend unit_registers $inst
        }
    }
    set unit_registers [lsort -unique $unit_registers]
    foreach inst $unit_registers {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            net_depth [$data getNet]
        }
    }
    set length 0
    foreach net [lrange $path_nets 0 end-1] {
        set box [$net getTermBBox]
        incr length [expr {[$box dx] + [$box dy]}]
    }
    row "path nets: half perimeter, total (um)" [format %.1f [micron $length]]
    row "path cells: box of centres" [bounding_box $path_insts]
    row "unit registers ([llength $unit_registers]): box" [bounding_box $unit_registers]
    set unit_cells [concat $unit_registers [array names cone]]
    row "unit registers and cones ([llength $unit_cells]): box" [bounding_box $unit_cells]
} else {
    row "path cells: box of centres" "not placed"
}

# ------------------------------------------------------------------------------
# Clock branches
# ------------------------------------------------------------------------------

# Masters of every component of a stage's DEF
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
foreach {stage def} $::env(GAIN_STAGES) {
    lappend stages $stage [stage_masters $def]
}

# Instance pins of a clock path, from the pad to a register's clock pin
proc clock_pins {names clock_pin} {
    set last [lsearch -exact $names $clock_pin]
    if {$last < 0} {
        fail "no clock pin $clock_pin on the path"
    }
    set pins {}
    foreach name [lrange $names 0 $last] {
        if {[string first / $name] > 0} {
            lappend pins [get_pins $name]
        }
    }
    return $pins
}

# Cells of a branch from the register up to the common pin, with the edge at
# each output and its late (launch) or early (capture) arrival there, and
# the cell's master at each stage. The clock rises at the register, so an
# inverter turns the edge for the cells above it.
proc branch_cells {pins common kind} {
    set rows {}
    set edge rise
    foreach pin [lreverse $pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        set cell [plain [$inst getName]]
        set history {}
        foreach {stage masters} $::stages {
            lappend history [expr {[dict exists $masters $cell] ? [dict get $masters $cell] : "-"}]
        }
        lappend rows [list $cell $master $edge [get_property $pin arrival_${kind}_$edge] $history]
        if {[get_full_name $pin] eq $common} {
            break
        }
        if {[string match *_inv_* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
    }
    return [lreverse $rows]
}

proc notes {cell master history} {
    set notes {}
    if {[string match clkbuf_balance* $cell]} {
        lappend notes balance
    }
    if {[llength [lsort -unique [lsearch -all -inline -not [concat $history $master] -]]] > 1} {
        lappend notes resized
    }
    if {[llength $history] > 0 && [lindex $history 0] eq "-"} {
        lappend notes "added after [lindex $::stages 0]"
    }
    return [expr {[llength $notes] ? "  ([join $notes {, }])" : ""}]
}

if {$propagated} {
    set launch_pins [clock_pins $launch_path $launch_clock_pin]
    set capture_pins [clock_pins $capture_path $capture_clock_pin]
    set common ""
    foreach pin $launch_pins other $capture_pins {
        if {$pin eq "" || $other eq "" || [get_full_name $pin] ne [get_full_name $other]} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            set common [get_full_name $pin]
        }
    }
    if {$common eq ""} {
        fail "the launch and capture clock paths share no cell"
    }
    set launch_cells [branch_cells $launch_pins $common max]
    set capture_cells [branch_cells $capture_pins $common min]
    set edge [lindex $launch_cells 0 2]
    set common_pin [get_pins $common]
    set reconvergence [expr {[get_property $common_pin arrival_max_$edge] - [get_property $common_pin arrival_min_$edge]}]

    row "launch clock arrival, late (ns)"  [format %.4f $launch_arrival]
    row "capture clock arrival, early (ns)" [format %.4f $capture_arrival]
    row "common pin"                       $common
    row "reconvergence credit (ns)"        [format %.4f $reconvergence]
    row "launch less capture less credit (ns)" [format %.4f [expr {$launch_arrival - $capture_arrival - $reconvergence}]]

    puts $out ""
    puts $out [format "%-8s %-40s %-16s %9s  %s" branch cell master arrival \
        "master at [join [lmap {stage masters} $stages {set stage}] {, }]"]
    lassign [lindex $launch_cells 0] cell master edge arrival history
    puts $out [format "%-8s %-40s %-16s %9.4f  %s%s" common $cell $master $arrival [join $history {, }] \
        [notes $cell $master $history]]
    foreach label {launch capture} cells [list $launch_cells $capture_cells] {
        foreach entry [lrange $cells 1 end] {
            lassign $entry cell master edge arrival history
            puts $out [format "%-8s %-40s %-16s %9.4f  %s%s" $label $cell $master $arrival [join $history {, }] \
                [notes $cell $master $history]]
        }
    }
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 4 \
    -fields {fanout cap slew} -from [get_cells $unit/channel_q*] -to [get_cells $unit/$ends] \
    >> $::env(GAIN_OUT)
puts [exec cat $::env(GAIN_OUT)]
