# ------------------------------------------------------------------------------
# parasitics.tcl   Extracted parasitics of the final layout by corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def [file join $::env(BUILD_DIR) 6_final.def]
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The layout is read from the DEF, as sign-off reads it, because the final
# database holds the via resistances of the estimates (setRC.tcl), a tenth of
# the technology LEF's.
extract_parasitics -ext_model_file $::env(RCX_RULES)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The nominal extraction is scaled by the flow's corner factors, which are
# sign-off's, so that the views time as sign-off does.
set corners [list \
    slow_1p08V_125C  [dict get $rc_corner_factors slow] \
    typ_1p20V_25C    1.0 \
    fast_1p32V_m40C  [dict get $rc_corner_factors fast]]

set views [file join $::env(BUILD_DIR) views]
file mkdir $views
foreach {corner factor} $corners {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef [file join $views $::env(DESIGN)_$corner.spef]
    puts "parasitics: $corner with capacitance times $factor"
}
