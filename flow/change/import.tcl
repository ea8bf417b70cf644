source [file join [file dirname [info script]] .. top load.tcl]

# the patched layout with the changed nets' wires spliced in
load_libraries
read_def [file join $stage_dir tcf_spliced.def]
check_placement
save_stage
