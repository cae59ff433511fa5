# ------------------------------------------------------------------------------
# settings.tcl   Layout settings of busia_anc by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard cells (placed, with scan flops, before the clock tree) and macros
# fill the core to the utilization target. The cell area was measured on the
# placed design at LANES = 6 (run 2). The floorplan stage checks the macro
# area against the netlist.
set utilization       0.52
set cell_area_um2     778877
set macro_area_um2    1274252

# The core side is the nearest whole number of 30.24 um steps, the least
# common multiple of the site width (0.48) and the row height (3.78), so that
# the core is exactly square and every row is full.
set core_step_um      30.24
set core_side_um      [expr {$core_step_um * round(sqrt(($macro_area_um2 + $cell_area_um2) / $utilization) / $core_step_um)}]

# Die margin, from the die edge inward: seal ring, bond pad, pad cell and the
# gap that holds the core ring, rounded up to a core step so that the rows
# and tracks start on the die's grid.
set seal_ring_um      70.0
set bond_pad_um       70.0
set pad_depth_um      180.0
set ring_gap_um       40.0
set die_margin_um     [expr {$core_step_um * ceil(($seal_ring_um + $bond_pad_um + $pad_depth_um + $ring_gap_um) / $core_step_um)}]
set die_side_um       [expr {$core_side_um + 2 * $die_margin_um}]

set site_name         CoreSite
set io_site_name      sg13g2_ioSite
set corner_master     sg13g2_Corner
set bond_pad_master   bondpad_70x70
set bond_pad_offset   {5.0 -70.0}
set io_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                       sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_filler_min_um  1.0

# Pads of each edge in order: west and east from north to south, north and
# south from west to east. Supply pads are named by kind, edge and count.
set pad_order(west)   {smp_clk IOVDD smp_in_frame smp_in_valid
                       smp_in_data[0:7] IOVSS IOVDD smp_in_data[8:15] IOVSS}
set pad_order(north)  {IOVDD smp_out_valid smp_out_data[0:4] IOVSS
                       smp_out_data[5:9] IOVDD IOVSS smp_out_data[10:15]
                       IOVDD IOVSS}
set pad_order(east)   {VDD VSS ring_clk ring_rst_n ring_sel_n VDD clk VSS rst_n
                       smp_rst_n VDD ring_din ring_dout ring_irq VSS}
set pad_order(south)  {VDD VSS test_mode scan_en scan_in[0:3] VDD VSS
                       scan_out[0:3] VDD VSS}

# Routing tracks on Metal1 to Metal5 follow the cell grid, not the LEF pitch.
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42
set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Rows of 512x64 macros from north to south: west macro, east macro and
# orientation. MX turns the pin edge up, R0 keeps it down.
set macro_rows {
    {fx0 fx1 MX}
    {cf0 pm  R0}
    {cf1 xu  MX}
    {fx2 fx3 R0}
}
set macro_path        u_core/u_mem_%s/u_macro
set macro_halo_um     20.0

# The north and south bands hold the read registers of the outer rows. The
# central band between rows 2 and 3 takes the rest of the core height.
set north_band_um     150.0
set south_band_um     150.0

# REF and PH sit beside the lanes, on either side of the band's centre line
# with their pins toward it. The lane block is about 800 um wide.
set lane_block_um     800.0
set centre_macros {
    {ref west R0}
    {ph  east MX}
}

# Width of the cell-free channel down the middle of each corridor.
set corridor_channel_um 40.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The rings run along the south and north edges on TopMetal2, where a line
# wider than 5 um keeps 5 um to its neighbour over a run of more than 50 um
# (the kit's rule TM2.bR), so they stand 5 um apart.
set ring_width_um     10.0
set ring_spacing_um   5.0
set ring_offset_um    4.0

set rail_width_um     0.44
set strap_width_um    6.0
set strap_pitch_um    100.0
set strap_offset_um   50.0

# Metal5 over each SRAM: one VDD and one VSS strap every 20 um reaches both
# the lower VDD! segments and the VDDARRAY! pins in either orientation.
set macro_strap_width_um   1.6
set macro_strap_pitch_um   20.0
set macro_strap_offset_um  10.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A group stands at each point of a lattice whose diamonds of the reach
# cover the core, one more for each share of cell area in a dense diamond,
# and more where a cell is still out of reach. The reach leaves 20 um of the
# specification's 150 um for the group's own width and legalization. Empty
# rows are sampled on a grid of that 20 um.
set spare_cell_area_um2    20000.0
set spare_place_reach_um   130.0
set spare_sample_um        20.0

# Rounds that move the group points towards the centres of their cells
set spare_refine_rounds    6

# Cells of one group: type, master and count
set spare_logic {
    nand2 sg13g2_nand2_1 2
    nor2  sg13g2_nor2_1  2
    inv   sg13g2_inv_1   2
    mux2  sg13g2_mux2_1  1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    xor2  sg13g2_xor2_1  1
    buf4  sg13g2_buf_4   1
}
set spare_flop_master      sg13g2_sdfrbpq_1
set spare_tie_master       sg13g2_tielo
set spare_tie_fanout       8

# Spare flops of four groups share one clock gate on the core clock.
set spare_gate_master      sg13g2_slgcp_1
set spare_gate_fanout      8
set spare_clock_pad        u_pad_clk
set spare_clock_pads       {u_pad_clk u_pad_smp_clk u_pad_ring_clk}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains       4
set scan_enable_pad   u_pad_scan_en
set scan_in_pad       u_pad_scan_in_%d
set scan_out_pad      u_pad_scan_out_%d
set scan_strip_um     60.0
set lockup_master     sg13g2_dllrq_1
set scan_out_gate     sg13g2_and2_1
set tie_high_master   sg13g2_tiehi

# Registers of a synchronizer are named <instance>/stage_q[<stage>]... and are
# stitched together in stage order, so that no chain ends on a first stage.
set sync_pattern      {^(.*/stage_q)\[([0-9]+)\](.*)$}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.60

# Data nets are repaired to about 0.8 ns of slew, a third of the library's
# 2.5 ns limit. Single-drive gates on long nets otherwise keep edges of 1 to
# 1.7 ns, which cost the worst setup paths most of their margin at sign-off.
# The margin is left off the clock trees, which keep their own slew aim.
set slew_margin_pct   68

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too, so leaf clusters hold
# eight sinks at most.
set max_fanout            8
set clock_cluster_size    8
set clock_max_skew_ns     0.25

set clock_muxes           {u_core/u_clk_rst/u_smp_clk_mux/u_cell
                           u_core/u_clk_rst/u_ring_clk_mux/u_cell}

# Registers that launch these ports take their clock from a copy of their
# domain's clock multiplexer beside its clock pad: multiplexer, then ports.
set port_clock_groups     {u_core/u_clk_rst/u_smp_clk_mux/u_cell smp_out_*}
set port_feed_buffer      sg13g2_buf_8

# A clock gate whose registers span more than this is split by region.
set clock_gate_span_um    400.0

# Early branches of the core tree are delayed to within the tolerance of the
# aim, a quantile of all registers, by buffers of about the given delay at
# the slow corner. A branch late by twice the tolerance at either corner is
# clocked from higher up. The fast tolerance is half the slow one, because
# 0.04 ns left one leaf beyond the fast corner's spread limit.
set clock_balance_rounds            2
set clock_balance_aim               0.75
set clock_balance_tolerance_ns      0.06
set clock_balance_fast_tolerance_ns 0.03
set clock_balance_buffer            sg13g2_buf_2
set clock_balance_buffer_ns         0.10
set clock_balance_min_strength      2

# Setup slack that a raise or a delay of the balance leaves to the paths of
# the branch: the flow's margin and 0.05 ns for the nets routed again
set clock_balance_setup_margin_ns   0.55

# Rounds of the same balance on extracted wires after detailed routing
set clock_routed_balance_rounds     3

# Slew aim of every clock net whose driver the flow may size, at the slow
# corner. Every stage that changes a tree holds it. Repairs and the balance
# aim lower by the drift of nets that are routed again afterwards. Nets of
# clock gates, multiplexers, pads and SRAM feeds are held to sign-off's
# limit at register clock pins instead, 150 ps at the typical corner.
set clock_slew_aim_ns       0.15
set clock_slew_reroute_ns   0.01
set clock_slew_signoff_ns   0.15

# Loads that no driver reaches within the aim get a copy of their driver,
# which keeps their stage count, where more registers than these lie below
# them. A buffer from halfway along the route is left for a net whose loads
# are all far. A buffer gave the registers below it one stage more, which
# the routed balance could not take back where the setup margin or the slew
# target held its raises: on the layout of the split statistics unit six
# leaves stayed 0.15 to 0.23 ns late through all three rounds, and the core
# spread ended at 0.335 ns.
set clock_slew_repeater            sg13g2_buf_8
set clock_slew_repeater_registers  0

# Each SRAM is clocked this far ahead of the mean of the registers that
# launch into it, at the fast corner, where its hold binds. The buffer's own
# delay is allowed for when its tree net is chosen. A strong buffer at the
# tree net drives the long wire to the macro, and a small one at the macro
# sharpens the edge at its pins.
set sram_clock_lead_ns    0.3
set sram_feed_buffer      sg13g2_buf_16
set sram_clock_buffer     sg13g2_buf_4
set sram_buffer_delay_ns  0.1

# Setup slack kept in hand by the repair on extracted wires, for what the
# flow's extraction and sign-off's still differ by.
set setup_margin_ns       0.5

# Hold margin of the repairs. With the technology LEF's cut resistances in
# its extraction, the flow times the routed layout as sign-off does, so the
# margin is sign-off's 0.03 ns and 0.02 ns for what the two extractions still
# differ by.
set hold_margin_ns        0.05

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global routing capacity kept back on each layer. Crowding Metal2 slows the
# detailed router most at this size, so it keeps the largest share free.
set route_adjustments {
    Metal2 0.60
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# The kit's extraction rules are nominal only. Sign-off times the slow corner
# with their capacitance times 1.12 and the fast one times 0.88, and the flow
# repairs on the same figures.
set rc_corner_factors {slow 1.12 fast 0.88}

set antenna_cell          sg13g2_antennanp
set antenna_margin_pct    10

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Setup slack at the slow corner. Resizing keeps the margin on every path
# between registers, and the stage fails below the floor, which is the slack
# that the specification keeps for later metal-only changes. The margin adds
# 0.05 ns for the nets that the stage routes again.
set eco_setup_margin_ns   0.55
set eco_setup_floor_ns    0.50
set eco_resize_rounds     8

# Nets routed again change the coupling of their neighbours. On the layout of
# revision 1.2's function in all layers, paths that no resized cell touched
# moved by up to 0.02 ns.
set eco_reroute_drift_ns  0.03

# Spread of the core registers that the resizing may reach, at the slow
# corner and in early arrivals at the fast one, where it stood lower before.
# Looser aims let the resizing take the spread to them, and the balance after
# it could not bring it back without taking setup paths below their margin.
# Routing the changed nets again moves it by up to 0.05 ns, and the stage
# fails beyond the specification's 0.30 and 0.20 ns less 0.02 ns for what the
# flow's timing and the clock report differ by (0.172 against 0.168 ns slow,
# 0.096 against 0.104 ns fast, on the gated RTL).
set eco_spread_slow_ns        0.20
set eco_spread_fast_ns        0.12
set eco_spread_slow_limit_ns  0.28
set eco_spread_fast_limit_ns  0.18

# Spread bounds of the clock tree's power recovery after the last balance,
# 0.05 ns inside the specification's 0.30 and 0.20 ns
set eco_spread_recovery_slow_ns  0.25
set eco_spread_recovery_fast_ns  0.15

# Rounds of the branch balance after the changes
set eco_balance_rounds    2

# The specification's least lead of each SRAM's clock at the fast corner,
# which resizing in the clock tree keeps
set eco_sram_lead_ns      0.25

# Delay cells from the slowest to the fastest, then the plain buffer, which a
# late path may step through where its hold allows
set eco_delay_cells       {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# Asynchronous clear pins of the kit's registers
set clear_pins            {RESET_B SET_B}

# The library's slew limit, of which the placement repair keeps a share
set eco_slew_limit_ns     2.5074

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break rule M1.b.
set filler_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
