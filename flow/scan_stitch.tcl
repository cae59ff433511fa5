# ------------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_spares
read_constraints
set db    [ord::get_db]
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_y0 [$core yMin]
set strip [dbu $scan_strip_um]

# ------------------------------------------------------------------------------
# Registers and their domains
# ------------------------------------------------------------------------------

# Domains are the functional clocks, so test_mode is held at 0 while they
# are read.
set_case_analysis 0 [get_ports test_mode]

set scan_masters {}
foreach {plain scan} $scan_twins {
    lappend scan_masters $scan
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flops stay out of every chain, exactly as the spare map lists them.
set spare_flops {}
set map [open [file join $build_dir spare_map.txt]]
foreach line [split [read $map] \n] {
    if {[llength $line] == 7 && [lindex $line 1] eq "flop"} {
        dict set spare_flops [lindex $line 2] 1
    }
}
close $map
if {[dict size $spare_flops] == 0} {
    fail "the spare map lists no spare flops"
}

# A register's branch is the clock gate that drives it, or the clock's root.
proc branch_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    return root
}

array set domain_of {}
array set branch_of {}
array set sync_stages {}
set registers {}
set skipped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[dict exists $spare_flops [$inst getName]]} {
        incr skipped
        continue
    }
    set name [plain_name $inst]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"]
    set clocks [lsort [get_full_name [get_property $clock_pin clocks]]]
    if {[llength $clocks] != 1} {
        fail "$name is clocked by {$clocks}, not by one clock"
    }
    set domain_of($inst) [lindex $clocks 0]
    set branch_of($inst) [branch_of $inst]
    if {[regexp $sync_pattern $name -> prefix stage rest]} {
        regsub {\$.*$} $rest {} rest
        lappend sync_stages($prefix$rest) [list $stage $inst]
    } else {
        lappend registers $inst
    }
}
unset_case_analysis [get_ports test_mode]
if {$skipped != [dict size $spare_flops]} {
    fail "[dict size $spare_flops] spare flops in the map, $skipped in the design"
}

# An element is one register, or all stages of one synchronizer bit in stage
# order. Chains are cut between elements only.
set elements {}
foreach inst $registers {
    lappend elements [list $domain_of($inst) [centre $inst] [list $inst] $branch_of($inst)]
}
foreach key [array names sync_stages] {
    set members {}
    set x 0
    set y 0
    foreach entry [lsort -integer -index 0 $sync_stages($key)] {
        set inst [lindex $entry 1]
        lappend members $inst
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $members]
    set domain $domain_of([lindex $members 0])
    foreach inst $members {
        if {$domain_of($inst) ne $domain} {
            fail "synchronizer $key spans the clocks $domain and $domain_of($inst)"
        }
    }
    lappend elements [list $domain [list [expr {$x / $count}] [expr {$y / $count}]] $members \
        $branch_of([lindex $members 0])]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A serpentine over horizontal strips from the south edge, where the scan
# pads are, orders each domain by location.
proc serpentine_key {point} {
    lassign $point x y
    set strip_index [expr {($y - $::core_y0) / $::strip}]
    if {$strip_index % 2 == 0} {
        return [list $strip_index $x]
    }
    return [list $strip_index [expr {-$x}]]
}

# lsort is stable, so sorting along the strip and then by strip orders both.
proc serpentine_order {elements} {
    set keyed {}
    foreach element $elements {
        lassign [serpentine_key [lindex $element 1]] strip_index along
        lappend keyed [list $strip_index $along $element]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $sorted {lindex $entry 2}]
}

# Each branch is kept together, in serpentine order inside, and branches
# follow each other in the serpentine order of their centres. A chain then
# changes branch only between blocks, where a lock-up latch takes the skew.
proc block_order {elements} {
    array set members {}
    foreach element $elements {
        lappend members([lindex $element 3]) $element
    }
    set blocks {}
    foreach branch [array names members] {
        set x 0
        set y 0
        foreach element $members($branch) {
            lassign [lindex $element 1] cx cy
            incr x $cx
            incr y $cy
        }
        set count [llength $members($branch)]
        lappend blocks [list $branch [list [expr {$x / $count}] [expr {$y / $count}]] \
            [serpentine_order $members($branch)]]
    }
    set order {}
    foreach entry [serpentine_order $blocks] {
        lappend order [lindex $entry 2]
    }
    return $order
}

array set by_domain {}
foreach element $elements {
    lappend by_domain([lindex $element 0]) $element
}
set main_domain ""
foreach domain [array names by_domain] {
    if {$main_domain eq "" || [llength $by_domain($domain)] > [llength $by_domain($main_domain)]} {
        set main_domain $domain
    }
}

# Each smaller domain stays in one piece and goes between two blocks of the
# main domain where its own centre lies, so that it adds two domain crossings.
# Two small domains never meet in a chain, because the timing between them is
# only defined through the main clock.
set blocks [lmap entry [block_order $by_domain($main_domain)] {list $main_domain $entry}]
foreach domain [lsort [array names by_domain]] {
    if {$domain eq $main_domain} {
        continue
    }
    set ordered [concat {*}[block_order $by_domain($domain)]]
    set x 0
    set y 0
    foreach element $ordered {
        lassign [lindex $element 1] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $ordered]
    set key [serpentine_key [list [expr {$x / $count}] [expr {$y / $count}]]]
    set position 0
    foreach entry $blocks {
        set first [lindex $entry 1 0]
        set other [serpentine_key [lindex $first 1]]
        if {[lindex $other 0] > [lindex $key 0] ||
            ([lindex $other 0] == [lindex $key 0] && [lindex $other 1] >= [lindex $key 1])} {
            break
        }
        incr position
    }
    while {$position < [llength $blocks] &&
           ([lindex $blocks $position 0] ne $main_domain ||
            ($position > 0 && [lindex $blocks [expr {$position - 1}] 0] ne $main_domain))} {
        incr position
    }
    set blocks [linsert $blocks $position [list $domain $ordered]]
}
set sequence {}
foreach entry $blocks {
    lappend sequence {*}[lindex $entry 1]
}

# Chains of about equal length, cut at element boundaries.
set total 0
foreach element $sequence {
    incr total [llength [lindex $element 2]]
}
set chains {}
set chain {}
set assigned 0
foreach element $sequence {
    lappend chain $element
    incr assigned [llength [lindex $element 2]]
    if {[llength $chains] < $scan_chains - 1 &&
        $assigned >= round(double($total) * ([llength $chains] + 1) / $scan_chains)} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_between {inst first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
}

set lockup_cell [$db findMaster $lockup_master]
set scan_out_gate_master [$db findMaster $scan_out_gate]
set tie_cell    [$db findMaster $tie_high_master]
set scan_enable [pin_net [find_instance $scan_enable_pad] p2c]

# A lock-up latch is open while the launching clock is low, so the next
# domain sees the shifted bit half a cycle late.
proc add_lockup {chain_index count data_net clock_net from to} {
    set name scan_lockup_${chain_index}_$count
    set latch [odb::dbInst_create $::block $::lockup_cell $name]
    set tie [odb::dbInst_create $::block $::tie_cell ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_high]
    set out [odb::dbNet_create $::block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $out
    place_between $latch $from $to
    place_between $tie $from $to
    return $out
}

set chain_file [open [file join $build_dir 3_3_scan_chains.txt] w]
set lockups 0
set chain_index 0
foreach chain $chains {
    set data_net [pin_net [find_instance [format $scan_in_pad $chain_index]] p2c]
    set previous ""
    set count 0
    set length 0
    foreach element $chain {
        foreach inst [lindex $element 2] {
            set domain $domain_of($inst)
            if {$previous ne "" && ($domain ne $domain_of($previous) ||
                                    $branch_of($inst) ne $branch_of($previous))} {
                set clock_net [[$previous findITerm CLK] getNet]
                set data_net [add_lockup $chain_index $count $data_net $clock_net $previous $inst]
                puts $chain_file "$chain_index lockup scan_lockup_${chain_index}_$count"
                incr count
                incr lockups
            }
            [$inst findITerm SCD] connect $data_net
            [$inst findITerm SCE] connect $scan_enable
            puts $chain_file "$chain_index $domain [plain_name $inst]"
            set data_net [pin_net $inst Q]
            set previous $inst
            incr length
        }
    }

    # The RTL ties scan_out low. The tie goes once nothing else reads it. The
    # chain's last register reaches the pad through a gate that scan_en opens,
    # so that the pad and its board load stay still in functional operation.
    set out_pad [find_instance [format $scan_out_pad $chain_index]]
    set out_pin [$out_pad findITerm c2p]
    set tied [$out_pin getNet]
    $out_pin disconnect
    set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain_index]
    set gated [odb::dbNet_create $block scan_out_gate_${chain_index}_x]
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    $out_pin connect $gated
    place_between $gate $previous $out_pad
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }

    if {[regexp $sync_pattern [plain_name $previous] -> prefix stage] && $stage == 0} {
        fail "chain $chain_index ends on the first stage of a synchronizer"
    }
    puts [format "chain %d: %5d registers, %d lock-up latches, from %s" \
        $chain_index $length $count [format $scan_in_pad $chain_index]]
    incr chain_index
}
close $chain_file

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    fail "$open_pins scan pins are left open"
}
puts "scan: $total registers in $scan_chains chains, $lockups lock-up latches"

save_stage 3_3_scan
