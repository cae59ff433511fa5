# ------------------------------------------------------------------------------
# clock_slew_fault.tcl   Weakened clock leaf for the slew check
# ------------------------------------------------------------------------------

# Run by the router from the project root on the final database with its
# extracted parasitics. The leaf buffer of free registers whose net has the
# most slew takes the kit's weakest buffer, as the branch balance once chose
# without a check, and the flow's clock slew check must fail on that net.
source flow/common.tcl
source flow/corners.tcl
source flow/clock_slew.tcl

load_corners 6_final
set ::clock_tree_built 1
read_constraints
foreach {corner factor} $rc_corner_factors {
    read_spef -corner $corner [file join $build_dir 6_final_$corner.spef]
}
set build_dir $::env(CLOCK_SLEW_DIR)
file mkdir [file join $build_dir reports]

set worst ""
set worst_slew 0.0
foreach entry [clock_nets] {
    lassign $entry net driver
    if {![sizable_clock_driver $driver] || [[$driver getMaster] getName] eq "sg13g2_buf_1" ||
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [split_load_slew $net] clock_slew other_slew
    if {$other_slew == 0.0 && $clock_slew > $worst_slew} {
        set worst $entry
        set worst_slew $clock_slew
    }
}
if {$worst eq ""} {
    fail "clock slew fault: no leaf buffer of registers to weaken"
}

lassign $worst net driver
set master [[$driver getMaster] getName]
replace_cell [plain_name $driver] sg13g2_buf_1
puts [format "clock slew fault: %s from %s to sg13g2_buf_1, slew %.3f to %.3f ns" \
    [$net getName] $master $worst_slew [load_slew $net]]

check_clock_slew 6_final_fault
