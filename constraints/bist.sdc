# ------------------------------------------------------------------------------
# bist.sdc   Memory BIST mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] func.sdc]

# ------------------------------------------------------------------------------
# Macro ports
# ------------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]

# The BIST engine owns every macro during the march. Its ports are selected,
# and the functional enable stays low because the sequencer holds it idle, so
# only the BIST pins are checked against the macro clock.
set_case_analysis 1 [get_pins -of_objects $macros -filter "lib_pin_name == A_BIST_EN"]
set_case_analysis 0 [get_pins -of_objects $macros -filter "lib_pin_name == A_MEN"]
