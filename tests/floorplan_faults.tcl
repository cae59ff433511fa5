# ------------------------------------------------------------------------------
# floorplan_faults.tcl   Placed design and settings with planted faults
# ------------------------------------------------------------------------------

# Run by OpenROAD from the project root. Writes FAULT_DIR/faults.def and
# FAULT_DIR/faults_settings.tcl, on which the floorplan check must fail.

foreach lef $env(FLOORPLAN_LEFS) {
    read_lef $lef
}
read_def $env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# A DEF keeps the slashes of flat names escaped.
proc find {name} {
    set inst [$::block findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        puts "no instance $name in the placed design"
        exit 1
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Layout faults
# ------------------------------------------------------------------------------

# FX0 with its pins down, against the MX of its row
set fx0 [find u_core/u_mem_fx0/u_macro]
$fx0 setPlacementStatus PLACED
$fx0 setOrient R0

# A cell 2 um east of CF0, inside its halo
set cf0_box [[find u_core/u_mem_cf0/u_macro] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isSequential]} {
        $inst setLocation [expr {[$cf0_box xMax] + 2 * $dbu_per_um}] [expr {[$cf0_box yMin] + 10 * $dbu_per_um}]
        puts "moved [$inst getName] beside CF0"
        break
    }
}

# The clk and scan_en pads change places, and so edges.
set clk_pad  [find u_pad_clk]
set scan_pad [find u_pad_scan_en]
set clk_place  [$clk_pad getLocation]
set clk_orient [$clk_pad getOrient]
$clk_pad setPlacementStatus PLACED
$scan_pad setPlacementStatus PLACED
$clk_pad setOrient [$scan_pad getOrient]
$clk_pad setLocation {*}[$scan_pad getLocation]
$scan_pad setOrient $clk_orient
$scan_pad setLocation {*}$clk_place

# Chain 1 is cut after its scan input, behind any buffers that repair put
# on the input's net.
set cut 0
set nets [list [[[find u_pad_scan_in_1] findITerm p2c] getNet]]
while {!$cut && [llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            set cut 1
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
if {!$cut} {
    puts "chain 1 has no register after its scan input"
    exit 1
}

write_def [file join $env(FAULT_DIR) faults.def]

# ------------------------------------------------------------------------------
# Settings fault
# ------------------------------------------------------------------------------

# A halo of 10 um, half the specification's
set channel [open flow/settings.tcl]
set settings [read $channel]
close $channel
if {![regsub {set macro_halo_um\s+[0-9.]+} $settings {set macro_halo_um     10.0} settings]} {
    puts "flow/settings.tcl sets no macro_halo_um"
    exit 1
}
set channel [open [file join $env(FAULT_DIR) faults_settings.tcl] w]
puts -nonewline $channel $settings
close $channel
