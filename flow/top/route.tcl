source [file join [file dirname [info script]] load.tcl]
source [file join $top_dir corners.tcl]

load_corners cts
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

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
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
