# the slice's mean register clock arrival from its clock port at SS in func, on the routed slice,
# the origin of its port budgets; DATABASE, SPEF, SDC
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]
foreach name {DATABASE SPEF SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "slice mean: $name is not set or is missing"
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts [format "slice mean arrival: %.1f ps" [mean_clock_arrival clk]]
