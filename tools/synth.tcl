# ------------------------------------------------------------------------------
# synth.tcl   Synthesis of busia_anc at the slow corner
# ------------------------------------------------------------------------------

set top     $env(DESIGN)
set out_dir $env(SYNTH_DIR)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units.
# Scan flops are barred here and swapped in after the floorplan.
read_liberty -dont_use [concat $env(DONT_USE_CELLS) sg13g2_sdf*] {*}$env(SLOW_LIBS)

# The technology LEF gives the wire estimate, so no wire load model is taken.
read_lef -tech $env(TECH_LEF)
read_lef {*}$env(CELL_LEFS)

# ------------------------------------------------------------------------------
# Design and rules
# ------------------------------------------------------------------------------

set_thread_count $env(THREADS)
set_flatten_separator /

# Registers stay as the RTL writes them, with the same polarity, so that
# sign-off's checks and equivalence pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The pads drive and receive the ports, so layout adds no port buffers.
set_layout_estimate -no_port_buffers

read_rtl -top $top {*}$env(RTL_SOURCES)
link_design $top
read_sdc $env(SDC_FILE)

# Pads whose core side is unread until scan is stitched would be removed.
set_dont_touch [get_cells u_pad_*]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $env(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------------------

# Logic cells are counted without buffers, ties, pads and macros.
array set count {total 0 buffers 0 ties 0 pads 0 macros 0 registers 0}
set usage [open $out_dir/cell_usage.rpt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s+([0-9]+)\s+[0-9.]+\s+(\S+)$} $line -> number cell] || $cell eq "cells"} {
        continue
    }
    switch -glob $cell {
        sg13g2_buf_*    { incr count(buffers) $number }
        sg13g2_tie*     { incr count(ties) $number }
        sg13g2_IOPad*   { incr count(pads) $number }
        RM_IHPSG13_*    { incr count(macros) $number }
        sg13g2_dfr*     { incr count(registers) $number }
    }
    incr count(total) $number
}
close $usage
set logic [expr {$count(total) - $count(buffers) - $count(ties) - $count(pads) - $count(macros)}]

set cells [open $out_dir/cells.rpt w]
foreach {label value} [list \
    "cells without buffers and ties" $logic \
    "registers"                      $count(registers) \
    "buffers"                        $count(buffers) \
    "ties"                           $count(ties) \
    "pads"                           $count(pads) \
    "macros"                         $count(macros)] {
    puts $cells [format "%-32s %8d" $label $value]
}
close $cells
