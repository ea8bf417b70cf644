source [file join [file dirname [file normalize [info script]]] .. top load.tcl]

load_stage repeaters
set_routing_layers -signal $signal_layers
set_false_path -setup -from [get_ports {test_mode scan_en}]

# one buffer at each port
estimate_parasitics -placement
buffer_ports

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
