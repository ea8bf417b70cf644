source [file join [file dirname [info script]] load.tcl]
source [file join $top_dir corners.tcl]

load_corners detail_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# trees of clk and apb_clk, each slice pin fed early by the insertion delay of its view
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
report_cts

load_modes
estimate_parasitics -placement
report_tree
report_worst_slack -max
report_worst_slack -min

# repair in func and shift at the slow and the fast corner together
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_tree
report_scenes
report_stage
save_stage
