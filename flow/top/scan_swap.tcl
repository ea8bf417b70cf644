source [file join [file dirname [info script]] load.tcl]
source [file join $top_dir .. scan.tcl]

# the constraints are left out, since they name flops that the swap replaces
load_libraries
read_db [file join $stage_dir .. grid tcf.odb]

swap_scan_flops

report_design_area
save_stage
