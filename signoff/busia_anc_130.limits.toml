# ------------------------------------------------------------------------------
# busia_anc_130.limits.toml   Busia-ANC 130 MHz speed grade sign-off limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
# Twice the planned 33,000 cells, held as the ceiling on synthesis
cells = 66000

# Static drop scales with current, so 2% at 1.25 times the virus power
# is 1.6% at the virus power that sign-off measures.
[limits]
ir_drop_pct = 1.6
size_ratio  = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The fast grade runs the core clock at 130 MHz in func and bist; scan
# shift, the sample clock and the ring clock keep the standard grade's.
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "smp_clk"
modes          = ["func", "bist"]
period_ns      = 40.69
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
against    = "pin"

[[timing.port]]
name     = "smp_in_*"
modes    = ["func", "bist"]
input_ns = [2.0, 26.4]
against  = "pin"

[[timing.port]]
name      = "smp_out_*"
modes     = ["func", "bist"]
output_ns = [0.0, 26.4]
against   = "pin"

[[timing.port]]
name     = ["ring_sel_n", "ring_din"]
modes    = ["func", "bist"]
input_ns = [0.0, 40.0]
against  = "pin"

[[timing.port]]
name      = ["ring_dout", "ring_irq"]
modes     = ["func", "bist"]
output_ns = [0.0, 40.0]
against   = "pin"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Core cycles in one 24 kHz frame at 130 MHz
[[goal]]
figure = "bench_max_frame_cycles"
max    = 5416

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline at RTL freeze: a 1,995.84 um core at 52% utilization inside
# 362.88 um of pad ring, bond pads and seal ring on each side, 2,721.6 um square
[[goal]]
figure = "die_area_um2"
max    = 7407107
