source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

load_stage grid

swap_scan_flops

report_design_area
save_stage
