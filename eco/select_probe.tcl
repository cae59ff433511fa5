# ------------------------------------------------------------------------------
# select_probe.tcl   Gain limit select brought out for its proof
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set base_dir   $::env(ECO_BASE_DIR)
set probe_dir  $::env(SELECT_DIR)
file mkdir $probe_dir

read_libraries
read_db [file join $base_dir 6_final.odb]
index_registers

# ------------------------------------------------------------------------------
# Select
# ------------------------------------------------------------------------------

set select [gain_limit_select]
set polarity [check_gain_limit_select $select 256]
set loads [repeater_loads $select]
set report [open [file join $probe_dir select.txt] w]
puts $report "net      [$select getName]"
puts $report "function [expr {$polarity ? {limit and not restart} : {inverse of limit and not restart}}]"
puts $report "loads    [llength $loads] gate pins through buffers and inverters"
foreach iterm $loads {
    set inst [$iterm getInst]
    puts $report [format "  %-28s %-16s %s" [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
}
close $report
puts "select: net [$select getName], polarity $polarity, [llength $loads] loads"

# ------------------------------------------------------------------------------
# Cone of the select
# ------------------------------------------------------------------------------

# The netlist side of the proof is the select's fan-in up to registers, as a
# module with the ports of the RTL side: the chip's ports, the new output
# gain_limit_select, and one input for each register of the RTL, named after
# its wire with ".q" added. Synthesis flattens an unpacked array with its
# element 0 in the top bits, so bit k of register NAME[k] is bit k mod W of
# element N-1-k/W of the RTL's array of N elements of W bits.
set golden_path $::env(SELECT_REFERENCE)
set file [open $golden_path]
set golden [read $file]
close $file
set header_start [string first "module $design" $golden]
set header_end [string first ";" $golden $header_start]
set header [string range $golden $header_start $header_end]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;\s*$} $golden]

array set wire_width {}
array set wire_scalar {}
set file [open $::env(SELECT_REGISTERS)]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name width kind
    set wire_width($name) $width
    set wire_scalar($name) [expr {$kind eq "scalar"}]
}
close $file

proc golden_bit {name} {
    set base [string map {/ .} $name]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $base -> base index
    if {[info exists ::wire_width($base)]} {
        return [list $base [expr {$index eq "" ? 0 : $index}]]
    }
    if {$index ne "" && [info exists ::wire_width($base\[0\])]} {
        set elements [llength [array names ::wire_width "$base\\\[*\\\]"]]
        set width $::wire_width($base\[0\])
        return [list "$base\[[expr {$elements - 1 - $index / $width}]\]" [expr {$index % $width}]]
    }
    fail "register $name has no wire in the RTL side"
}

proc escaped {name} {
    return "\\$name "
}

set cells {}
set wires {}
set assigns {}
foreach net [fanin_of_nets [list $select]] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        fail "net [$net getName] of the select's cone has no driver"
    }
    set inst [$driver getInst]
    set net_name [escaped [string map {\\ {}} [$net getName]]]
    lappend wires "  wire $net_name;"
    if {[is_sequential [$inst getMaster]]} {
        set name [string map {\\ {}} [$inst getName]]
        set name [string range $name 0 [expr {[string first {$} $name] - 1}]]
        if {[[$driver getMTerm] getName] ne "Q" || $name eq ""} {
            fail "the select's cone starts at [$inst getName], which is no register output"
        }
        lassign [golden_bit $name] wire bit
        if {$wire_scalar($wire)} {
            lappend assigns "  assign $net_name = [escaped $wire.q];"
        } else {
            lappend assigns "  assign $net_name = [escaped $wire.q]\[$bit\];"
        }
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins ".[[$iterm getMTerm] getName]([escaped [string map {\\ {}} [[$iterm getNet] getName]]])"
        }
    }
    lappend cells "  [[$inst getMaster] getName] [escaped [string map {\\ {}} [$inst getName]]] ([join $pins {, }]);"
}
set value [escaped [string map {\\ {}} [$select getName]]]
set value [expr {$polarity ? $value : "~$value"}]

# The input and supply pads stand in both designs, so that the ports reach
# the same nets. The output pads only drive outputs that neither side keeps.
set pads {}
set pad_nets {}
foreach {block master} [regexp -all -inline {\n\s*(sg13g2_IOPad(?:In|Vdd|Vss|IOVdd|IOVss))\s+[^;]*?\);} $golden] {
    lappend pads [string trim $block]
    foreach {match net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} $block] {
        lappend pad_nets $net
    }
}
set port_names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string range $header [string first ( $header] end]]
foreach net [lsort -unique [lmap net $pad_nets {regsub {\[.*$} $net {}}]] {
    if {$net in $port_names} {
        continue
    }
    if {![regexp "\n(\\s*wire(\\s+\\\[\[^\\\]\]*\\\])?\\s+$net\\s*;)" $golden -> declaration]} {
        fail "no declaration of pad net $net on the RTL side"
    }
    lappend wires [string trimright $declaration]
}

set file [open [file join $probe_dir cone.v] w]
puts $file "// Fan-in of the gain limit select in 6_final.odb of release 1.1, written by select_probe.tcl"
puts $file $header
puts $file [join $declarations "\n"]
puts $file [join [lsort -unique $wires] "\n"]
puts $file "  [join $pads "\n  "]"
puts $file [join $cells "\n"]
puts $file [join $assigns "\n"]
puts $file "  assign gain_limit_select = $value;"
puts $file "endmodule"
close $file
puts "select: cone of [llength $cells] cells from [llength $assigns] register bits"
