# ------------------------------------------------------------------------------
# clock_report.tcl   Clock insertion, skew and port slack of one corner
# ------------------------------------------------------------------------------

# Reads the final database with the extracted parasitics of one corner and the
# constraints of one mode, and writes the clock figures of that corner and
# mode. Each runs in a session of its own. The functional constraints take
# the core period of the grade from CORE_PERIOD_NS.
foreach name {REPORT_DB REPORT_SPEF REPORT_LIBS REPORT_CORNER REPORT_MODE REPORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CLOCK REPORT FAIL: $name is not set"
        exit 1
    }
}
foreach file [list $::env(REPORT_DB) $::env(REPORT_SPEF) {*}$::env(REPORT_LIBS)] {
    if {![file readable $file]} {
        puts "CLOCK REPORT FAIL: cannot read $file"
        exit 1
    }
}

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
read_sdc constraints/$::env(REPORT_MODE).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set out [open $::env(REPORT_OUT) w]

# ------------------------------------------------------------------------------
# Sinks by kind
# ------------------------------------------------------------------------------

proc is_gate {master} {
    return [string match *lgcp* $master]
}

proc is_register {master} {
    return [regexp {^sg13g2_s?dfrbp} $master]
}

# Spare flops are named out of every figure, since they never toggle.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# A register is gated when its clock passes a clock gate on the way up the
# tree. Tree buffers and inverters are looked through.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[is_gate $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc stats {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    set low [lindex $sorted [expr {$count / 20}]]
    set high [lindex $sorted [expr {$count - 1 - $count / 20}]]
    return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end] $low $high]
}

set registers 0
set gated 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_register $master] || [is_spare $inst]} {
        continue
    }
    incr registers
    if {[behind_gate $inst]} {
        incr gated
    }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

puts $out [format "mode %s, corner %s, clk period %.3f ns" $mode $corner [get_property [get_clocks clk] period]]
puts $out [format "%-10s %6s %9s %9s %9s %9s %12s" clock sinks "min (ns)" "mean" "max" "skew" "p5 to p95"]
foreach clock {clk smp_clk ring_clk} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register [[$inst getMaster] getName]] || [is_spare $inst]} {
            continue
        }
        set names [lmap item [get_property $pin clocks] {get_full_name $item}]
        if {$clock ni $names} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    # In shift every register runs on clk through the test clock muxes.
    if {[llength $arrivals] == 0} {
        if {$clock eq "clk" || $mode ne "shift"} {
            puts "CLOCK REPORT FAIL: no register is clocked by $clock in $mode"
            exit 1
        }
        puts $out [format "%-10s %6d %s" $clock 0 "(no register in this mode)"]
        continue
    }
    lassign [stats $arrivals] count low mean high p5 p95
    set domain($clock) [list $low $high]
    puts $out [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %12.3f" $clock $count $low $mean $high \
        [expr {$high - $low}] [expr {$p95 - $p5}]]
}

# Each SRAM's lead is its clock arrival ahead of the mean arrival of the
# registers that launch into it, early arrivals both.
proc launch_mean {macro} {
    set starts {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            lappend starts [get_full_name $start]
        }
    }
    set arrivals {}
    foreach start [lsort -unique $starts] {
        set clock_pin [get_pins -quiet $start/CLK]
        if {[llength $clock_pin] == 1} {
            lappend arrivals [get_property $clock_pin arrival_min_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        puts "CLOCK REPORT FAIL: no register launches into $macro"
        exit 1
    }
    return [lindex [stats $arrivals] 2]
}

puts $out ""
puts $out [format "%-28s %9s %9s %9s" "SRAM clock pin" "arrival" "launch" "lead"]
set macro_pins [get_pins -hierarchical */u_macro/A_CLK]
if {[llength $macro_pins] != 10} {
    puts "CLOCK REPORT FAIL: [llength $macro_pins] SRAM clock pins, not 10"
    exit 1
}
foreach pin $macro_pins {
    set macro [file dirname [get_full_name $pin]]
    set arrival [get_property $pin arrival_min_rise]
    set launch [launch_mean $macro]
    puts $out [format "%-28s %9.3f %9.3f %9.3f" [file dirname $macro] $arrival $launch \
        [expr {$launch - $arrival}]]
}

# ------------------------------------------------------------------------------
# Sample bus
# ------------------------------------------------------------------------------

# The registers that launch the sample outputs, and their clock arrival: the
# sample bus leaves 14.3 ns for clock pad, tree, launch and output pad.
set launch {}
foreach start [get_fanin -to [get_ports {smp_out_*}] -startpoints_only -only_cells] {
    set pin [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $pin] == 1} {
        lappend launch [get_property $pin arrival_max_rise]
    }
}
if {[llength $launch] == 0} {
    puts "CLOCK REPORT FAIL: no register launches smp_out_*"
    exit 1
}
lassign [stats $launch] count low mean high
puts $out ""
puts $out [format "smp_clk insertion at the %d output registers: %.3f to %.3f ns, against 14.3 ns" \
    $count $low $high]
set insertion_high $high

# The registers of each port group, those that launch an output group or
# capture an input group, with their clock arrival beside that of their
# domain's registers. A group at its pads that arrives late in its domain
# shows a tree that runs in to the domain's root and back out to them.
puts $out ""
puts $out [format "%-30s %5s %-8s %9s %9s %10s %9s" "registers at ports" count clock "min (ns)" "max" \
    "domain min" "max"]
foreach {group direction} {smp_out_* launch smp_in_* capture {ring_dout ring_irq} launch
                           {ring_din ring_sel_n} capture} {
    if {$direction eq "launch"} {
        set cells [get_fanin -to [get_ports $group] -startpoints_only -only_cells]
    } else {
        set cells [get_fanout -from [get_ports $group] -endpoints_only -only_cells]
    }
    set pins {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin] == 1} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        puts "CLOCK REPORT FAIL: no register [expr {$direction eq {launch} ? {launches} : {captures}}] $group"
        exit 1
    }
    set clocks [lsort -unique [concat {*}[lmap pin $pins {lmap item [get_property $pin clocks] {get_full_name $item}}]]]
    if {[llength $clocks] != 1} {
        puts "CLOCK REPORT FAIL: the registers at $group have the clocks {$clocks}, not one"
        exit 1
    }
    lassign [stats [lmap pin $pins {get_property $pin arrival_max_rise}]] count low mean high
    puts $out [format "%-30s %5d %-8s %9.3f %9.3f %10.3f %9.3f" "[join $group { }] ($direction)" $count $clocks \
        $low $high {*}$domain($clocks)]
}

puts $out [format "%-12s %10s %10s" ports "setup (ns)" "hold (ns)"]
set groups {smp_out_* smp_in_* ring_*}
if {$mode eq "shift"} {
    lappend groups scan_in* scan_out*
}
foreach group $groups {
    set ports [get_ports $group]
    set max_path [find_timing_paths -path_delay max -through $ports -group_path_count 1]
    set min_path [find_timing_paths -path_delay min -through $ports -group_path_count 1]
    if {[llength $max_path] == 0 || [llength $min_path] == 0} {
        if {$mode eq "func"} {
            puts "CLOCK REPORT FAIL: no timed path through $group in func"
            exit 1
        }
        puts $out [format "%-12s %s" $group "no timed path in this mode"]
        continue
    }
    puts $out [format "%-12s %10.3f %10.3f" $group [get_property [lindex $max_path 0] slack] \
        [get_property [lindex $min_path 0] slack]]
}

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

puts $out ""
puts $out [format "registers behind a clock gate: %d of %d (%.1f%%)" $gated $registers \
    [expr {100.0 * $gated / $registers}]]
close $out
puts [exec cat $::env(REPORT_OUT)]

# The specification's limit on the sample clock at the output registers
# (section 6.1), judged where the caller gives it and the registers run on
# the sample clock
if {[info exists ::env(REPORT_INSERTION_LIMIT_NS)] && $::env(REPORT_INSERTION_LIMIT_NS) ne "" &&
    $mode ne "shift"} {
    if {$insertion_high > $::env(REPORT_INSERTION_LIMIT_NS)} {
        puts [format "CLOCK REPORT FAIL: smp_clk insertion at the output registers %.3f ns in %s at %s, above %.3f ns" \
            $insertion_high $mode $corner $::env(REPORT_INSERTION_LIMIT_NS)]
        exit 1
    }
    puts [format "clock report: smp_clk insertion at the output registers %.3f ns in %s at %s, within %.3f ns" \
        $insertion_high $mode $corner $::env(REPORT_INSERTION_LIMIT_NS)]
}
