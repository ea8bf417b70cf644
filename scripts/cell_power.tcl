source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]

set slice_final $::env(SLICE_FINAL)
set top_final $::env(TOP_FINAL)
set activity $::env(ACTIVITY)
set summary $::env(SUMMARY)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach file [list $slice_final/tcf_slice.v $slice_final/tcf_slice.spef $top_final/tcf.v $top_final/tcf.spef $activity] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# typical corner, LVT first for the units
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set pattern [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        read_liberty [lindex [lsort [glob $pattern]] 0]
    }
}
read_liberty [file join $platform_dir lib NLDM fakeram_256x128.lib]

# both levels flat, each slice copy with its own parasitics
read_verilog $slice_final/tcf_slice.v
read_verilog $top_final/tcf.v
link_design tcf
set ::MODE func
read_sdc constraints/tcf.sdc
set_propagated_clock [all_clocks]
foreach slice $slices {
    read_spef -path $slice $slice_final/tcf_slice.spef
}
read_spef $top_final/tcf.spef

# Open outputs (the full adders' unused CON and SN, the spare cells' outputs) have no wire and
# count as drivers without parasitics, so only the drivers of a net are held to the limit.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> found]} {
    error "no parasitic annotation count in:\n$text"
}
set unextracted 0
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} break
    if {$name eq ""} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        error "unannotated driver $name not found"
    }
    if {[llength [get_nets -quiet -of_objects $pin]]} {
        incr unextracted
    }
}
if {[regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
    incr unextracted $partly
}
set nets [llength [get_nets -hier *]]
puts "$found open outputs and drivers without parasitics, $unextracted of them on one of $nets nets"
if {$unextracted > 0.001 * $nets} {
    error "$unextracted nets have no parasitics"
}

read_saif -scope tcf_tb/dut $activity

# annotation
with_output_to_variable text {
    report_activity_annotation
}
if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    error "no annotation count in:\n$text"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "%d pins annotated, %d not (%.1f%%)" $annotated $unannotated $annotated_pct]
if {$annotated_pct < 95.0} {
    error [format "only %.1f%% of the pins have an activity" $annotated_pct]
}

# power by group
with_output_to_variable text {
    report_power -digits 6
}
puts $text
set groups {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        error "report_power gave no $group group"
    }
}

# the memories are the macro group, and nothing else is
set macros [get_cells -hier -filter "ref_name == fakeram_256x128"]
if {[llength $macros] != 4 * [llength $slices]} {
    error "[llength $macros] memories found, against [expr {4 * [llength $slices]}]"
}
set memory_watts 0.0
foreach macro $macros {
    set memory_watts [expr {$memory_watts + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
}
if {abs($memory_watts - [dict get $groups Macro]) > 1e-3 * [dict get $groups Total]} {
    error "the macro group ([dict get $groups Macro] W) is not the memories ($memory_watts W)"
}

set cells_mw [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro])}]
set channel [open $summary w]
puts $channel [format "standard_cells_mw %.4f" $cells_mw]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $channel [format "%s_mw %.4f" [string tolower $group] [expr {1e3 * [dict get $groups $group]}]]
}
puts $channel [format "annotated_pct %.2f" $annotated_pct]
close $channel
puts [format "standard cells %.3f mW, memories %.3f mW" $cells_mw [expr {1e3 * [dict get $groups Macro]}]]

# every leaf instance's power, for the static drop analysis
if {[info exists ::env(INSTANCE_POWER)]} {
    set channel [open $::env(INSTANCE_POWER) w]
    set scene [sta::cmd_scene]
    set count 0
    foreach cell [get_cells -hier -filter "is_hierarchical == false" *] {
        puts $channel "[get_full_name $cell]\t[lindex [sta::instance_power $cell $scene] 3]"
        incr count
    }
    close $channel
    puts "$count instance powers written"
}
