# ------------------------------------------------------------------------------
# new_paths.tcl   Clock insertion and slack of the change's new logic
# ------------------------------------------------------------------------------

# One corner and one mode a session, on the change's database with the
# hand-off parasitics of that corner.
foreach name {REPORT_DB REPORT_SPEF REPORT_LIBS REPORT_CORNER REPORT_MODE REPORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "NEW PATHS FAIL: $name is not set"
        exit 1
    }
}
foreach file [list $::env(REPORT_DB) $::env(REPORT_SPEF) {*}$::env(REPORT_LIBS)] {
    if {![file readable $file]} {
        puts "NEW PATHS FAIL: cannot read $file"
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
set out [open $::env(REPORT_OUT) w]
puts $out "# Corner $::env(REPORT_CORNER), mode $::env(REPORT_MODE), parasitics [file tail $::env(REPORT_SPEF)]"

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# The new registers sit on a spare gate's branch, which the tree's balance did
# not align, so their clock arrival is given beside the register unit's.
set new_flops {}
set unit {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {dfrbp} [[$inst getMaster] getName]]} {
        continue
    }
    set d_net [[$inst findITerm D] getNet]
    if {[string match spare_* $name]} {
        if {$d_net ne "NULL" && [string match eco_* [$d_net getName]]} {
            lappend new_flops [$inst getName]
        }
    } elseif {[string match u_core/u_regs/* $name]} {
        lappend unit [$inst getName]
    }
}
if {[llength $new_flops] == 0} {
    puts "NEW PATHS FAIL: no spare register is driven by the change"
    exit 1
}

proc clock_arrival {name} {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] != 1} {
        puts "NEW PATHS FAIL: no clock pin of $name"
        exit 1
    }
    return [get_property $pin arrival_max_rise]
}

set values {}
foreach name $unit {
    lappend values [clock_arrival $name]
}
set values [lsort -real $values]
puts $out [format "%-44s %8s %8s %8s" "clock arrival (ns)" min mean max]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts $out [format "%-44s %8.3f %8.3f %8.3f" "register unit u_core/u_regs ([llength $values])" \
    [lindex $values 0] $mean [lindex $values end]]
foreach name $new_flops {
    set value [clock_arrival $name]
    puts $out [format "%-44s %8.3f" $name $value]
}

# ------------------------------------------------------------------------------
# Slack of the new paths
# ------------------------------------------------------------------------------

# Every path through a net of the change, by the worst of its setup and of
# its hold.
puts $out [format "\n%-28s %10s %10s  %s" "net" "setup" "hold" "worst setup endpoint"]
set worst_setup ""
set worst_hold ""
set eco_nets {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        lappend eco_nets [$net getName]
    }
}
foreach net [lsort -dictionary $eco_nets] {
    set setup_path [lindex [find_timing_paths -through [get_nets $net] -path_delay max -group_path_count 1] 0]
    set hold_path [lindex [find_timing_paths -through [get_nets $net] -path_delay min -group_path_count 1] 0]
    set setup [expr {$setup_path eq "" ? "" : [get_property $setup_path slack]}]
    set hold [expr {$hold_path eq "" ? "" : [get_property $hold_path slack]}]
    set endpoint [expr {$setup_path eq "" ? "unconstrained" : [get_full_name [get_property $setup_path endpoint]]}]
    puts $out [format "%-28s %10s %10s  %s" $net \
        [expr {$setup eq "" ? "-" : [format %.3f $setup]}] [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $endpoint]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
}
puts $out [format "\n%-28s %10.3f %10.3f" "worst" $worst_setup $worst_hold]
close $out
puts "new paths: $::env(REPORT_CORNER) $::env(REPORT_MODE) setup [format %.3f $worst_setup] ns, hold [format %.3f $worst_hold] ns"
