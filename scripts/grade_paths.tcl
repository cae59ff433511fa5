# ------------------------------------------------------------------------------
# grade_paths.tcl   Setup paths of the core clock by group
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "GRADE PATHS FAIL: $message"
    exit 1
}

foreach name {GRADE_LEFS GRADE_LIBS GRADE_DEF GRADE_SPEF GRADE_SDC CORE_PERIOD_NS GRADE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list {*}$::env(GRADE_LEFS) {*}$::env(GRADE_LIBS) $::env(GRADE_DEF) $::env(GRADE_SPEF) $::env(GRADE_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {![string is double -strict $::env(CORE_PERIOD_NS)] || $::env(CORE_PERIOD_NS) <= 0} {
    fail "CORE_PERIOD_NS is not a period in ns: $::env(CORE_PERIOD_NS)"
}
set limit 0.50
if {[info exists ::env(GRADE_LIMIT)] && $::env(GRADE_LIMIT) ne ""} {
    set limit $::env(GRADE_LIMIT)
}
if {![string is double -strict $limit]} {
    fail "GRADE_LIMIT is not a slack in ns: $limit"
}

# ------------------------------------------------------------------------------
# Design and timing
# ------------------------------------------------------------------------------

foreach lef $::env(GRADE_LEFS) {
    read_lef $lef
}
foreach lib $::env(GRADE_LIBS) {
    read_liberty $lib
}
read_def $::env(GRADE_DEF)

set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)

# The extractor may write another divider than the timer's, and names are
# matched with the one that the file declares.
set spef $::env(GRADE_SPEF)
if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider_line]} {
    fail "$spef has no DIVIDER line"
}
sta::set_path_divider [lindex $divider_line 1]
read_spef $spef
sta::set_path_divider /

# Checks that sign-off times
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set block [ord::get_db_block]
set mode [file rootname [file tail $::env(GRADE_SDC)]]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc is_register {master} {
    return [regexp {^sg13g2_s?dfrbp} $master]
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# ------------------------------------------------------------------------------
# Macros and groups
# ------------------------------------------------------------------------------

# SRAMs by wrapper name, the large ones first
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp {^u_core/u_mem_([^/]+)/u_macro$} [plain [$inst getName]] -> memory]} {
        lappend macros [list $memory [$master getName]]
    }
}
if {[llength $macros] == 0} {
    fail "no SRAM macro u_core/u_mem_*/u_macro in $::env(GRADE_DEF)"
}
set macros [lsort -index 1 -decreasing [lsort -index 0 $macros]]
set memories [lmap entry $macros {lindex $entry 0}]
array set macro_master {}
foreach entry $macros {
    set macro_master([lindex $entry 0]) [regsub {^RM_IHPSG13_1P_([0-9x]+)_.*} [lindex $entry 1] {\1}]
}

# Groups by the instance name up to the first wildcard, the first match wins
set groups [list \
    lanes            {u_core/u_lanes/g_lane[*]} \
    operands         u_core/u_lanes/u_operands/* \
    {*}[concat {*}[lmap memory $memories {list "read $memory" u_core/u_mem_$memory/u_read/*}]] \
    wrappers         u_core/u_mem_* \
    bist             u_core/u_bist/* \
    sequencer        u_core/u_seq/* \
    statistics       u_core/u_probe/u_stats/* \
    probe            u_core/u_probe/* \
    registers        u_core/u_regs/* \
    sample           u_core/u_smp/* \
    ring             u_core/u_ring/* \
    clocks           u_core/u_clk_rst/* \
]
set group_names [lmap {name pattern} $groups {set name}]
lappend group_names sram scan other

proc group_of {inst port} {
    if {[info exists ::macro_inst($inst)]} {
        return sram
    }
    if {$port eq "SCD"} {
        return scan
    }
    foreach {name pattern} $::groups {
        set prefix [string range $pattern 0 [string first * $pattern]-1]
        if {[string equal -length [string length $prefix] $prefix $inst]} {
            return $name
        }
    }
    return other
}
array set macro_inst {}
foreach memory $memories {
    set macro_inst(u_core/u_mem_$memory/u_macro) $memory
}

array set found {}
foreach inst [$block getInsts] {
    set name [group_of [plain [$inst getName]] ""]
    set found($name) 1
}
foreach {name pattern} $groups {
    if {![info exists found($name)]} {
        fail "group $name ($pattern) matches no instance of $::env(GRADE_DEF)"
    }
}

# ------------------------------------------------------------------------------
# Path reading
# ------------------------------------------------------------------------------

# Everything needed of a path end is read at once, because a later query of
# the timer can free it.
proc read_path {path_end} {
    set start [get_property $path_end startpoint]
    set full [[$path_end path] pins]
    set launch_pin [lindex $full [expr {[lsearch -exact $full $start] + 1}]]
    return [dict create \
        start       [get_full_name $start] \
        end         [get_full_name [get_property $path_end endpoint]] \
        slack       [get_property $path_end slack] \
        setup       [expr {[$path_end margin] * 1e9}] \
        capture     [expr {[$path_end target_clk_delay] * 1e9}] \
        launch_pin  $launch_pin \
        points      [lmap point [get_property $path_end points] {
                        list [get_property $point pin] [get_property $point arrival]
                    }]]
}

# Cells after the launching pin, buffers and inverters apart, with cell and
# wire delay and the launching clock's late arrival. A scan lockup latch
# (GATE_N) launches on the falling edge, and its arrival is given without
# the edge's own time.
proc path_delays {path} {
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [dict get $path points] {
        lassign $point pin arrival
        if {$previous eq ""} {
            set launch_q $arrival
        } elseif {[get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
            if {[is_repeater [get_property [$pin instance] ref_name]]} {
                incr buffers
            } else {
                incr cells
            }
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set launch_pin [dict get $path launch_pin]
    if {[get_property $launch_pin lib_pin_name] eq "GATE_N"} {
        set launch [expr {[get_property $launch_pin arrival_max_fall] - [[sta::find_clock clk] time fall] * 1e9}]
    } else {
        set launch [get_property $launch_pin arrival_max_rise]
    }
    return [dict merge $path [dict create cells $cells buffers $buffers cell_delay $cell_delay \
        wire_delay $wire_delay launch $launch clock_to_q [expr {$launch_q - $launch}]]]
}

proc pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        fail "no shape of [get_full_name $pin]"
    }
    return [list $x $y]
}

set out [open $::env(GRADE_OUT) w]

puts $out "setup paths of clk in [file tail $::env(GRADE_DEF)], $mode at the slow corner"
puts $out [format "core period %.3f ns, setup target %+.2f ns, parasitics %s, propagated clocks" \
    $::env(CORE_PERIOD_NS) $limit [file tail $spef]]
puts $out ""

# ------------------------------------------------------------------------------
# Endpoints by group
# ------------------------------------------------------------------------------

foreach name $group_names {
    set count($name) 0
    set below_limit($name) 0
    set below_zero($name) 0
}
array set worst {}
set all_ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
foreach path_end $all_ends {
    if {[$path_end check_role] ni {setup "latch setup"}} {
        continue
    }
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [$path_end target_clk]
    if {$launch_clock in {"" NULL} || $capture_clock in {"" NULL} ||
        [get_full_name $launch_clock] ne "clk" || [get_full_name $capture_clock] ne "clk"} {
        continue
    }
    set end_name [get_full_name [get_property $path_end endpoint]]
    set name [group_of [instance_of $end_name] [file tail $end_name]]
    set slack [get_property $path_end slack]
    incr count($name)
    if {$slack < $limit} {
        incr below_limit($name)
    }
    if {$slack < 0} {
        incr below_zero($name)
    }
    if {![info exists worst($name)] || $slack < [dict get $worst($name) slack]} {
        set worst($name) [read_path $path_end]
    }
}
unset all_ends


puts $out "1 Setup endpoints of clk by group"
puts $out ""
puts $out "Endpoints are register, gate and macro input pins launched and captured by clk\
(setup and latch setup checks, no recovery). Scan data pins (SCD) form a group of their own.\
Levels count the cells after the launching pin, with buffers and inverters apart. Clock\
arrivals are the launch late and the capture early, and skew is capture less launch."
puts $out ""
set header [format "%-12s %-34s %6s %6s %5s %8s %8s %7s %7s %7s %7s %7s %7s" \
    group instances ends "<lim" "<0" worst levels "ck-q" cell wire launch capture skew]
puts $out $header
puts $out [string repeat - [string length $header]]
array set label $groups
set label(sram) u_core/u_mem_*/u_macro
set label(scan) "(SCD pins)"
set label(other) ""
set total 0
set total_limit 0
set total_zero 0
foreach name $group_names {
    incr total $count($name)
    incr total_limit $below_limit($name)
    incr total_zero $below_zero($name)
    if {$count($name) == 0} {
        puts $out [format "%-12s %-34s %6d" $name $label($name) 0]
        continue
    }
    set path [path_delays $worst($name)]
    set worst($name) $path
    dict with path {
        puts $out [format "%-12s %-34s %6d %6d %5d %+8.3f %3d (%2d) %7.3f %7.3f %7.3f %7.3f %7.3f %+7.3f" \
            $name $label($name) $count($name) $below_limit($name) $below_zero($name) $slack \
            $cells $buffers $clock_to_q $cell_delay $wire_delay $launch $capture [expr {$capture - $launch}]]
    }
}
set overall [lindex [lsort -real [lmap name [array names worst] {dict get $worst($name) slack}]] 0]
puts $out [format "%-12s %-34s %6d %6d %5d %+8.3f" all "" $total $total_limit $total_zero $overall]
puts $out ""
puts $out "Worst path of each group:"
foreach name $group_names {
    if {[info exists worst($name)]} {
        puts $out [format "  %-12s %s" $name [dict get $worst($name) start]]
        puts $out [format "  %-12s   to %s" "" [dict get $worst($name) end]]
    }
}
puts $out ""

# ------------------------------------------------------------------------------
# SRAM reads
# ------------------------------------------------------------------------------

# Each read register is timed on its own bit. The lead is the mean late clock
# arrival at the read registers less the late arrival at A_CLK, so a positive
# lead means that the macro is clocked first.
puts $out "2 SRAM reads"
puts $out ""
puts $out "The A_DOUT delay is the macro's clock to output on its slowest bit at its load, derated.\
The distance is from the A_DOUT pin to the read register's D pin (Manhattan), and the cells\
are those between them, buffers in parentheses."
puts $out ""
set header [format "%-6s %-7s %5s %9s %-12s %9s %9s %9s %9s %9s %9s" \
    macro size bits "dout(ns)" "dout bit" "dist(um)" cells "slack" "A_CLK" "u_read" lead]
puts $out $header
puts $out [string repeat - [string length $header]]
set microns [$block getDbUnitsPerMicron]
foreach memory $memories {
    set macro u_core/u_mem_$memory/u_macro
    set read_cells [get_cells -quiet u_core/u_mem_$memory/u_read/*]
    if {[llength $read_cells] == 0} {
        fail "no read register u_core/u_mem_$memory/u_read/*"
    }
    set reads [lmap path_end [find_timing_paths -path_delay max -from [get_cells $macro] -to $read_cells \
        -group_path_count 100000 -endpoint_path_count 1] {read_path $path_end}]
    if {[llength $reads] == 0} {
        fail "no timed path from $macro to its read registers"
    }
    set clock_arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]

    set slowest 0.0
    set slowest_bit ""
    set farthest 0.0
    set most_cells 0
    set most_buffers 0
    set worst_slack ""
    foreach path $reads {
        lassign [lindex [dict get $path points] 0] dout_pin dout_arrival
        set delay [expr {$dout_arrival - $clock_arrival}]
        if {$delay > $slowest} {
            set slowest $delay
            set slowest_bit [get_property $dout_pin lib_pin_name]
        }
        lassign [pin_location $dout_pin] x y
        lassign [pin_location [lindex [dict get $path points] end 0]] end_x end_y
        set distance [expr {double(abs($end_x - $x) + abs($end_y - $y)) / $microns}]
        set farthest [expr {max($farthest, $distance)}]
        set cells 0
        set buffers 0
        foreach point [lrange [dict get $path points] 1 end] {
            set pin [lindex $point 0]
            if {[get_property $pin direction] eq "output"} {
                incr cells
                incr buffers [is_repeater [get_property [$pin instance] ref_name]]
            }
        }
        set most_cells [expr {max($most_cells, $cells)}]
        set most_buffers [expr {max($most_buffers, $buffers)}]
        set slack [dict get $path slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
        }
    }

    set total 0.0
    set registers 0
    foreach cell $read_cells {
        if {[is_register [get_property $cell ref_name]]} {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    set total [expr {$total + [get_property $pin arrival_max_rise]}]
                    incr registers
                }
            }
        }
    }
    set mean [expr {$total / $registers}]
    puts $out [format "%-6s %-7s %5d %9.3f %-12s %9.1f %9s %+9.3f %9.3f %9.3f %+9.3f" \
        $memory $macro_master($memory) [llength $reads] $slowest $slowest_bit $farthest \
        "$most_cells ($most_buffers)" $worst_slack $clock_arrival $mean [expr {$mean - $clock_arrival}]]
}
puts $out ""

# ------------------------------------------------------------------------------
# Enables and BIST compare
# ------------------------------------------------------------------------------

# A pin held by case analysis in this mode has no path and reads "not timed".
puts $out "3 Enable paths into the macros"
puts $out ""
puts $out "Each enable pin's worst setup slack, the macro's setup time for it and the startpoint.\
The compare row is the worst path from the wrapper's read registers into the BIST."
puts $out ""
set header [format "%-6s %-11s %9s %9s  %s" macro pin slack setup startpoint]
puts $out $header
puts $out [string repeat - 100]
foreach memory $memories {
    set macro u_core/u_mem_$memory/u_macro
    foreach port {A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN} {
        set pin [get_pins -quiet $macro/$port]
        if {$pin eq ""} {
            fail "$macro has no pin $port"
        }
        set path_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        if {[llength $path_ends] == 0} {
            puts $out [format "%-6s %-11s %9s" $memory $port "not timed"]
            continue
        }
        set path [read_path [lindex $path_ends 0]]
        puts $out [format "%-6s %-11s %+9.3f %9.3f  %s" $memory $port [dict get $path slack] \
            [dict get $path setup] [dict get $path start]]
    }
    set path_ends [find_timing_paths -path_delay max -from [get_cells u_core/u_mem_$memory/u_read/*] \
        -to [get_cells u_core/u_bist/*] -group_path_count 1]
    if {[llength $path_ends] == 0} {
        puts $out [format "%-6s %-11s %9s" $memory compare "not timed"]
        continue
    }
    set path [read_path [lindex $path_ends 0]]
    puts $out [format "%-6s %-11s %+9.3f %9.3f  %s" $memory compare [dict get $path slack] \
        [dict get $path setup] [dict get $path start]]
    puts $out [format "%-6s %-11s %9s %9s  to %s" "" "" "" "" [dict get $path end]]
}
puts $out ""

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------

puts $out "4 Setup by path group"
puts $out ""
puts $out "Every max-delay check of the mode, recovery included, by the timer's path groups."
puts $out ""
set header [format "%-14s %6s %6s %5s %10s  %s" group ends "<lim" "<0" worst endpoint]
puts $out $header
puts $out [string repeat - 100]
set overall ""
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set ends 0
    set under_limit 0
    set under_zero 0
    set group_worst ""
    foreach path_end [find_timing_paths -path_delay max -path_group [list $group] \
                          -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        incr ends
        incr under_limit [expr {$slack < $limit}]
        incr under_zero [expr {$slack < 0}]
        if {$group_worst eq "" || $slack < $group_worst} {
            set group_worst $slack
            set worst_end "[get_full_name [get_property $path_end endpoint]] ([$path_end check_role])"
        }
    }
    if {$ends == 0} {
        puts $out [format "%-14s %6d" $group 0]
        continue
    }
    puts $out [format "%-14s %6d %6d %5d %+10.6f  %s" $group $ends $under_limit $under_zero $group_worst $worst_end]
    if {$overall eq "" || $group_worst < $overall} {
        set overall $group_worst
    }
}
if {$overall eq ""} {
    fail "no setup path is timed"
}
puts $out [format "%-14s %6s %6s %5s %+10.6f" "all" "" "" "" $overall]
puts $out ""
close $out

puts [exec cat $::env(GRADE_OUT)]
