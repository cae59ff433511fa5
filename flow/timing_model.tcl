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

write_timing_model -library_name ${design}_$corner -cell_name $design \
    [file join $views ${design}_$corner.lib]
puts "timing model: $corner, setup WNS [format %.3f [worst_slack -max]] ns, hold WNS [format %.3f [worst_slack -min]] ns"
