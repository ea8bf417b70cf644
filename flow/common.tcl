set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir cells.tcl]

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
source [file join $flow_dir $level.tcl]
file mkdir $stage_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc load_libraries {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc load_constraints {} {
    global level platform_dir dont_use_cells
    read_sdc [file join constraints $level.sdc]
    # the test controls stay free in the layout, so that scan_en gets a buffer tree and the
    # shift paths are repaired as well. Sign-off's modes hold them by case analysis.
    unset_case_analysis [get_ports {scan_en test_mode}]
    source [file join $platform_dir setRC.tcl]
    set_dont_use $dont_use_cells
}

proc load_stage {name} {
    load_libraries
    read_db [file join $::stage_dir .. $name $::level.odb]
    load_constraints
}

proc save_stage {} {
    write_db [file join $::stage_dir $::level.odb]
    write_def [file join $::stage_dir $::level.def]
}

proc report_stage {} {
    set reports [file join $::stage_dir reports]
    file mkdir $reports
    report_design_area
    set count {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] && [[$inst getMaster] getType] eq "CORE"} {
            dict incr count $vt
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $count]]
    dict for {vt number} $count {
        puts [format "cells %s: %d of %d (%.1f%%)" $vt $number $cells [expr {100.0 * $number / $cells}]]
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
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
