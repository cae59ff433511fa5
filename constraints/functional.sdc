# ------------------------------------------------------------------------------
# functional.sdc   Functional clocks, sample bus, ring and crossings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

# The core period is the grade's: 8.695 ns (115 MHz) for the standard grade
# and 7.692 ns (130 MHz) for the fast grade. Each sign-off configuration
# gives it to its modes as CORE_PERIOD_NS, and the layout's constraints set
# the fast grade's, at which the one layout is closed.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "functional.sdc: CORE_PERIOD_NS, the grade's core period, is not set"
}
set core_period_ns $::env(CORE_PERIOD_NS)

create_clock -name clk -period $core_period_ns [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------------------
# Sample clock and bus
# ------------------------------------------------------------------------------

create_clock -name smp_clk -period 40.69 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks smp_clk]
set_clock_uncertainty -hold  0.05 [get_clocks smp_clk]

# The bus is system-synchronous, so the budgets count from the clock pin.
set smp_inputs  [get_ports {smp_in_frame smp_in_valid smp_in_data[*]}]
set smp_outputs [get_ports {smp_out_valid smp_out_data[*]}]

set_input_delay  -clock smp_clk -max 26.4 $smp_inputs
set_input_delay  -clock smp_clk -min 2.0  $smp_inputs
set_output_delay -clock smp_clk -max 26.4 $smp_outputs
set_output_delay -clock smp_clk -min 0.0  $smp_outputs

# ------------------------------------------------------------------------------
# Ring clock and port
# ------------------------------------------------------------------------------

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

set ring_inputs  [get_ports {ring_sel_n ring_din}]
set ring_outputs [get_ports {ring_dout ring_irq}]

set_input_delay  -clock ring_clk -max 40.0 $ring_inputs
set_input_delay  -clock ring_clk -min 0.0  $ring_inputs
set_output_delay -clock ring_clk -max 40.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0  $ring_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing ends in a synchronizer or
# in a word that a synchronized pointer or toggle qualifies. Its data path is
# bounded to one core period of the grade, so a Gray pointer and the words
# that it releases settle within one cycle of the fastest clock. Hold
# between unrelated clocks has no meaning and is not checked.
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks smp_clk]  -to [get_clocks clk]
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks smp_clk]
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks smp_clk]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
