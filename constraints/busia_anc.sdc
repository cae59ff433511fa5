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
# Scan shift paths
# ------------------------------------------------------------------------------

# A scan flop's SCD pin and a lock-up latch take data only while scan_en is
# high, which is the shift mode at 40 ns. They get the ports' shift cycles, so
# that the half-cycle paths through the lock-up latches do not hold the clock
# tree's balance to the core period. The functional modes hold scan_en low by
# case analysis, and the shift mode's own constraints time these paths at the
# shift clock. Scan flops and latches exist from the scan swap and the
# stitching on, so both lists are empty before.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
                        -filter "lib_pin_name == SCD"]
set lockup_pins    [get_pins -quiet -of_objects [get_cells -quiet scan_lockup_*] -filter "lib_pin_name == D"]
set shift_ends     [concat $scan_data_pins $lockup_pins]
if {[llength $shift_ends] > 0} {
    set_multicycle_path -setup $shift_cycles                -to $shift_ends
    set_multicycle_path -hold  [expr {$shift_cycles - 1}] -to $shift_ends
}

# In test mode clk also clocks the sample and ring registers through the test
# clock muxes, and only then are their paths to and from the core registers
# timed against clk. Test mode shifts and captures at 40 ns, so these paths
# get the same shift cycles. The functional crossings between the domains
# keep their one-period bound, since a maximum delay outranks a multicycle.
# Synthesis keeps them at one core period, as release 1.4 built them: with
# them relaxed, its build of the ring port changed and four unread dispatch
# registers went.
set domain_registers [all_registers -clock {smp_clk ring_clk}]
if {[llength $domain_registers] > 0 && ![info exists ::synthesis_margin_ns]} {
    set_multicycle_path -setup $shift_cycles                -from $domain_registers -to [get_clocks clk]
    set_multicycle_path -hold  [expr {$shift_cycles - 1}] -from $domain_registers -to [get_clocks clk]
    set_multicycle_path -setup $shift_cycles                -from [get_clocks clk] -to $domain_registers
    set_multicycle_path -hold  [expr {$shift_cycles - 1}] -from [get_clocks clk] -to $domain_registers
}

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
