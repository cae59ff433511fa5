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
# South supply pads
# ------------------------------------------------------------------------------

# The ring reaches the pad ring of the east edge by stubs of its own, but not
# that of the south edge, whose core supply pads would then feed the core only
# around the corner. Each of them gets a 10 um stub up to the ring of its
# net: VDD on TopMetal2 from the pad's own TopMetal2 port, which passes over
# the VSS rail of the pad ring, and VSS on TopMetal1 from its rail, with a via
# onto its ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stub_width [dbu $ring_width_um]

proc ring_box {net layer} {
    set lowest {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq $layer
                && [$box getDX] > [$box getDY] && ($lowest eq "" || [$box yMin] < [$lowest yMin])} {
                set lowest $box
            }
        }
    }
    if {$lowest eq ""} {
        fail "no south ring segment of $net on $layer"
    }
    return $lowest
}

proc pad_port {inst pin layer} {
    set found {}
    set origin_y [lindex [$inst getLocation] 1]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box yMin] > 0} {
                lappend found [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]
            }
        }
    }
    if {[llength $found] != 2} {
        fail "[$inst getName] has no single $layer port of $pin toward the core"
    }
    return $found
}

set ring_via ""
foreach via [$block getVias] {
    if {![$via hasParams]} {
        continue
    }
    set params [$via getViaParams]
    set box [$via getBBox]
    if {[[$params getBottomLayer] getName] eq "TopMetal1" && [[$params getTopLayer] getName] eq "TopMetal2"
        && [$box getDX] == $stub_width && [$box getDY] == $stub_width} {
        set ring_via $via
    }
}
if {$ring_via eq ""} {
    fail "no TopMetal1 to TopMetal2 via of the ring's width"
}

# A stub keeps clear of the TopMetal1 straps that come down onto the ring, so
# it sits at the middle of its pad or, where a strap passes there, beside it.
set strap_spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"
                && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend strap_spans [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc stub_centre {inst} {
    set clearance [dbu 5.0]
    set half [expr {$::stub_width / 2}]
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach shift [list 0 [dbu 15.0] [dbu -15.0] [dbu 25.0] [dbu -25.0]] {
        set centre [expr {$middle + $shift}]
        set free 1
        foreach span $::strap_spans {
            lassign $span low high
            if {$centre + $half + $clearance > $low && $centre - $half - $clearance < $high} {
                set free 0
            }
        }
        if {$free} {
            return $centre
        }
    }
    fail "no room for a supply stub over [$inst getName]"
}

set stubs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lindex [$inst getLocation] 1] > [dbu $die_margin_um] || $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        fail "south pad [$inst getName] is not upright"
    }
    set centre [stub_centre $inst]
    set x0 [expr {$centre - $stub_width / 2}]
    set x1 [expr {$x0 + $stub_width}]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net [$block findNet VDD]
        lassign [pad_port $inst vdd TopMetal2] y0 -
        set ring [ring_box VDD TopMetal2]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x0 $y0 $x1 [$ring yMax] STRIPE
    } else {
        set net [$block findNet VSS]
        lassign [pad_port $inst vss TopMetal1] y0 -
        set ring [ring_box VSS TopMetal2]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $y0 $x1 [$ring yMax] STRIPE
        odb::dbSBox_create $swire $ring_via $centre [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
    }
    incr stubs
}
puts "south supply pads joined to the ring: $stubs"
if {$stubs != 6} {
    fail "expected 6 south supply pads, found $stubs"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supply_pins

save_stage 2_4_grid
