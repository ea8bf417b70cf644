set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]
source [file join $script_dir .. flow top tcf.tcl]
source [file join $script_dir .. flow top corners.tcl]
source [file join $script_dir .. flow revision rows.tcl]
source [file join $script_dir .. flow revision2 groups.tcl]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "row hold: $name is not set"
    }
    return $::env($name)
}

set database [input DATABASE]
set report [input REPORT]
set view_dir [input VIEW_DIR]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set slice_lef [file join $view_dir tcf_slice.lef]
set files [list $database $slice_lef [file join $view_dir tcf_slice_ff.lib]]
if {$spef ne ""} {
    lappend files $spef
}
foreach file $files {
    if {![file isfile $file]} {
        error "row hold: $file is missing"
    }
}

# the fast corner alone
define_corners fast
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
}
read_db $database
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# func as sign-off reads it, with the test controls held
set ::clock_tree_built 1
set ::MODE func
read_sdc constraints/tcf.sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated after placement"
}

# path ends
set groups [register_groups]

# the rows end at D pins only, so that the scan chain's hops into SI are not taken for the
# data paths between tiers
proc data_pins {names} {
    set pins {}
    foreach name $names {
        set pin [get_pins -quiet $name/D]
        if {[llength $pin] != 1} {
            error "row hold: $name has no D pin"
        }
        lappend pins $pin
    }
    return $pins
}

proc start_cells {names} {
    if {[llength $names] == 0} {
        error "row hold: no registers to start from"
    }
    get_cells $names
}

set counters [lmap inst [registers_matching u_counters.*] { plain_name $inst }]

# the worst hold path of a set, as slack and its two ends
proc worst_hold {label args} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "row hold: no timed path for $label"
    }
    return $worst
}

# rows
set columns {s4_t2 t2_t3 t2_counters}
set lines [list "hold at fast (FF), func, parasitics $parasitics" "database $database" \
    "row r holds slices r and r + 4, row 3 the shared T2 bits too, and the row paths end at D pins" ""]
lappend lines [format "  %-3s %-18s %12s %12s %16s" row slices s4_to_t2_ps t2_to_t3_ps t2_to_counters_ps]
set details {}
foreach row {0 1 2 3} {
    set slices [list [lindex $west_slices $row] [lindex $east_slices $row]]
    set lane_out [get_pins [lmap slice $slices { string cat $slice /lane_out* }]]
    set merge [dict get $groups G_merge_$row]
    set result [dict create]
    dict set result s4_t2 [worst_hold "row $row S4 to T2" -from $lane_out -to [data_pins $merge]]
    dict set result t2_t3 [worst_hold "row $row T2 to T3" -from [start_cells $merge] -to [data_pins [dict get $groups G_out]]]
    dict set result t2_counters [worst_hold "row $row T2 to the counters" -from [start_cells $merge] -to [data_pins $counters]]
    lappend lines [format "  %-3d %-18s %12.1f %12.1f %16.1f" $row $slices \
        {*}[lmap column $columns { lindex [dict get $result $column] 0 }]]
    foreach column $columns {
        lassign [dict get $result $column] slack start end
        lappend details [format "  row %d %-12s %7.1f  %s to %s" $row $column $slack $start $end]
    }
}
lappend lines "" "worst paths" {*}$details ""

# inputs and G_in
set inputs [worst_hold "the pix inputs" -from [get_ports pix_*]]
set into_in [worst_hold "paths into G_in" -to [get_cells [dict get $groups G_in]]]
foreach {label result} [list "inputs from pix_*" $inputs "G_in registers" $into_in] {
    lassign $result slack start end
    lappend lines [format "%-18s %7.1f ps  %s to %s" $label $slack $start $end]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
