# ------------------------------------------------------------------------------
# cut_registers.tcl   Registers of a word-level netlist made inputs
# ------------------------------------------------------------------------------

# Each register cell is removed, and the bits that it drove come from a new
# input named after the register's wire with ".q" added, so that what is
# left is the logic between registers. The list of those inputs, with their
# widths, names the registers for the netlist side.
lassign $argv source target list_path top
set file [open $source]
set text [read $file]
close $file

array set width {}
array set scalar {}
foreach {match range name} [regexp -all -inline {\n\s*wire\s+(\[[0-9]+:0\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;} $text] {
    set width($name) [expr {$range eq "" ? 1 : [lindex [split [string trim $range {[] }] :] 0] + 1}]
    set scalar($name) [expr {$range eq ""}]
}

set kept {}
set driven {}
set pattern {^\s*\\\$(adff|dff|dffe|adffe|sdff|sdffe|aldff)\s}
set lines [split $text "\n"]
set index 0
set count [llength $lines]
while {$index < $count} {
    set line [lindex $lines $index]
    if {![regexp $pattern $line]} {
        lappend kept $line
        incr index
        continue
    }
    set cell {}
    while {$index < $count} {
        set line [lindex $lines $index]
        lappend cell $line
        incr index
        if {[regexp {\);\s*$} $line]} {
            break
        }
    }
    set body [join $cell "\n"]
    if {![regexp {\.Q\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[([0-9]+)(:([0-9]+))?\])?\s*\)} $body \
            -> wire - high - low]} {
        puts "cut_registers: a register's output is neither a wire nor a slice of one:\n$body"
        exit 1
    }
    if {![info exists width($wire)]} {
        puts "cut_registers: no declaration of $wire"
        exit 1
    }
    if {$high eq ""} {
        set high [expr {$width($wire) - 1}]
        set low 0
    } elseif {$low eq ""} {
        set low $high
    }
    lappend driven [list $wire $high $low]
}
if {[llength $driven] == 0} {
    puts "cut_registers: no register cell in $source"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc escaped {name} {
    return [expr {[string match \\\\* $name] ? "$name " : $name}]
}

proc input_name {wire} {
    return [escaped "\\[string trimleft $wire \\].q"]
}

set ports {}
set declarations {}
set assigns {}
foreach entry [lsort -unique -index 0 $driven] {
    set wire [lindex $entry 0]
    lappend ports [input_name $wire]
    if {$scalar($wire)} {
        lappend declarations "  input [input_name $wire];"
    } else {
        lappend declarations "  input \[[expr {$width($wire) - 1}]:0\] [input_name $wire];"
    }
}
foreach entry $driven {
    lassign $entry wire high low
    if {$scalar($wire)} {
        lappend assigns "  assign [escaped $wire] = [input_name $wire];"
        continue
    }
    lappend assigns "  assign [escaped $wire]\[$high:$low\] = [input_name $wire]\[$high:$low\];"
}

set text [join $kept "\n"]
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]
if {![regsub {\)\s*;$} $header ", [join $ports {, }]);" header]} {
    puts "cut_registers: no port list of $top"
    exit 1
}
set body_end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$header_start - 1}]]$header\n[join $declarations \n][string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]][join $assigns \n]\nendmodule\n"
set file [open $target w]
puts -nonewline $file $text
close $file

set file [open $list_path w]
foreach entry [lsort -unique -index 0 $driven] {
    set wire [lindex $entry 0]
    puts $file "[string trimleft $wire \\] $width($wire) [expr {$scalar($wire) ? {scalar} : {vector}}]"
}
close $file
puts "cut_registers: [llength $driven] register cells cut into [llength $ports] inputs"
