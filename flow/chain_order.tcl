# ------------------------------------------------------------------------------
# chain_order.tcl   Scan chain order traced in the final database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 6_final
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Domains are the functional clocks, as the stitch names them, so test_mode
# is held at 0 while they are read.
set_case_analysis 0 [get_ports test_mode]

proc domain_of {inst pin} {
    set name [plain_name $inst]
    set clocks [lsort [get_full_name [get_property [get_pins -of_objects [get_cells $name] \
        -filter "lib_pin_name == $pin"] clocks]]]
    if {[llength $clocks] != 1} {
        fail "$name/$pin is clocked by {$clocks}, not by one clock"
    }
    return [lindex $clocks 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Chain steps
# ------------------------------------------------------------------------------

# The loads that continue a chain from a net: a scan flop's SCD, a lock-up
# latch's D or a scan output pad. Buffers and inverters of the hold repair are
# passed through and counted. Other loads are the functional fanout of a
# register and end nothing.
proc chain_steps {net} {
    set steps {}
    set todo [list [list $net 0 0]]
    set seen {}
    while {[llength $todo] > 0} {
        set todo [lassign $todo entry]
        lassign $entry current buffers inverters
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
                lappend steps [list register $inst $buffers $inverters]
            } elseif {$master eq $::lockup_master && $pin eq "D"} {
                lappend steps [list lockup $inst $buffers $inverters]
            } elseif {[string match [string map {%d *} $::scan_out_pad] [plain_name $inst]] && $pin eq "c2p"} {
                lappend steps [list pad $inst $buffers $inverters]
            } elseif {[string match scan_out_gate_* [plain_name $inst]] && $pin eq "A" && [pin_net $inst X] ne "NULL"} {
                lappend todo [list [pin_net $inst X] $buffers $inverters]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [pin_net $inst X] ne "NULL"} {
                lappend todo [list [pin_net $inst X] [expr {$buffers + 1}] $inverters]
            } elseif {[regexp {^sg13g2_inv} $master] && [pin_net $inst Y] ne "NULL"} {
                lappend todo [list [pin_net $inst Y] $buffers [expr {$inverters + 1}]]
            }
        }
    }
    return $steps
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

set line_format "%-7s %-8s %-8s %-70s %s"
set lines {}
set summaries {}
set traced {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_pad [find_instance [format $scan_in_pad $chain]]
    set out_name [format $scan_out_pad $chain]
    set net [pin_net $in_pad p2c]
    set from "the scan input"
    set position 0
    set registers 0
    set lockups 0
    set buffers 0
    set inverters 0
    while 1 {
        if {$net eq "NULL"} {
            fail "chain $chain is open after $from"
        }
        set steps [chain_steps $net]
        if {[llength $steps] != 1} {
            fail "chain $chain has [llength $steps] next steps after $from"
        }
        lassign [lindex $steps 0] kind inst hop_buffers hop_inverters
        set name [plain_name $inst]
        incr buffers $hop_buffers
        incr inverters $hop_inverters

        # An inverter on a hop inverts the data that the next element loads,
        # which the chain order cannot state.
        if {$hop_inverters % 2 != 0} {
            fail "chain $chain inverts its data through $hop_inverters inverters between $from and $name"
        }
        if {$kind eq "pad"} {
            if {$name ne $out_name} {
                fail "chain $chain ends at $name, not at $out_name"
            }
            break
        }
        if {[dict exists $traced $name]} {
            fail "chain $chain reaches $name a second time"
        }
        if {[string match spare_* $name]} {
            fail "chain $chain holds the spare $name"
        }
        dict set traced $name $chain
        incr position
        if {$kind eq "register"} {
            set domain [domain_of $inst CLK]
            incr registers
        } else {
            set domain [domain_of $inst GATE_N]
            incr lockups
        }
        lappend lines [format $line_format $chain $position $kind $name $domain]
        set net [pin_net $inst Q]
        set from $name
    }
    if {$registers == 0} {
        fail "chain $chain holds no register"
    }
    lappend summaries [format "chain %d: %5d registers, %d lock-up latches, %d buffers and %d inverters passed, from %s to %s" \
        $chain $registers $lockups $buffers $inverters [plain_name $in_pad] $out_name]
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set path [file join $build_dir views ${design}_scan_chains.txt]
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel "# ${design}_scan_chains.txt   Scan chains of $design in shift order"
puts $channel "#"
puts $channel "# Traced in 6_final.odb from each scan input pad to its scan output pad."
puts $channel "# Position 1 is next to the scan input. A lock-up latch adds no shift cycle."
foreach summary $summaries {
    puts $channel "# $summary"
}
puts $channel "#"
puts $channel [format $line_format "# chain" position kind instance domain]
puts $channel [join $lines "\n"]
close $channel

foreach summary $summaries {
    puts $summary
}
puts "scan chains: [dict size $traced] elements in $scan_chains chains, written to $path"
