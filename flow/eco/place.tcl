source [file join [file dirname [info script]] .. top load.tcl]
source [file join $top_dir .. scan.tcl]

load_stage netlist
set block [ord::get_db_block]

set added {}
set file [open [file join $stage_dir .. netlist added.txt]]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no added cell $name"
    }
    lappend added $inst
}
close $file

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each new cell goes to the mean of the placed pins that it shares a net with, the new cells'
# own estimates taken in turn, so that a cone stands between its inputs and its endpoint
set estimate {}
foreach inst $added {
    set new([$inst getName]) 1
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SE SI CLK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[info exists new([$peer getName])]} {
                    if {![dict exists $estimate [$peer getName]]} continue
                    lassign [dict get $estimate [$peer getName]] x y
                } else {
                    lassign [centre $peer] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# clock leaves that reach clk through buffers alone, with no clock gate on the way
proc leaf_root {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    if {[leaf_root $net] ne "clk"} continue
    set sinks 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
    dict set leaves [$net getName] [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] $sinks 0]
}
puts "[dict size $leaves] clock leaves reach clk with no clock gate"

# every new flop takes the nearest such leaf that has room left
set touched {}
set leaf_room $::env(LEAF_ROOM)
set clock_file [open [file join $stage_dir clock_leaves.txt] w]
foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [dict get $estimate [$inst getName]] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf leaf_x leaf_y sinks taken
        if {$taken >= $leaf_room} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock leaf has room for [$inst getName]"
    }
    [$inst findITerm CLK] connect [$block findNet $best]
    lappend touched $best
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    puts $clock_file "[$inst getName]\t$best\t[format %.1f [expr {$best_distance / 4000.0}]]"
}
close $clock_file
dict for {name leaf} $leaves {
    lassign $leaf leaf_x leaf_y sinks taken
    if {$taken} {
        puts "leaf $name: $sinks sinks and $taken new"
    }
}

# the scan enable of each new flop from the scan flop nearest to it
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists new([$inst getName])]} {
        lappend scan_flops $inst
    }
}
foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [dict get $estimate [$inst getName]] x y
    set nearest ""
    set nearest_distance 0
    foreach flop $scan_flops {
        lassign [centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect [[$nearest findITerm SE] getNet]
    lappend touched [[[$nearest findITerm SE] getNet] getName]
}

# the new flops join a clk chain of the top ahead of the released flop nearest to them, so that
# no chain crosses into apb_clk
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set new_flops {}
set sum_x 0.0
set sum_y 0.0
foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [dict get $estimate [$inst getName]] x y
    lappend new_flops [list $inst [expr {int($x)}] [expr {int($y)}]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]
set next ""
foreach flop $scan_flops {
    if {[clock_port $flop] ne "clk" || [[$flop findITerm SI] getNet] eq "NULL"} continue
    lassign [centre $flop] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$next eq "" || $distance < $next_distance} {
        set next $flop
        set next_distance $distance
    }
}
set previous [[$next findITerm SI] getNet]
set order [snake_order $new_flops]
foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    lappend touched [$previous getName]
    set previous [output_net $inst QN]
}
[$next findITerm SI] disconnect
[$next findITerm SI] connect $previous
puts "[llength $order] new flops stitched ahead of [$next getName]"
set file [open [file join $stage_dir touched.txt] w]
puts $file [join [lsort -unique $touched] \n]
close $file

# only the new cells move: every released cell is locked while they are legalized
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[info exists new([$inst getName])]} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $added {
    lassign [dict get $estimate [$inst getName]] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0.0
foreach inst $added {
    lassign [dict get $estimate [$inst getName]] x y
    lassign [centre $inst] place_x place_y
    set moved [expr {max($moved, abs($place_x - $x) + abs($place_y - $y))}]
}
puts "new cells placed, farthest [format %.1f [expr {$moved / 4000.0}]] um from its estimate"
save_stage
