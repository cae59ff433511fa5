# ------------------------------------------------------------------------------
# shift_power.tcl   Power of the scan shift run at the typical corner
# ------------------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Activity of the whole run
read_vcd -scope scan_shift_tb/dut $::env(POWER_VCD)

# A pin that the dump misses would take the default activity, so every pin of
# a cell must be found in it.
with_output_to_variable annotation {
    report_activity_annotation
}
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> missed] || $missed > 0} {
    puts "SHIFT POWER FAIL: pins without activity in $::env(POWER_VCD)"
    exit 1
}

report_power -digits 4
puts "shift power: [format %.2f [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]] mW"
