source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_corners route {slow SS typical TT fast FF}
load_tree_constraints

# the routed database as sign-off reads it, written before extraction drops the router's patches
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
save_stage
write_verilog [file join $stage_dir $level.v]

# timing on extracted wires
set reports [file join $stage_dir reports]
file mkdir $reports
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $stage_dir $level.spef]
write_spef $spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
}
foreach corner {slow typical fast} {
    puts "corner $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
    report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout
}
report_stage
report_worst_slack -min
report_tns -min
