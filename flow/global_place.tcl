source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage
save_stage
