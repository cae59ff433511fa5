# ------------------------------------------------------------------------------
# check_abstract.tcl   Abstract of the chip read with the kit
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL" || $master eq ""} {
    puts "CHECK VIEWS FAIL: the abstract holds no macro $::env(DESIGN)"
    exit 1
}

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract: %s, %.2f x %.2f um" [$master getName] \
    [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set shapes 0
set bare {}
foreach mterm [$master getMTerms] {
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers "[[$box getTechLayer] getName] [$mterm getIoType] [$mterm getSigType]"
            incr boxes
        }
    }
    if {$boxes == 0} {
        lappend bare [$mterm getName]
    }
    incr shapes $boxes
}
puts "abstract: [llength [$master getMTerms]] pins on $shapes shapes"
dict for {kind count} $layers {
    puts [format "    %-36s %3d" $kind $count]
}

set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
}
puts "abstract: obstructions on [lsort -unique $obstructions]"

if {[llength $bare] > 0 || $shapes == 0} {
    puts "CHECK VIEWS FAIL: pins without a shape: $bare"
    exit 1
}
puts "CHECK VIEWS PASS: abstract"
