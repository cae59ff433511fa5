# ------------------------------------------------------------------------------
# power_grid.tcl   Core ring, straps, rails and SRAM grids
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_scan_swap

# The new scan flops and every macro take their supplies from the rules of
# the floorplan stage.
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring joins the core supply pads of the east and south edges, and the
# straps of both top metals cover the whole core, macros included.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width_um -spacings $ring_spacing_um \
    -core_offsets $ring_offset_um -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width_um \
    -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_um \
    -pitch $strap_pitch_um -offset $strap_offset_um -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width_um \
    -pitch $strap_pitch_um -offset $strap_offset_um -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Each SRAM has its supply pins upright on Metal4, which the core grid never
# reaches. Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width_um \
    -pitch $macro_strap_pitch_um -offset $macro_strap_offset_um
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supply_pins

save_stage 2_4_grid
