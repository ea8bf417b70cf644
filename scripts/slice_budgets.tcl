# the slice's port budgets as the routed top sets them, at SS in func: for every pin of every
# slice, the arrival of its input (T1 to S0) or the time its output is required by (S4 to T2),
# counted from the slice's own mean register arrival, which is the slice's clock pin arrival at
# the top plus the slice's own mean from its clock port. The report gives the worst of each pin
# group over the eight slices, in the slice SDC's terms: input delay = arrival - mean, output
# delay = mean + period - uncertainty - required.
# DATABASE, SPEF, SDC, VIEW_DIR, SLICE_MEAN (ps), PERIOD (ps), UNCERTAINTY (ps), REPORT
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slice budgets: $name is not set"
    }
    return $::env($name)
}
foreach name {DATABASE SPEF SDC VIEW_DIR SLICE_MEAN PERIOD UNCERTAINTY REPORT} {
    set [string tolower $name] [input $name]
}
foreach file [list $database $spef $sdc [file join $view_dir tcf_slice.lef] [file join $view_dir tcf_slice_ss.lib]] {
    if {![file isfile $file]} {
        error "slice budgets: $file is missing"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef [file join $view_dir tcf_slice.lef]
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty [file join $view_dir tcf_slice_ss.lib]
read_db $database
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::clock_tree_built 1
set ::MODE func
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# the pin group: the bus name, or the port name
proc pin_group {pin} {
    regsub {\[\d+\]$} [lindex [split $pin /] end] {} name
    return $name
}

set block [ord::get_db_block]
set worst {}
set where {}
set count 0
set untimed {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "tcf_slice" ? [$inst getName] : [continue]}}]] {
    # the slice's own mean register arrival, counted from its clock pin's arrival at the top
    set mean [expr {[get_property [get_pins $inst/clk] arrival_max_rise] + $slice_mean}]
    foreach iterm [[$block findInst $inst] getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "clk" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [get_pins $inst/$pin_name]
        set group [pin_group $pin_name]
        set arrival [get_property $pin arrival_max]
        set slack [get_property $pin slack_max]
        # a pin held by case analysis, such as scan_en, or on no path has no time
        if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} {
            dict incr untimed $group
            continue
        }
        if {[$iterm isInputSignal]} {
            set kind input
            set value [expr {$arrival - $mean}]
        } else {
            set kind output
            set value [expr {$mean + $period - $uncertainty - ($arrival + $slack)}]
        }
        incr count
        set key "$kind $group"
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
            dict set where $key $inst/$pin_name
        }
    }
}
if {$count == 0} {
    error "slice budgets: no slice pin was timed"
}
set file [open $report w]
puts $file [format "%-8s %-16s %10s  %s" kind group delay_ps "worst pin"]
foreach key [lsort [dict keys $worst]] {
    lassign $key kind group
    puts $file [format "%-8s %-16s %10.1f  %s" $kind $group [dict get $worst $key] [dict get $where $key]]
}
dict for {group number} $untimed {
    puts $file "untimed  $group: $number pins without a path in func"
}
close $file
puts "slice budgets: $count slice pins timed, report in $report"
