source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir .. revision rows.tcl]
source [file join $top_dir .. revision2 groups.tcl]
source [file join $top_dir .. scan.tcl]

load_corners cts
set block [ord::get_db_block]
set started [clock milliseconds]

set flop_groups [register_group_of [register_groups]]
set corners {fast slow}
set lockup_cell DLLx1_ASAP7_75t_L
set lockup_prefix lockup

proc group_of {inst} {
    global flop_groups
    dict get $flop_groups [plain_name $inst]
}

# planned arrival at each corner, the fast one first
proc arrival {inst} {
    global latency_plan corners
    set group [group_of $inst]
    lmap corner $corners {
        expr {[dict exists $latency_plan $group $corner] ? [dict get $latency_plan $group $corner] : 0}
    }
}

# the later arrival first
proc compare_arrival {a b} {
    foreach early $a late $b {
        if {$early != $late} {
            return [expr {$early < $late ? 1 : -1}]
        }
    }
    return 0
}

# a shift path from an earlier group into a later one, at either corner
proc needs_lockup {launch capture} {
    foreach early [arrival $launch] late [arrival $capture] {
        if {$early < $late} {
            return 1
        }
    }
    return 0
}

proc leaf_of {inst} {
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        error "[$inst getName] has an undriven clock"
    }
    $driver getInst
}

# the scan inputs and outputs that a net reaches through repeaters and lockup latches
proc scan_targets {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin"]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin eq "D" && [string match DLL* $master]} {
                lappend nets [[$inst findITerm Q] getNet]
            }
        }
    }
    return $found
}

# the chain's flops from scan_in to scan_out
proc chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set seen {}
    while 1 {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            error "chain $chain: net [$net getName] after [llength $flops] flops reaches [llength $targets] scan pins"
        }
        lassign [lindex $targets 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                error "chain $chain ends at $target"
            }
            return $flops
        }
        # the slices' chains have ports of their own, and the stage does not reorder around them
        if {$kind eq "block"} {
            error "chain $chain runs through $target"
        }
        if {[dict exists $seen $target]} {
            error "chain $chain loops at [$target getName]"
        }
        dict set seen $target 1
        lappend flops $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $chain stops at [$target getName]"
        }
    }
}

proc leaf_changes {flops} {
    set changes 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops $index-1]]} {
            incr changes
        }
    }
    return $changes
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc can_start {inst} {
    expr {[group_of $inst] eq "G_ctl"}
}

proc can_end {inst} {
    global sync_first_stage
    expr {[can_start $inst] && ![string match $sync_first_stage [plain_name $inst]]}
}

proc first_index {flops test} {
    for {set index 0} {$index < [llength $flops]} {incr index} {
        if {[$test [lindex $flops $index 0]]} {
            return $index
        }
    }
    return -1
}

proc last_index {flops test} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {[$test [lindex $flops $index 0]]} {
            return $index
        }
    }
    return -1
}

proc move {flops index where} {
    linsert [lreplace $flops $index $index] $where [lindex $flops $index]
}

# a leaf's flops as a snake, from the end nearer the point of entry
proc leaf_walk {flops entry} {
    set order [snake_order $flops]
    if {[distance $entry [lrange [lindex $order end] 1 2]] < [distance $entry [lrange [lindex $order 0] 1 2]]} {
        set order [lreverse $order]
    }
    return $order
}

proc walk_units {order keys units} {
    foreach key $keys {
        lappend order {*}[leaf_walk [dict get $units $key] [lrange [lindex $order end] 1 2]]
    }
    return $order
}

proc compare_units {a b} {
    compare_arrival [lindex $a 1] [lindex $b 1]
}

# Flops fall in units by clock leaf and planned arrival, and the units are walked by their mean
# position along the line from scan_in to scan_out. Early units less than lockup_run um apart
# along that line form a run, and the later units met within a run follow it, so that each run
# takes one latch and no hop is longer than the gaps in the run.
set lockup_run 40.0

proc scan_order {chain flops} {
    global lockup_run
    set block [ord::get_db_block]
    set reach [expr {$lockup_run * [$block getDbUnitsPerMicron]}]
    lassign [centre [$block findBTerm "scan_in\[$chain\]"]] x0 y0
    lassign [centre [$block findBTerm "scan_out\[$chain\]"]] x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set units {}
    foreach inst $flops {
        dict lappend units [list [[leaf_of $inst] getName] [arrival $inst]] [list $inst {*}[centre $inst]]
    }
    set latest [lindex [lsort -command compare_arrival [lmap key [dict keys $units] { lindex $key 1 }]] 0]
    set positions {}
    dict for {key members} $units {
        set along 0.0
        foreach member $members {
            lassign $member inst x y
            set along [expr {$along + (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / $length}]
        }
        dict set positions $key [expr {$along / [llength $members]}]
    }
    set line [dict keys [lsort -real -stride 2 -index 1 $positions]]

    # the units whose start and end flops lie nearest to scan_in and scan_out, apart where they
    # can be, so that the port paths stay short
    set starts {}
    set ends {}
    foreach key $line {
        if {[lindex $key 1] ne $latest} continue
        set near_in ""
        set near_out ""
        foreach member [dict get $units $key] {
            lassign $member inst x y
            if {[can_start $inst]} {
                set gap [distance [list $x $y] [list $x0 $y0]]
                set near_in [expr {$near_in eq "" ? $gap : min($near_in, $gap)}]
            }
            if {[can_end $inst]} {
                set gap [distance [list $x $y] [list $x1 $y1]]
                set near_out [expr {$near_out eq "" ? $gap : min($near_out, $gap)}]
            }
        }
        if {$near_in ne ""} {
            lappend starts [list $near_in $key]
        }
        if {$near_out ne ""} {
            lappend ends [list $near_out $key]
        }
    }
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        error "chain $chain has no G_ctl flop to start or end on at the latest arrival"
    }
    set starts [lmap pair [lsort -real -index 0 $starts] { lindex $pair 1 }]
    set ends [lmap pair [lsort -real -index 0 $ends] { lindex $pair 1 }]
    set start [lindex $starts 0]
    set end [lindex $ends 0]
    if {$start eq $end && [llength $ends] > 1} {
        set end [lindex $ends 1]
    } elseif {$start eq $end && [llength $starts] > 1} {
        set start [lindex $starts 1]
    }

    set order [leaf_walk [dict get $units $start] [list $x0 $y0]]
    set order [move $order [first_index $order can_start] 0]
    set closing {}
    if {$start eq $end && [llength $order] > 1} {
        # the start unit alone holds end flops, so one of them is kept back to close the chain
        set index [last_index [lrange $order 1 end] can_end]
        if {$index < 0} {
            error "chain $chain has no G_ctl flop to end on besides the one it starts on"
        }
        set closing [list [lindex $order $index+1]]
        set order [lreplace $order $index+1 $index+1]
    }

    # runs of early units
    set run {}
    set later {}
    foreach key $line {
        if {$key eq $start || $key eq $end} continue
        set along [dict get $positions $key]
        if {[llength $run] && $along - $run_end > $reach} {
            set order [walk_units $order [concat [lsort -command compare_units $run] $later] $units]
            set run {}
            set later {}
        }
        if {[lindex $key 1] ne $latest} {
            lappend run $key
            set run_end $along
        } elseif {[llength $run]} {
            lappend later $key
        } else {
            set order [walk_units $order [list $key] $units]
        }
    }
    set order [walk_units $order [concat [lsort -command compare_units $run] $later] $units]

    if {$start ne $end} {
        set walk [leaf_walk [dict get $units $end] [lrange [lindex $order end] 1 2]]
        lappend order {*}[move $walk [last_index $walk can_end] end]
    }
    lmap flop [concat $order $closing] { lindex $flop 0 }
}

# the net that the chain leaves its scan_in port buffer on, and the buffer before scan_out
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} {
        return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
    }
    return $net
}

proc port_buffer {chain} {
    set driver [net_driver [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver ne "" && [[$driver getInst] isDoNotTouch] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# hold and slew buffers, inverters and latches left driving nothing once the chain has left them
proc drop_unloaded {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB|INV|DLL)} [[$inst getMaster] getName]]} {
        return 0
    }
    set inputs [lmap iterm [input_iterms $inst] { [$iterm getNet] getName }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set dropped 1
    foreach input $inputs {
        incr dropped [drop_unloaded $input]
    }
    return $dropped
}

# one chain in its new order, with a lockup latch after each flop whose successor is later. A
# flop under dont-touch, a spare or an adv copy, is released while its scan pins change.
proc restitch {chain order} {
    global lockup_cell lockup_prefix
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $lockup_cell]
    set head [chain_head $chain]
    set buffer [port_buffer $chain]
    set touched $order
    if {$buffer ne ""} {
        set tail [$buffer findITerm A]
        lappend touched $buffer
    } else {
        set tail [$block findBTerm "scan_out\[$chain\]"]
    }
    foreach inst $touched {
        set kept($inst) [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
    set stale {}
    if {[$tail getNet] ne "NULL"} {
        lappend stale [[$tail getNet] getName]
    }
    foreach flop $order {
        set pin [$flop findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            lappend stale [[$pin getNet] getName]
        }
        $pin disconnect
    }
    $tail disconnect
    set dropped 0
    foreach name [lsort -unique $stale] {
        incr dropped [drop_unloaded $name]
    }

    set latches {}
    set previous $head
    foreach flop $order capture [lrange $order 1 end] {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
        if {$capture eq "" || ![needs_lockup $flop $capture]} continue
        set name ${lockup_prefix}_${chain}_[llength $latches]
        if {[$block findInst $name] ne "NULL"} {
            error "$name is taken"
        }
        set latch [odb::dbInst_create $block $master $name]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        set box [$flop getBBox]
        $latch setOrient [$flop getOrient]
        $latch setLocation [$box xMax] [$box yMin]
        $latch setPlacementStatus PLACED
        lappend latches [list $latch $flop $capture]
    }
    $tail connect $previous
    foreach inst $touched {
        $inst setDoNotTouch $kept($inst)
    }
    return [list $latches $dropped]
}

# chains as stitched
set chains [concat $scan_core_chains $scan_bus_chain]
foreach chain $chains {
    set before($chain) [chain_flops $chain]
}

# new order of each chain
foreach chain $chains {
    set after($chain) [scan_order $chain $before($chain)]
    if {[lsort [lmap flop $after($chain) { $flop getName }]] ne [lsort [lmap flop $before($chain) { $flop getName }]]} {
        error "chain $chain: the new order holds other flops"
    }
}

# stitching, and the latches legalized beside their launch flops with every other cell held
set latches {}
set dropped 0
foreach chain $chains {
    lassign [restitch $chain $after($chain)] added removed
    set latched($chain) [llength $added]
    lappend latches {*}[lmap latch $added { list $chain {*}$latch }]
    incr dropped $removed
}
puts "scan path cells removed: $dropped"

set new {}
foreach entry $latches {
    dict set new [lindex $entry 1] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# each chain traced again from its port
foreach chain $chains {
    if {[chain_flops $chain] ne $after($chain)} {
        error "chain $chain does not trace in its new order"
    }
}

# latches and chains
set reports [file join $stage_dir reports]
file mkdir $reports
set latch_report [file join $reports lockup_latches.txt]
if {[info exists ::env(LOCKUP_REPORT)]} {
    set latch_report $::env(LOCKUP_REPORT)
}
set file [open $latch_report w]
puts $file [format "%-12s %5s  %-40s %-24s %-40s %s" latch chain launch launch_leaf capture capture_leaf]
foreach entry $latches {
    lassign $entry chain latch launch capture
    puts $file [format "%-12s %5d  %-40s %-24s %-40s %s" [$latch getName] $chain \
        [plain_name $launch] [[leaf_of $launch] getName] [plain_name $capture] [[leaf_of $capture] getName]]
}
close $file

set lines [list "leaf changes between neighbours before and after the new order, and the leaves of each chain" \
    [format "%5s %6s %6s %7s %7s %7s  %-40s %s" chain flops leaves before after latches first last]]
set total_before 0
set total_after 0
foreach chain $chains {
    set leaves [llength [lsort -unique [lmap flop $after($chain) { leaf_of $flop }]]]
    set changes_before [leaf_changes $before($chain)]
    set changes_after [leaf_changes $after($chain)]
    incr total_before $changes_before
    incr total_after $changes_after
    lappend lines [format "%5d %6d %6d %7d %7d %7d  %-40s %s" $chain [llength $after($chain)] $leaves \
        $changes_before $changes_after $latched($chain) \
        [plain_name [lindex $after($chain) 0]] [plain_name [lindex $after($chain) end]]]
}
lappend lines "[llength $chains] chains, [llength $latches] lockup latches, leaf changes $total_before before and $total_after after"
set file [open [file join $reports scan_order.txt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "lockup latches listed in $latch_report"
puts [format "scan order in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

load_modes
estimate_parasitics -placement
report_scenes
save_stage
