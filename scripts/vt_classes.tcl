# SLVT cells of a routed level by path class: each SLVT cell goes to the class of the worst setup
# path through its output at SS in func (the start and end unit, as scripts/path_classes.py names
# them), or to the clock tree, or to no timed path. LEVEL (tcf_slice or tcf), DATABASE, SPEF,
# SDC, REPORT; VIEW_DIR for the top
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "vt classes: $name is not set"
    }
    return $::env($name)
}
set level [input LEVEL]
set database [input DATABASE]
set spef [input SPEF]
set sdc [input SDC]
set report [input REPORT]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$level eq "tcf"} {
    set view_dir [input VIEW_DIR]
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
set ::clock_tree_built 1
set ::MODE func
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# the unit of a pin or port: the first level of the instance name, a slice, or the port's name
proc unit {name} {
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name {} port
        return "port $port"
    }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[regexp {^u_slice\d} $inst]} {
        return "slice pin"
    }
    set first [lindex [split [regsub -all {\[\d+\]} $inst {[*]}] .] 0]
    # numbered cells of one kind, such as the scan port registers and the spares, are one unit
    regsub {_\d+$} $first {_*} first
    if {[string index $first 0] eq "_" || [string match clkbuf* $first] || [string match rebuffer* $first]} {
        return "glue"
    }
    return $first
}

set block [ord::get_db_block]
set classes {}
set total 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
    incr cells
    if {$vt ne "SL"} continue
    incr total
    set class ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            set class "clock tree"
            break
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[catch {find_timing_paths -path_delay max -through $pin -group_path_count 1} ends] || ![llength $ends]} {
            continue
        }
        set pe [lindex $ends 0]
        set class "[unit [get_full_name [get_property $pe startpoint]]] -> [unit [get_full_name [get_property $pe endpoint]]]"
        break
    }
    if {$class eq ""} {
        set class "no timed path"
    }
    dict incr classes $class
}
if {$cells == 0} {
    error "vt classes: no standard cell in $database"
}
set file [open $report w]
puts $file [format "%s: %d SLVT cells of %d (%.2f%%)" $level $total $cells [expr {100.0 * $total / $cells}]]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $file [format "  %6d  %s" $count $class]
}
close $file
puts "vt classes: $total SLVT cells of $cells, report in $report"
