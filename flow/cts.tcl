source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_corners detail_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# a buffer at every port but the clock
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# clock gates side by side in the row of the clock pin, at the spine edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] $inst
    }
}
set clock_pin [[$block findBTerm clk] getBBox]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
        set gate_row $row
    }
}
set gate_space 1.0
set x [expr {[[$gate_row getBBox] xMax] - round($gate_space * $dbu)}]
foreach name [lsort -dictionary [dict keys $gates]] {
    set gate [dict get $gates $name]
    set x [expr {$x - [[$gate getMaster] getWidth]}]
    $gate setOrient [$gate_row getOrient]
    $gate setLocation $x [[$gate_row getBBox] yMin]
    $gate setPlacementStatus PLACED
}
detailed_placement
dict for {name gate} $gates {
    $gate setPlacementStatus LOCKED
}
puts "placed [dict size $gates] clock gates at the clock pin"

# tree, with the tree builder's own bounds on skew and clock slew from CTS_ARGS
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
report_cts

load_tree_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# repair at the slow and the fast corner together
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage
report_worst_slack -min
save_stage
