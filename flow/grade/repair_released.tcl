source [file join [file dirname [file normalize [info script]]] .. top load.tcl]

# the routed top's netlist, against which the corrected RTL's cones are found
load_libraries
read_db $::env(RELEASE_DATABASE)
write_verilog [file join $stage_dir released.v]
