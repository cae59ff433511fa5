# ------------------------------------------------------------------------------
# mutant_timing.tcl   BIST-mode slack at the REF macro's BIST pins
# ------------------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $env(MUTANT_NETLIST)
link_design $env(DESIGN)
read_sdc constraints/bist.sdc

# ------------------------------------------------------------------------------
# Slack by pin
# ------------------------------------------------------------------------------

set macro u_core/u_mem_ref/u_macro
set report [open $env(MUTANT_REPORT) w]
foreach pin [get_pins $macro/A_BIST_*] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF"} {
        continue
    }
    puts $report [format "%-20s %9.3f %9.3f" [string range [get_full_name $pin] [string length $macro/] end] $setup $hold]
}
close $report

# Worst path into the macro's enable, with its capture edge
report_checks -to [get_pins $macro/A_BIST_MEN] -path_delay max -digits 3
