# 1.2 GHz grade: the second top revision's route stage (flow/revision2/route.tcl), with its setup
# repair aimed past zero
source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir .. revision2 hold.tcl]
source [file join $top_dir .. revision2 edges.tcl]
source [file join $top_dir .. revision2 ports.tcl]

load_corners scan_order
load_modes
keep_port_gaps 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# the planned repeaters' trunks on M5 to M7, whose resistance is about half of M3's
set trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match ${repeater_prefix}_net_* [$net getName]]} {
        lappend trunks [$net getName]
    }
}
puts "repeater trunks held to $trunk_layers: [llength $trunks]"
hold_net_layers [get_nets $trunks] $trunk_layers

# global route, signals up to M7 and across the slices there
set reports [file join $stage_dir reports]
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $reports congestion.rpt]
estimate_parasitics -global_routing
report_tree
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the global routes
global_route -start_incremental
foreach round {1 2} {
    sharpen_edges
    estimate_parasitics -global_routing
}
repair_edges
repair_timing -setup -setup_margin $route_setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]
check_placement
estimate_parasitics -global_routing
report_scenes
report_tns

# the kit's LEF has no antenna rules and the library no diode, so the check stands in for a repair
check_antennas

# rows filled before the detailed route, each flavour beside its own cells since the implant
# layers differ
set fillers {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

detailed_route -output_drc [file join $reports drc.rpt]
check_antennas
save_stage
