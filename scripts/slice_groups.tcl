# clock arrival of the slice's latency plan groups against the mean of all its registers, on the
# routed slice, each corner in a run of its own (CORNER = SS or FF): DATABASE, SPEF, SDC, PLAN
# (a Tcl file that sets latency_plan), REPORT
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]
foreach name {DATABASE SPEF SDC PLAN CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slice groups: $name is not set"
    }
}
foreach name {DATABASE SPEF SDC PLAN} {
    if {![file isfile $::env($name)]} {
        error "slice groups: $::env($name) is missing"
    }
}
set corner $::env(CORNER)
source $::env(PLAN)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]] 0]
    }
}
read_liberty [file join $platform_dir lib NLDM fakeram_256x128.lib]
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc clock_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
        error "slice groups: no clock arrival at [get_full_name $pin]"
    }
    return $time
}

set mean [mean_clock_arrival clk]
set lines [list [format "corner %s: mean register clock arrival %.1f ps" $corner $mean]]
dict for {group plan} $latency_plan {
    set pins {}
    foreach pattern [dict get $plan patterns] {
        # a pattern names registers, whose clock pin is CLK, or clock pins themselves
        lappend pins {*}[get_pins -quiet [expr {[string first / $pattern] >= 0 ? $pattern : "$pattern/CLK"}]]
    }
    if {![llength $pins]} {
        error "slice groups: group $group has no register"
    }
    set times [lmap pin $pins {clock_arrival $pin}]
    set sum [tcl::mathop::+ {*}$times]
    lappend lines [format "  %-12s %3d flops  mean %+6.1f ps  from %+6.1f to %+6.1f ps" $group [llength $pins] \
        [expr {$sum / [llength $pins] - $mean}] [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
