# 1.2 GHz grade: the final stage of flow/top/final.tcl on the class counter correction's routed top
source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir corners.tcl]

load_corners [file join .. repair route] {slow SS typical TT fast FF}

# the routed database as sign-off reads it, written before extraction drops the router's patches
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
save_stage
write_verilog [file join $stage_dir tcf.v]

# func as sign-off reads it, with the test controls held
set ::clock_tree_built 1
read_sdc constraints/tcf.sdc
set_propagated_clock [all_clocks]

# timing on extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $stage_dir tcf.spef]
write_spef $spef
foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
}
foreach corner {slow typical fast} {
    puts "corner $corner"
    report_clock_latency -include_internal_latency -scenes $corner
    report_clock_skew -setup -include_internal_latency -scenes $corner
    report_clock_skew -hold -include_internal_latency -scenes $corner
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
}
report_stage
report_tns -min
