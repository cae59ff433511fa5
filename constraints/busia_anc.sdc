# ------------------------------------------------------------------------------
# busia_anc.sdc   Implementation constraints for every mode at once
# ------------------------------------------------------------------------------

# The one layout of both grades is closed at the fast grade's core period.
set ::env(CORE_PERIOD_NS) 7.692

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir functional.sdc]
source [file join $constraints_dir environment.sdc]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

# test_mode and scan_en are left free, so clk also reaches the sample and ring
# domains through the test clock muxes. Placement, the clock tree and repair
# then see the shift paths and the capture paths between domains as well as
# the functional ones. Every input is timed against clk as in the shift mode,
# which gives the hold repair the sample and ring inputs too.
set shift_inputs  [get_ports {test_mode scan_en scan_in[*] rst_n smp_rst_n ring_rst_n
                              smp_in_frame smp_in_valid smp_in_data[*] ring_sel_n ring_din}]
set shift_outputs [get_ports {scan_out[*]}]

set_input_delay  -clock clk -max 16.0 -add_delay $shift_inputs
set_input_delay  -clock clk -min 0.0  -add_delay $shift_inputs
set_output_delay -clock clk -max 16.0 $shift_outputs
set_output_delay -clock clk -min 0.0  $shift_outputs

# The ports keep their 16 ns budget of the 40 ns shift clock. Against the
# core clock they get the most whole cycles within the shift period for
# setup (five of 7.692 ns, 38.46 ns), with hold left at the launch edge.
set shift_cycles [expr {int(floor(40.0 / $core_period_ns))}]
set_multicycle_path -setup $shift_cycles       -from $shift_inputs -to [get_clocks clk]
set_multicycle_path -hold  [expr {$shift_cycles - 1}] -from $shift_inputs -to [get_clocks clk]
set_multicycle_path -setup $shift_cycles       -to   $shift_outputs
set_multicycle_path -hold  [expr {$shift_cycles - 1}] -to   $shift_outputs

# ------------------------------------------------------------------------------
# Port pairs of no mode
# ------------------------------------------------------------------------------

# With the muxes free, a port timed against one clock also meets the other at
# its registers. No such pair occurs in operation, because each mux passes one
# clock at a time, so only the port paths between clk and the sample and ring
# clocks are cut. Register crossings keep their bound.
set_false_path -from [get_clocks clk] -through $shift_inputs -to [get_clocks {smp_clk ring_clk}]
set_false_path -from [get_clocks smp_clk]  -through $smp_inputs  -to [get_clocks clk]
set_false_path -from [get_clocks ring_clk] -through $ring_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to $smp_outputs
set_false_path -from [get_clocks clk] -to $ring_outputs
set_false_path -from [get_clocks {smp_clk ring_clk}] -to $shift_outputs
