# ------------------------------------------------------------------------------
# select_top.tcl   Chip top with the gain limit select as an output
# ------------------------------------------------------------------------------

# The RTL side takes the patched RTL's own limit and restart by hierarchical
# reference, in a copy of the top with one more output.
set port gain_limit_select
lassign $argv source_top target
set file [open $source_top]
set text [read $file]
close $file
if {![regsub {(output\s+wire\s+\[3:0\]\s+scan_out)\s*\n\);} $text "\\1,\n  output wire         $port\n);" text]} {
    puts "select_top: the top's last port is not scan_out"
    exit 1
}
set end [string last "\nendmodule" $text]
if {$end < 0} {
    puts "select_top: the top has no endmodule"
    exit 1
}
set reference "  assign $port = u_core.u_probe.u_stats.gain_limit && !u_core.u_probe.u_stats.restart;\n"
set text [string replace $text $end $end "\n\n$reference"]
set file [open $target w]
puts -nonewline $file $text
close $file
