set check_floorplan_library 1
source [file join [file dirname [file normalize [info script]]] check_floorplan.tcl]
load_layout $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set missed 0

# each fault is made in the loaded layout or settings, checked, and taken back
proc expect {fault pattern make undo} {
    uplevel #0 $make
    check_floorplan
    uplevel #0 $undo
    if {[lsearch -glob $::failures $pattern] < 0} {
        puts "MISSED $fault"
        incr ::missed
    } else {
        puts "caught $fault"
    }
}

if {[check_floorplan]} {
    puts "check_floorplan_selftest: the layout under test fails already"
    exit 1
}

foreach inst [dict values [macros]] {
    $inst setPlacementStatus PLACED
}

set bank0 [dict get [macros] 0]
expect "bank 0 turned to R0" "bank 0 is R0*" {
    $bank0 setOrient R0
} {
    $bank0 setOrient MY
}

set bank2 [dict get [macros] 2]
lassign [$bank2 getLocation] bank2_x bank2_y
expect "bank 2 off the placement grid" "bank 2 is off the placement grid" {
    $bank2 setLocation [expr {$bank2_x + 1}] $bank2_y
} {
    $bank2 setLocation $bank2_x $bank2_y
}

set bank3_box [[dict get [macros] 3] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set victim $inst
        break
    }
}
lassign [$victim getLocation] victim_x victim_y
expect "a cell inside the halo of bank 3" "*within * um of a macro" {
    $victim setLocation [expr {[$bank3_box xMax] + $dbu}] [$bank3_box yMin]
} {
    $victim setLocation $victim_x $victim_y
}

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
expect "clk moved to the north edge" "port clk is not on the east edge" {
    place_pin -pin_name clk -layer M5 -location [list 70.0 $die_top] -force_to_die_boundary
} {
    place_pin -pin_name clk -layer $pin_layer -location [list [expr {[[$block getDieArea] xMax] / double($dbu)}] $clock_y] -force_to_die_boundary
}

set scan_input [[lindex [scan_loads [[$block findBTerm {scan_in[2]}] getNet]] 0 0] findITerm SI]
set scan_net [$scan_input getNet]
expect "chain 2 cut at its first flop" "chain 2 *" {
    $scan_input disconnect
} {
    $scan_input connect $scan_net
}

expect "signal layers up to M7" "signal layers * reach above M6" {
    set signal_layers M2-M7
} {
    set signal_layers M2-M6
}

expect "chains of 2,000 flops allowed" "the flow allows chains of 2000 flops" {
    set scan_chain_limit 2000
} {
    set scan_chain_limit 1000
}

if {[check_floorplan]} {
    puts "check_floorplan_selftest: the layout fails after the faults were taken back"
    exit 1
}
if {$missed} {
    puts "check_floorplan_selftest: $missed faults missed"
    exit 1
}
puts "check_floorplan_selftest: every fault was caught"
