source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision settings.tcl]

load_corners detail_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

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

# hold from each slice's T1 lane bits into its S0 pins and from its S4 pins into its T2 merge
# bits, in func and shift at FF
foreach slice [concat $west_slices $east_slices] {
    set lanes [get_pins -quiet $slice/lane_in*]
    set merges [get_pins -quiet $slice/lane_out*]
    foreach scene {fast shift_fast} {
        set into [lindex [find_timing_paths -to $lanes -path_delay min -scenes $scene] 0]
        set out [lindex [find_timing_paths -from $merges -path_delay min -scenes $scene] 0]
        puts [format "row hold %s %s: T1 to S0 %s, S4 to T2 %s" $slice $scene \
            [get_property $into slack] [get_property $out slack]]
    }
}
save_stage
