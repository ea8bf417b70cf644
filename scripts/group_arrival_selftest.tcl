set script [file join [file dirname [file normalize [info script]]] group_arrival.tcl]
set report $::env(REPORT)
set work_dir [file dirname $report]
file mkdir $work_dir
file delete $report
set base_plan $::env(PLAN)
set base_spef $::env(SPEF)

proc write_plan {path plan} {
    set channel [open $path w]
    puts $channel [list set latency_plan $plan]
    close $channel
}

set reader [interp create]
$reader eval [list source $base_plan]
set plan [$reader eval {set latency_plan}]
interp delete $reader

set missed {}
proc expect_error {fault pattern} {
    global script
    if {![catch {uplevel #0 [list source $script]} message]} {
        lappend ::missed "$fault: the check passed"
        puts "MISSED $fault"
        return
    }
    if {![string match $pattern $message]} {
        lappend ::missed "$fault: it stopped for another reason ($message)"
        puts "MISSED $fault: $message"
        return
    }
    puts "caught $fault: $message"
}

# a missing parasitics file
set ::env(SPEF) [file join $work_dir missing.spef]
expect_error "missing parasitics" "*SPEF * is missing"
set ::env(SPEF) $base_spef

# a plan without G_out
set short_plan [file join $work_dir plan_without_out.tcl]
write_plan $short_plan [dict remove $plan G_out]
set ::env(PLAN) $short_plan
expect_error "plan without G_out" "*plan gives no * arrival for G_out"

# G_merge_0 planned 40 ps later than the base plan at both corners. This case runs last, since
# a run of the layout tool can load its one corner only once.
set shifted {}
foreach side {slow fast} {
    dict set shifted $side [expr {[dict get $plan G_merge_0 $side] + 40}]
}
set bad_plan [file join $work_dir plan_merge_0_late.tcl]
write_plan $bad_plan [dict replace $plan G_merge_0 $shifted]
set ::env(PLAN) $bad_plan
expect_error "G_merge_0 planned 40 ps late" "group arrival: * rules failed at *"
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set planned [format %+.1f [dict get $shifted $::env(CORNER)]]
if {[lsearch -glob $lines "FAIL G_merge_0: offset * against the plan's $planned ps*"] < 0} {
    lappend missed "G_merge_0 planned 40 ps late: no failing line for its plan"
    puts "MISSED G_merge_0 planned 40 ps late: the report names no failing plan rule for G_merge_0"
} else {
    puts "the report names it: [lsearch -inline -glob $lines "FAIL G_merge_0: offset*"]"
}

if {[llength $missed]} {
    puts "group arrival self-test: FAIL, [llength $missed] faults missed"
    exit 1
}
puts "group arrival self-test: pass"
