# ------------------------------------------------------------------------------
# clock_power.tcl   Clock network power of the steady-state step
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "CLOCK POWER FAIL: $message"
    exit 1
}

foreach name {POWER_LEFS POWER_LIBS POWER_DEF POWER_SDC POWER_SPEF POWER_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list {*}$::env(POWER_LEFS) {*}$::env(POWER_LIBS) $::env(POWER_DEF) \
                  $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The steady-state power run of sign-off counts each pin's transitions per
# second and its share of time high over the step, one line per pin or port:
#   set "::so::activity(u_core.u_seq.busy_q$_DFF_PN0_.Q)" {1.2e+06 0.25}
# where the name is the pin's full name with every slash written as a dot.
set file [open $::env(POWER_ACTIVITY)]
set entries 0
while {[gets $file line] >= 0} {
    if {![string match {set *} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        fail "unparsed line in $::env(POWER_ACTIVITY): $line"
    }
    set activity([subst -nocommands -novariables $name]) [list $density $duty]
    incr entries
}
close $file
if {$entries == 0} {
    fail "$::env(POWER_ACTIVITY) holds no activity"
}

# POWER_ACTIVITY_DEF may name the layout that the activity was counted on.
# Cells of this layout that it lacks, such as those of a later repair, then
# take their activity from their nets.
set inferred [expr {[info exists ::env(POWER_ACTIVITY_DEF)] && $::env(POWER_ACTIVITY_DEF) ne ""}]
if {$inferred} {
    if {![file readable $::env(POWER_ACTIVITY_DEF)]} {
        fail "cannot read $::env(POWER_ACTIVITY_DEF)"
    }
    set file [open $::env(POWER_ACTIVITY_DEF)]
    set in_components 0
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            set recorded([string map {\\ {} / .} $name]) 1
        }
    }
    close $file
    if {[array size recorded] == 0} {
        fail "$::env(POWER_ACTIVITY_DEF) lists no component"
    }
}

# Every signal pin on a net and every port must have its own activity, since
# the timer would give a missing one a default rate. Densities are per second
# in the file and per nanosecond on the command.
proc annotate {object kind} {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {![info exists ::activity($name)]} {
        incr ::missing
        if {$::missing <= 10} {
            puts "no activity for [get_full_name $object]"
        }
        return
    }
    lassign $::activity($name) density duty
    set_power_activity $kind $object -density [expr {$density * 1e-9}] -duty $duty
    set ::used($name) 1
}

# The clock ports take their rate from the clocks' periods instead.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set missing 0
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} {
        continue
    }
    if {[get_full_name $port] in $clock_ports} {
        set used([get_full_name $port]) 1
        continue
    }
    annotate $port -input_ports
}
set outputs {}
set added_pins {}
# An open pin, such as a spare cell's output, carries no power, and its entry
# is set aside.
set open_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    if {[$pin net] eq "NULL"} {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)] && ![info exists used($name)]} {
            set used($name) 1
            incr open_pins
        }
        continue
    }
    if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
    }
    if {$inferred && ![info exists recorded([string map {\\ {} / .} [get_full_name [$pin instance]]])]} {
        lappend added_pins $pin
        continue
    }
    annotate $pin -pins
}

# An added cell takes the activity of the net that drives it, and a buffer
# or inverter passes it on. Any other cell, or a loop of such cells, fails
# the check.
proc known_activity {pin} {
    set name [get_full_name $pin]
    if {[info exists ::derived($name)]} {
        return $::derived($name)
    }
    set name [string map {\\ {} / .} $name]
    if {[info exists ::activity($name)]} {
        return $::activity($name)
    }
    return ""
}

proc derived_activity {pin} {
    if {[get_property $pin direction] eq "input"} {
        set drivers [get_pins -quiet -of_objects [$pin net] -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set drivers [get_ports -quiet -of_objects [$pin net] -filter "direction == input"]
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        return [known_activity [lindex $drivers 0]]
    }
    set cell [$pin instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1 || ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        return ""
    }
    set value [known_activity [lindex $inputs 0]]
    if {$value ne "" && [get_property $cell is_inverter]} {
        set value [list [lindex $value 0] [expr {1.0 - [lindex $value 1]}]]
    }
    return $value
}

set pending $added_pins
while {[llength $pending] > 0} {
    set waiting {}
    foreach pin $pending {
        set value [derived_activity $pin]
        if {$value eq ""} {
            lappend waiting $pin
            continue
        }
        lassign $value density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        set derived([get_full_name $pin]) $value
    }
    if {[llength $waiting] == [llength $pending]} {
        fail "[llength $waiting] pins of added cells take no activity from their nets, such as [get_full_name [lindex $waiting 0]]"
    }
    set pending $waiting
}
set unused [expr {$entries - [array size used]}]
puts "activity: $entries entries, [expr {[array size used] - $open_pins}] annotated, $open_pins on open pins, $missing pins without one, [array size derived] pins of added cells from their nets"
if {$missing > 0} {
    fail "$missing pins or ports have no activity in $::env(POWER_ACTIVITY)"
}
if {$unused > 0} {
    fail "$unused entries of $::env(POWER_ACTIVITY) name no pin of the design"
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

# The clock group holds the tree's buffers and inverters, the clock gates and
# the clock muxes, with the switching of every clock net and the sink pins on
# it. The power that each register draws inside on a clock edge stays in the
# sequential group.
report_power -digits 4

set groups {total sequential combinational clock macro pad}
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 4 * [llength $groups]} {
    fail "the timer gave [llength $power] power figures, not [expr {4 * [llength $groups]}]"
}
foreach group $groups {
    set $group [expr {1000.0 * [lindex $power [expr {4 * [lsearch $groups $group] + 3}]]}]
}
if {$total <= 0.0} {
    fail "total power is $total mW"
}

set clock_cells 0
foreach pin $outputs {
    if {[llength [get_property $pin clocks]] > 0} {
        incr clock_cells
    }
}

puts [format "clock power: %.3f mW of %.3f mW in total, %.1f%% (%d cells drive a clock)" \
    $clock $total [expr {100.0 * $clock / $total}] $clock_cells]
