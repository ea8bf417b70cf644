# 1.2 GHz grade: the second top revision's detailed placement (flow/revision2/detail_place.tcl),
# with stronger buffers at the ports of the T0 and T3 entries' trees
source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir .. revision2 settings.tcl]

load_stage repeaters
set_routing_layers -signal $signal_layers
set_false_path -setup -from [get_ports {test_mode scan_en}]

# one buffer at each port, of LVT but on the inputs whose paths cross the die or fan out to a
# whole stage, which take the SLVT one
estimate_parasitics -placement
set fast {}
foreach cell [get_lib_cells *] {
    if {[regexp {^BUF\w*_ASAP7_75t_SL$} [get_name $cell]]} {
        lappend fast $cell
    }
}
set_dont_use $fast
buffer_ports
unset_dont_use $fast
set_dont_use $dont_use_cells
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {}] ni $fast_ports || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[$buffer isDoNotTouch]} continue
        if {[regsub {_ASAP7_75t_L$} [[$buffer getMaster] getName] {_ASAP7_75t_SL} faster]} {
            replace_cell [$buffer getName] $faster
        }
    }
}

# the 1.2 GHz grade: the ports that feed a T0 or T3 entry's every bit take a stronger buffer, which
# drives the root of their trees of about 1,600 loads
foreach port $strong_ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "strong port $port is not in the design"
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "strong port $port has [llength $iterms] loads, and a port buffer was expected"
    }
    replace_cell [[[lindex $iterms 0] getInst] getName] $strong_port_cell
    puts "port $port: buffer $strong_port_cell"
}

# setup repair would take some of them out again, so each port's single buffer is kept
set block [ord::get_db_block]
set kept 0
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_clk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    } else {
        lappend bare [$bterm getName]
    }
}
puts "port buffers kept: $kept, ports without one: [llength $bare] $bare"

repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage
