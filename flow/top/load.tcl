set top_dir [file dirname [file normalize [info script]]]
source [file join $top_dir .. cells.tcl]
source [file join $top_dir tcf.tcl]

set stage_dir $::env(STAGE_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $stage_dir
set_thread_count $::env(THREADS)

proc load_libraries {} {
    global tech_lef cell_lefs slow_libs view_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef [file join $view_dir tcf_slice.lef]
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_liberty [file join $view_dir tcf_slice_ss.lib]
}

proc load_constraints {} {
    global platform_dir dont_use_cells
    read_sdc constraints/tcf.sdc
    # the test controls stay free in the layout, so that scan_en gets a buffer tree and the
    # shift paths are repaired as well. Sign-off's modes hold them by case analysis.
    unset_case_analysis [get_ports {scan_en test_mode}]
    # scan_en has its budget on clk, so its paths to the apb_clk flops would be timed against a
    # clock of another period. Both clocks run at 10 ns in shift.
    set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]
    source [file join $platform_dir setRC.tcl]
    set_dont_use $dont_use_cells
}

proc load_stage {name} {
    load_libraries
    read_db [file join $::stage_dir .. $name tcf.odb]
    load_constraints
}

proc save_stage {} {
    write_db [file join $::stage_dir tcf.odb]
    write_def [file join $::stage_dir tcf.def]
}

proc report_stage {} {
    set reports [file join $::stage_dir reports]
    file mkdir $reports
    report_design_area
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_cell_usage > [file join $reports cells.txt]
    report_checks -path_delay max -group_path_count 20 -format end > [file join $reports setup_endpoints.txt]
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > [file join $reports setup_paths.txt]
    report_checks -path_delay min -group_path_count 5 > [file join $reports hold_paths.txt]
}

proc dict_options {settings} {
    set options {}
    dict for {name value} $settings {
        lappend options -$name $value
    }
    return $options
}
