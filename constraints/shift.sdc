# ------------------------------------------------------------------------------
# shift.sdc   Scan shift and capture mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

source [file join [file dirname [info script]] environment.sdc]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# The test clock muxes drive the sample and ring domains from clk, and the
# reset synchronizers are bypassed. scan_en stays free, so capture paths
# between all domains are timed as well as the shift paths. The timer carries
# no constant through a pad cell, so the value is set at its core pin too.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port is timed against clk with 40% of the shift period. The stopped
# sample and ring clock pins get the same budget.
set budget [expr {0.4 * 40.0}]
set inputs [get_ports {rst_n smp_clk smp_rst_n smp_in_frame smp_in_valid smp_in_data[*]
                       ring_clk ring_rst_n ring_sel_n ring_din scan_en scan_in[*]}]

set_input_delay  -clock clk -max $budget $inputs
set_input_delay  -clock clk -min 0.0     $inputs
set_output_delay -clock clk -max $budget [all_outputs]
set_output_delay -clock clk -min 0.0     [all_outputs]
