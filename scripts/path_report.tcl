# the worst setup paths of a routed level at the slow corner, one path an endpoint, with the clock
# network, every input pin, the fanout and the slew, for scripts/path_classes.py
# LEVEL (tcf_slice or tcf), DATABASE, SPEF, SDC, REPORT, COUNT; VIEW_DIR for the top
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path report: $name is not set"
    }
    return $::env($name)
}

set level [input LEVEL]
set database [input DATABASE]
set spef [input SPEF]
set sdc [input SDC]
set report [input REPORT]
set count [input COUNT]
set files [list $database $spef $sdc]
if {$level eq "tcf"} {
    set view_dir [input VIEW_DIR]
    lappend files [file join $view_dir tcf_slice.lef] [file join $view_dir tcf_slice_ss.lib]
}
foreach file $files {
    if {![file isfile $file]} {
        error "path report: $file is missing"
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$level eq "tcf"} {
    read_lef [file join $view_dir tcf_slice.lef]
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {$level eq "tcf"} {
    read_liberty [file join $view_dir tcf_slice_ss.lib]
}
read_db $database
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# func as sign-off reads it, with the test controls held
set ::clock_tree_built 1
set ::MODE func
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pins fanout slew} -digits 1 > $report
puts "path report: $count paths of $level in $report"
