# ------------------------------------------------------------------------------
# func.sdc   Functional mode
# ------------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir functional.sdc]
source [file join $constraints_dir environment.sdc]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# Test mode and scan shift are off in functional operation, so every domain
# runs on its own clock through the test clock muxes. The timer carries no
# constant through a pad cell, so each value is set at the pad's core pin too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

# ------------------------------------------------------------------------------
# Asynchronous pins
# ------------------------------------------------------------------------------

# The reset and scan pins are bounded to 24 ns, which is what the shift mode
# leaves the same pins after its 16 ns budget, so one reset tree and one scan
# input path serve both modes. Hold against a clock has no meaning for them.
set async_bound 24.0

# Each reset pin is asserted asynchronously and released through the reset
# synchronizer of its domain.
set resets [get_ports {rst_n smp_rst_n ring_rst_n}]
set_max_delay $async_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The scan ports carry no functional data, and scan_in is read only while
# scan_en is high. Their budgets are signed off in the shift mode. The
# scan_out pads are held low by their gates while scan_en is low, so they
# have no path here.
set scan_inputs  [get_ports {scan_in[*]}]
set_max_delay $async_bound -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
