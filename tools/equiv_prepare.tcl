# ------------------------------------------------------------------------------
# equiv_prepare.tcl   Netlist copy and job file for the equivalence check
# ------------------------------------------------------------------------------

lassign $argv netlist equiv_dir stages_dir removed_ports golden job gates
if {$golden eq ""} {
    set golden reference.v
    set job job.yaml
    set gates cells
}
set top       $env(DESIGN)
set clocks    {clk smp_clk ring_clk}

# The checker takes a library cell with an inout pin for a box, whose output
# it leaves free, so scan_en=0 would stop at its pad. The pads are given as
# plain logic instead of by their Liberty view.
set libraries [lsearch -all -inline -not $env(SLOW_LIBS) *sg13g2_io_*]
set pad_model {
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
}
set file [open [file join $equiv_dir in pads.v] w]
puts $file [string trim $pad_model]
close $file

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------

# A removed output stays in the copy as a wire, so its pads still connect.
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed_ports {
    regsub "\\m$port\\M\\s*,\\s*" $header "" header
    regsub ",\\s*\\m$port\\M" $header "" header
    regsub "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body
}
set text $header$body
set file [open [file join $equiv_dir in netlist.v] w]
puts -nonewline $file $text
close $file

file delete -force [file join $equiv_dir in stages]
file copy -force $stages_dir [file join $equiv_dir in stages]

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set report [file rootname $job].json
set job [open [file join $equiv_dir $job] w]
puts $job "input_paths:"
puts $job "  - \['in/$golden', 'in/$golden.boxes', 'in/pads.v'\]"
puts $job "  - \['in/netlist.v', 'in/$golden.boxes', 'in/pads.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
puts $job "hints: \['in/stages'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"

# Against an RTL without some of the netlist's clock gates, each gate may
# stand for the enable of its flip-flops. Such a gate that the reset opens
# gives its flip-flops a load while their clear holds them, which the checker
# would count at the edge where the clear ends. The reset synchronizers time
# that edge in func and bist, and shift times the pins against clk, so the
# edge is taken as settled.
if {$gates eq "enables"} {
    puts $job "clock_gates: as_enables"
    puts $job "race: hold"
}
puts $job "budget_wall_s: $env(EQUIV_WALL_S)"
puts $job "threads: $env(THREADS)"
puts $job "report_json: $report"
close $job
