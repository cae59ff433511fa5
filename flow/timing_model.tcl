# ------------------------------------------------------------------------------
# timing_model.tcl   Liberty model of the chip at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner per session, because with several loaded the timer gives every
# model the slow corner's clock-to-output.
set corner $::env(MODEL_CORNER)
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db [file join $build_dir 6_final.odb]

set views [file join $build_dir views]
read_spef [file join $views ${design}_$corner.spef]

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# The model is named after the grade, whose core period the constraints take.
set grade $::env(MODEL_NAME)
write_timing_model -library_name ${grade}_$corner -cell_name $design \
    [file join $views ${grade}_$corner.lib]
puts [format "timing model: %s %s, clk %.3f ns, setup WNS %.3f ns, hold WNS %.3f ns" $grade $corner \
    [get_property [get_clocks clk] period] [worst_slack -max] [worst_slack -min]]
