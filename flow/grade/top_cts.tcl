# 1.2 GHz grade: the second top revision's tree stage (flow/revision2/cts.tcl), with its setup
# repair aimed past zero
source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir .. revision rows.tcl]
source [file join $top_dir .. revision2 groups.tcl]
source [file join $top_dir .. revision2 ports.tcl]

load_corners detail_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# the latency plan as clock pin latencies, which the tree builds as skew and then removes
set groups [register_groups]
dict for {group names} $groups {
    set offset [dict get $latency_plan $group slow]
    puts [format "latency plan %-10s %5d flops, %+d ps" $group [llength $names] $offset]
    if {$offset == 0} continue
    set pins [get_pins [lmap name $names { string cat $name /CLK }]]
    set_clock_latency $offset $pins
}

# trees of clk and apb_clk, each slice pin fed early by the insertion delay of its view
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
report_cts

# the spare flops stay free for the tree and are held from here on
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "spare flops held: $held"

load_modes
keep_port_gaps 0
estimate_parasitics -placement
report_tree
report_worst_slack -max
report_worst_slack -min

# setup and design repair in func and shift at both corners; hold waits for the scan order
repair_design
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_tree
report_scenes
report_stage
save_stage
