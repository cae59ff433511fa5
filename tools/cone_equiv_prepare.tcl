# ------------------------------------------------------------------------------
# cone_equiv_prepare.tcl   Job file for the equivalence of two cones
# ------------------------------------------------------------------------------

# Both sides are logic between registers: the RTL with its registers cut
# into inputs, and a cone of the final netlist. They are compared output by
# output with no clock. The memories only load registers, which are cut, so
# they are left out.
lassign $argv equiv_dir
set top $env(DESIGN)
set libraries [lsearch -all -inline -not $env(SLOW_LIBS) *sg13g2_io_*]
set macros {}
foreach lib $libraries {
    if {[regexp {(RM_IHPSG13_\w+)_slow} [file tail $lib] -> macro]} {
        lappend macros $macro
    }
}

# Pads as plain logic, as in the equivalence of the placed netlist.
set file [open [file join $equiv_dir in pads.v] w]
puts $file "module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);"
puts $file "  assign p2c = pad;"
puts $file "endmodule"
puts $file "module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);"
puts $file "  assign pad = c2p;"
puts $file "endmodule"
foreach supply {Vdd Vss IOVdd IOVss} {
    puts $file "module sg13g2_IOPad$supply (inout iovdd, inout iovss, inout vdd, inout vss);"
    puts $file "endmodule"
}
close $file

proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set job [open [file join $equiv_dir job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes', 'in/pads.v'\]"
puts $job "  - \['in/cone.v', 'in/reference.v.boxes', 'in/pads.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: strict"
puts $job "coarse_cells: true"
puts $job "golden_x: free"
puts $job "control_rule: off"
puts $job "ignored_cells: [yaml_list $macros]"
puts $job "budget_wall_s: $env(EQUIV_WALL_S)"
puts $job "threads: $env(THREADS)"
puts $job "report_json: equiv.json"
close $job
