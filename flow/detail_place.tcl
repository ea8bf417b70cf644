source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage
write_verilog [file join $stage_dir $level.v]
