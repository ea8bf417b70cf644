source [file join [file dirname [file normalize [info script]]] .. flow top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision settings.tcl]

set database $::env(DATABASE)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : [file join $stage_dir repair_groups.txt]}]

# both corners and both modes, as the cts stage times them
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef [file join $view_dir tcf_slice.lef]
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [corner_libraries $suffix] {
        read_liberty -corner $corner $lib
    }
}
read_db $database
load_modes
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] { $scene name }]

# repair buffers by the prefix that each repair gives its cells
set prefixes {
    hold "hold repair"
    rebuffer "setup repair and timed placement"
    load_slew "design repair, slew and load"
    max_length "design repair, wire length"
    fanout "design repair, fanout"
    split "design repair, fanout"
    input "port buffer"
    output "port buffer"
    repeater "planned repeater"
}
set repair {}
foreach inst [$block getInsts] {
    if {![regexp {^([a-z_]+?)_?\d+$} [$inst getName] -> prefix]} continue
    if {![dict exists $prefixes $prefix]} continue
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    dict set repair [$inst getName] $prefix
}

proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc location {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# where a pin of a timing path sits: port, slice, memory, register or logic
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master getName] eq $::slice_master} {
        return slice
    }
    if {[$master isBlock]} {
        return memory
    }
    if {[$master isSequential]} {
        return register
    }
    return logic
}

set bus_ports [get_ports {apb_* scan_in[39] scan_out[39]}]
set bus_ports [lmap port $bus_ports { get_full_name $port }]

# hold buffers by the path that each one pads, taken in the scene where it is closest to failing
set hold_groups {}
set hold_scenes {}
set details {}
foreach {name prefix} $repair {
    if {$prefix ne "hold"} continue
    set worst ""
    foreach scene $scenes {
        foreach path [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $scene [get_property $path startpoint] [get_property $path endpoint] \
                    [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]]]
            }
        }
    }
    if {$worst eq ""} {
        set group "untimed"
        set scene none
    } else {
        lassign $worst slack scene start end start_clock end_clock
        set start_kind [pin_kind $start]
        set end_kind [pin_kind $end]
        if {$start_kind eq "memory" || $end_kind eq "memory"} {
            set group "memories"
        } elseif {[get_full_name $start] in $bus_ports || [get_full_name $end] in $bus_ports
                  || "apb_clk" in [list $start_clock $end_clock]} {
            set group "apb side"
        } elseif {$start_kind eq "slice"} {
            set group "slice to top"
        } elseif {$end_kind eq "slice"} {
            set group "top to slice"
        } elseif {$start_kind eq "port"} {
            set group "inputs"
        } elseif {$end_kind eq "port"} {
            set group "outputs"
        } elseif {[$end port_name] eq "SI"} {
            set group "scan inside the top"
        } else {
            set group "other"
        }
    }
    set inst [$block findInst $name]
    dict lappend hold_groups $group $inst
    if {$worst ne ""} {
        lappend details [join [list $name $group $scene [format %.1f $slack] [get_full_name $start] [get_full_name $end]] \t]
    }
    dict incr hold_scenes "$group,$scene"
}

# the other buffers by the tree of buffers that they belong to: its driver, its loads and its reach
proc tree_root {inst} {
    global repair
    while {1} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return [list $net [lindex [$net getBTerms] 0]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![dict exists $repair [$driver getName]]} {
            return [list $net $driver]
        }
        set inst $driver
    }
}

proc tree_loads {net} {
    global repair
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $repair [$load getName]] && [dict get $repair [$load getName]] ne "hold"} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc end_kind {object} {
    if {$object eq "" } {
        return logic
    }
    if {[string match *dbBTerm* $object]} {
        return edge
    }
    set inst [expr {[string match *dbITerm* $object] ? [$object getInst] : $object}]
    if {[[$inst getMaster] getName] eq $::slice_master} {
        return slice
    }
    return spine
}

# long: reach over this many microns, between any two ends, fanout: over this many loads
set long_reach 100.0
set wide_fanout 16

set trees {}
set tree_groups {}
foreach {name prefix} $repair {
    if {$prefix eq "hold"} continue
    set inst [$block findInst $name]
    lassign [tree_root $inst] root driver
    set key [$root getName]
    if {![dict exists $trees $key]} {
        set loads [tree_loads $root]
        set source [expr {$driver eq "" ? [lindex $loads 0] : $driver}]
        lassign [location $source] x0 y0
        set reach 0.0
        set kinds {}
        foreach load $loads {
            lassign [location $load] x y
            set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
            dict incr kinds [end_kind $load]
        }
        set from [end_kind $driver]
        set to [expr {[dict exists $kinds slice] ? "slice" : ([dict exists $kinds edge] ? "edge" : "spine")}]
        if {$reach > $long_reach} {
            set kind "long wire, $from to $to"
        } elseif {[llength $loads] > $wide_fanout} {
            set kind "fanout"
        } else {
            set kind "short"
        }
        dict set trees $key $kind
    }
    set kind [dict get $trees $key]
    if {$kind eq "short"} {
        set kind [expr {$prefix eq "rebuffer" ? "timing" : "short nets"}]
    }
    dict lappend tree_groups "[dict get $prefixes $prefix]: $kind" $inst
    lappend details [join [list $name $prefix $kind $key] \t]
}

proc group_line {label insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [area $inst]}]
    }
    list [format "  %-60s %6d %9.2f" $label [llength $insts] $total] [llength $insts] $total
}

proc group_table {title groups order} {
    set lines [list [format "%-62s %6s %9s" $title cells um2]]
    set count 0
    set total 0.0
    foreach group [concat $order [lsort [dict keys $groups]]] {
        if {[info exists done($group)]} continue
        set done($group) 1
        set insts [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
        lassign [group_line $group $insts] line number area
        lappend lines $line
        incr count $number
        set total [expr {$total + $area}]
    }
    lappend lines [format "  %-60s %6d %9.2f" all $count $total]
}

# cells of the top's own, and those in the spine between the slice columns
set own_area 0.0
set own_count 0
set spare_area 0.0
set spare_count 0
set spine_area 0.0
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach name [concat $west_slices $east_slices] {
    set box [[$block findInst $name] getBBox]
    if {$name in $west_slices} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set own_area [expr {$own_area + [area $inst]}]
    incr own_count
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area $inst]}]
        incr spare_count
    }
    lassign [location $inst] x y
    if {$x * $dbu > $west_edge && $x * $dbu < $east_edge} {
        set spine_area [expr {$spine_area + [area $inst]}]
    }
}

set lines [list "database $database" \
    [format "top cells %d, %.2f um2, of them in the spine %.2f um2" $own_count $own_area $spine_area] \
    [format "spare cells %d, %.2f um2; top cells without them %d, %.2f um2" $spare_count $spare_area \
        [expr {$own_count - $spare_count}] [expr {$own_area - $spare_area}]] ""]
set hold_order {inputs "top to slice" "slice to top" memories "scan inside the top" "apb side" outputs other}
lappend lines {*}[group_table "hold buffers by the ends that they pad" $hold_groups $hold_order] ""
lappend lines "worst scene of each hold group"
foreach key [lsort [dict keys $hold_scenes]] {
    lassign [split $key ,] group scene
    lappend lines [format "  %-30s %-12s %6d" $group $scene [dict get $hold_scenes $key]]
}
lappend lines "" {*}[group_table "other repair buffers by kind" $tree_groups {}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# one line a buffer, for a closer look
if {[info exists ::env(DETAILS)]} {
    set channel [open $::env(DETAILS) w]
    puts $channel [join $details \n]
    close $channel
}
