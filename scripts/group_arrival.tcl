set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]
source [file join $script_dir .. flow top tcf.tcl]
source [file join $script_dir .. flow top corners.tcl]
source [file join $script_dir .. flow revision rows.tcl]
source [file join $script_dir .. flow revision2 groups.tcl]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "group arrival: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file isfile $path]} {
        error "group arrival: $name $path is missing"
    }
    return $path
}

set corner [input CORNER]
if {![dict exists {slow SS fast FF} $corner]} {
    error "group arrival: CORNER is $corner, not slow or fast"
}
set suffix [dict get {slow SS fast FF} $corner]
set database [input_file DATABASE]
set spef [input_file SPEF]
set plan_file [input_file PLAN]
set slice_netlist [input_file SLICE_NETLIST]
set report [input REPORT]
set view_dir [input VIEW_DIR]
set slice_lef [file join $view_dir tcf_slice.lef]
set slice_lib [file join $view_dir tcf_slice_[string tolower $suffix].lib]
foreach file [list $slice_lef $slice_lib] {
    if {![file isfile $file]} {
        error "group arrival: slice view $file is missing"
    }
}

# plan
# the plan file is read in an interpreter of its own, since it may set other flow variables
set reader [interp create]
$reader eval [list source $plan_file]
if {![$reader eval {info exists latency_plan}]} {
    error "group arrival: $plan_file sets no latency_plan"
}
set latency_plan [$reader eval {set latency_plan}]
interp delete $reader
foreach group $register_group_names {
    foreach side {slow fast} {
        if {![dict exists $latency_plan $group $side] || ![string is double -strict [dict get $latency_plan $group $side]]} {
            error "group arrival: the plan gives no $side arrival for $group"
        }
    }
}
foreach group [dict keys $latency_plan] {
    if {$group ni $register_group_names} {
        error "group arrival: the plan names $group, which is no register group"
    }
}

# slice insertion delay, from the view's clock tree tables by the slew at the slice's clk pin
proc clock_tree_tables {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
        error "group arrival: $lib_file has no clk pin"
    }
    set start [lindex $found 1]
    if {[regexp -indices -start $start {\n\s*pin\s*\(} $text next]} {
        set body [string range $text $start [lindex $next 0]]
    } else {
        set body [string range $text $start end]
    }
    set tables {}
    foreach {- side template values} [regexp -all -inline \
            {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $body] {
        set pattern [string map [list TEMPLATE $template] \
            {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]*)"}]
        if {![regexp $pattern $text -> index]} {
            error "group arrival: $lib_file has no slew index for $template"
        }
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        if {[llength $index] < 2 || [llength $index] != [llength $values]} {
            error "group arrival: the ${side}_clock_tree_path table of $lib_file cannot be read"
        }
        dict set tables $side [list $index $values]
    }
    foreach side {min max} {
        if {![dict exists $tables $side]} {
            error "group arrival: $lib_file gives no ${side}_clock_tree_path on clk"
        }
    }
    return $tables
}

proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    set i 0
    while {$i < $last && $slew > [lindex $index $i+1]} {
        incr i
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set tree_tables [clock_tree_tables $slice_lib]

# one corner alone, since with both loaded the slice's fast view can take slow delays
define_corners $corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef $slice_lef
foreach lib [corner_libraries $suffix] {
    read_liberty -corner $corner $lib
}

# slice flip-flops
# sequential cells of the slice netlist, clock gates and lockup latches aside as in the top's
# groups. They are counted before read_db, which drops the memory's LEF.
set channel [open $slice_netlist]
set text [read $channel]
close $channel
set slice_flops 0
set unknown {}
foreach {- master} [regexp -all -line -inline {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master in {module macromodule primitive}} continue
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        lappend unknown $master
        continue
    }
    if {[$cell isSequential] && ![$cell isBlock] && ![regexp {^(ICG|DLL)} $master]} {
        incr slice_flops
    }
}
unset text
if {[llength $unknown]} {
    error "group arrival: $slice_netlist has cells of no library read: [lsort -unique $unknown]"
}
if {$slice_flops == 0} {
    error "group arrival: $slice_netlist holds no flip-flops"
}

read_db $database
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# func as sign-off reads it, with the test controls held
set ::clock_tree_built 1
set ::MODE func
read_sdc constraints/tcf.sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
read_spef $spef

# arrivals
# the rising edge at a clock pin, midway between early and late, as sign-off takes it
proc pin_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    foreach clock {clk apb_clk} {
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            return [list $clock [expr {($early + $late) / 2.0}]]
        }
    }
    error "group arrival: [get_full_name $pin] sees no rising clock edge"
}

# reference
# each slice's flip-flops are taken midway between its earliest one (early arrival at the pin
# plus min_clock_tree_path) and its latest one (late arrival plus max_clock_tree_path)
set slice_rows {}
set slice_arrivals {}
foreach slice [concat $west_slices $east_slices] {
    set pin [get_pins $slice/clk]
    lassign [pin_arrival $pin] clock arrival
    if {$clock ne "clk"} {
        error "group arrival: $slice/clk is not on clk"
    }
    set early_tree [table_value [dict get $tree_tables min] [get_property $pin slew_min_rise]]
    set late_tree [table_value [dict get $tree_tables max] [get_property $pin slew_max_rise]]
    set tree [expr {($early_tree + $late_tree) / 2.0}]
    dict set slice_arrivals $slice [expr {$arrival + $tree}]
    lappend slice_rows [format "  %-10s %3d %9.1f %9.1f %9.1f" $slice [slice_row $slice] $arrival $tree [expr {$arrival + $tree}]]
}
set slice_count [dict size $slice_arrivals]
set reference [expr {[tcl::mathop::+ {*}[dict values $slice_arrivals]] / $slice_count}]

# groups
set groups [register_groups]
if {[info exists ::env(GROUPS_OUT)] && $::env(GROUPS_OUT) ne ""} {
    file mkdir [file dirname $::env(GROUPS_OUT)]
    set channel [open $::env(GROUPS_OUT) w]
    dict for {group names} $groups {
        foreach name $names {
            puts $channel "$name\t$group"
        }
    }
    close $channel
}
set arrivals {}
set other_clock 0
dict for {group names} $groups {
    set found {}
    foreach name $names {
        set pins [get_pins -quiet $name/CLK]
        if {[llength $pins] != 1} {
            error "group arrival: $name of $group has no CLK pin"
        }
        lassign [pin_arrival $pins] clock arrival
        if {$clock ne "clk"} {
            incr other_clock
            continue
        }
        lappend found [list $arrival $name]
    }
    if {[llength $found] == 0} {
        error "group arrival: $group has no register on clk"
    }
    dict set arrivals $group [lsort -real -index 0 $found]
}

# means
# sign-off's mean is that of the SDC's own procedure, over the top's rising-edge registers with
# the slices left out as macros; the groups' clk registers must give the same figure
set signoff_mean [mean_clock_arrival clk]
set top_sum 0.0
set top_count 0
dict for {group found} $arrivals {
    foreach entry $found {
        set top_sum [expr {$top_sum + [lindex $entry 0]}]
        incr top_count
    }
}
set top_mean [expr {$top_sum / $top_count}]
if {abs($top_mean - $signoff_mean) > 0.05} {
    error [format "group arrival: the groups' %d registers on clk average %.2f ps, sign-off's mean is %.2f ps" \
        $top_count $top_mean $signoff_mean]
}
set flat_count [expr {$top_count + $slice_count * $slice_flops}]
set flat_mean [expr {($top_sum + $slice_flops * [tcl::mathop::+ {*}[dict values $slice_arrivals]]) / $flat_count}]

# report
set failures {}
proc fail {message} {
    lappend ::failures $message
}

set lines [list "group arrival, func at $corner ($suffix)" "database $database" "parasitics $spef" "plan $plan_file" ""]
lappend lines [format "  %-10s %3s %9s %9s %9s" slice row pin_ps tree_ps flops_ps] {*}$slice_rows ""
lappend lines [format "reference, the slices' flip-flops: %.1f ps (%d slices of %d flip-flops, counted in %s)" \
    $reference $slice_count $slice_flops [file tail $slice_netlist]]
lappend lines [format "sign-off mean: %.1f ps over %d top registers on clk (%d on apb_clk left out)" \
    $signoff_mean $top_count $other_clock]
lappend lines [format "flat mean: %.1f ps over %d registers, %.1f%% of them slice flip-flops" \
    $flat_mean $flat_count [expr {100.0 * $slice_count * $slice_flops / $flat_count}]]
lappend lines [format "sign-off mean against the reference: %+.1f ps, flat mean %+.1f ps" \
    [expr {$signoff_mean - $reference}] [expr {$flat_mean - $reference}]] ""

set plan_tolerance 10.0
set group_spread_limit 30.0
lappend lines [format "  %-10s %6s %9s %11s %8s %10s %10s %8s" group count least_ps greatest_ps mean_ps spread_ps offset_ps plan_ps]
foreach group $register_group_names {
    set found [dict get $arrivals $group]
    set values [lmap entry $found { lindex $entry 0 }]
    set least [lindex $values 0]
    set greatest [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {$greatest - $least}]
    set offset [expr {$mean - $reference}]
    set planned [dict get $latency_plan $group $corner]
    lappend lines [format "  %-10s %6d %9.1f %11.1f %8.1f %10.1f %+10.1f %+8.1f" \
        $group [llength $values] $least $greatest $mean $spread $offset $planned]
    if {abs($offset - $planned) > $plan_tolerance} {
        fail [format "%s: offset %+.1f ps against the plan's %+.1f ps, over %.0f ps apart" \
            $group $offset $planned $plan_tolerance]
    }
    if {$spread > $group_spread_limit} {
        fail [format "%s: spread %.1f ps (%s to %s), over %.0f ps" \
            $group $spread [lindex $found 0 1] [lindex $found end 1] $group_spread_limit]
    }
}
lappend lines ""

# port groups against sign-off's mean, a figure here, since sign-off's clocks check judges it
foreach group {G_in G_out} {
    set worst [lindex [lsort -real -decreasing -index 0 \
        [lmap entry [dict get $arrivals $group] { list [expr {abs([lindex $entry 0] - $signoff_mean)}] {*}$entry }]] 0]
    lassign $worst distance arrival name
    lappend lines [format "%s: farthest from sign-off's mean by %.1f ps (%s at %.1f ps)" $group $distance $name $arrival]
}

# spread across the hierarchy
set hierarchy_spread_limit 100.0
set ends [dict values [dict map {slice arrival} $slice_arrivals { list $arrival "$slice flip-flops" }]]
dict for {group found} $arrivals {
    lappend ends [lindex $found 0] [lindex $found end]
}
set ends [lsort -real -index 0 $ends]
lassign [lindex $ends 0] least least_name
lassign [lindex $ends end] greatest greatest_name
set spread [expr {$greatest - $least}]
lappend lines [format "spread across the hierarchy: %.1f ps (%s at %.1f ps to %s at %.1f ps)" \
    $spread $least_name $least $greatest_name $greatest] ""
if {$spread > $hierarchy_spread_limit} {
    fail [format "hierarchy: spread %.1f ps from %s to %s, over %.0f ps" \
        $spread $least_name $greatest_name $hierarchy_spread_limit]
}

foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "group arrival: [expr {[llength $failures] ? "FAIL" : "pass"}]"
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
    error "group arrival: [llength $failures] rules failed at $corner"
}
