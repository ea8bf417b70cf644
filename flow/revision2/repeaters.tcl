source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir .. revision rows.tcl]

load_stage scan_stitch
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_cell]
set repeater_width [expr {[$master getWidth] / double($dbu)}]

# the spine between the row boxes, where the trunks run
set west_edge [expr {[[[$block findInst [lindex $west_slices 0]] getBBox] xMax] / double($dbu) + $row_box_gap + $row_box_width}]
set east_edge [expr {[[[$block findInst [lindex $east_slices 0]] getBBox] xMin] / double($dbu) - $row_box_gap - $row_box_width}]

# the slice row that holds a height, as level 0 (north) to 3 (south)
set levels {}
foreach slice $west_slices {
    set box [[$block findInst $slice] getBBox]
    lappend levels [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc level {y} {
    set best 0
    set index 0
    foreach centre $::levels {
        if {abs($y - $centre) < abs($y - [lindex $::levels $best])} {
            set best $index
        }
        incr index
    }
    return $best
}

proc point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# every signal net of the spine but clocks, test controls, ties and ports, and nets with more
# loads than a trunk serves; the kind says which bus a net belongs to
set row_cells {}
foreach group [$block getGroups] {
    if {[regexp {_lane_(in|out)$} [$group getName]]} {
        foreach inst [$group getInsts] {
            dict set row_cells [$inst getName] [$group getName]
        }
    }
}
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set candidates [$net getName] $net
    }
}

# a dont-touch load, such as an adv flop beside its slice, is released while it moves
proc reconnect {iterm net} {
    if {[string match *dbBTerm* $iterm]} {
        $iterm disconnect
        $iterm connect $net
        return
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc bus_kind {net driver loads} {
    global row_cells slice_master
    if {[string match *dbBTerm* $driver]} {
        return "port in"
    }
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            return "port out"
        }
    }
    set from [$driver getInst]
    if {[dict exists $row_cells [$from getName]]} {
        return "row out"
    }
    foreach load $loads {
        if {[dict exists $row_cells [[$load getInst] getName]]} {
            return "row in"
        }
    }
    foreach load $loads {
        if {[[[$load getInst] getMaster] getName] eq $slice_master} {
            return "slice in"
        }
    }
    return "other"
}

set planned {}
set repeaters 0
set skipped {}
set count 0
# the nets between a data port and a slice, which cross most of the die, take repeaters too, the
# port standing for the driver or a load; the port buffers come later, at the pins
proc slice_on_net {net} {
    global slice_master
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
            return 1
        }
    }
    return 0
}

dict for {name net} $candidates {
    set ports [$net getBTerms]
    if {[llength $ports] > 1 || [$net isDoNotTouch]} continue
    if {[llength $ports] && [[lindex $ports 0] getName] in $repeater_skipped_ports} continue
    if {$name in {scan_en test_mode}} continue
    set loads {}
    if {[llength $ports] && [[lindex $ports 0] getIoType] eq "INPUT"} {
        set driver [lindex $ports 0]
    } else {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set driver_master [[$driver getInst] getMaster]
        if {[string match ICG* [$driver_master getName]]} continue
        set loads $ports
    }
    set clocked 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK clk}} {
            set clocked 1
        }
        if {$pin ne "SI"} {
            lappend loads $iterm
        }
    }
    if {$clocked || [llength $loads] == 0} continue
    if {[llength $ports] && ![slice_on_net $net]} continue
    if {[llength $loads] > $repeater_max_loads} {
        lappend skipped "$name [llength $loads]"
        continue
    }

    # loads by slice row, each row's loads served from a tap at their centre in the gap
    set start [point $driver]
    set by_level {}
    foreach load $loads {
        dict lappend by_level [level [lindex [point $load] 1]] $load
    }
    set taps {}
    dict for {row pins} $by_level {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [point $pin] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set x [expr {min(max($x / [llength $pins], $west_edge), $east_edge)}]
        set y [expr {$y / [llength $pins]}]
        set side [expr {$y >= [lindex $start 1] ? "north" : "south"}]
        lappend taps [list $side [distance $start [list $x $y]] $x $y $pins]
    }

    # a trunk each way, nearest tap first; a tap within reach of the last stage takes none. The
    # first repeater of a hop stands at its start, so that no small driver sees a long wire, but
    # at an input the port's own buffer takes that place.
    set kind [bus_kind $net $driver $loads]
    set added 0
    foreach side {north south} {
        set trunk [lsort -real -index 1 [lsearch -all -inline -index 0 $taps $side]]
        if {[llength $trunk] == 0} continue
        set remaining {}
        foreach tap $trunk {
            lappend remaining {*}[lindex $tap 4]
        }
        set here $start
        set current $net
        foreach tap $trunk {
            lassign $tap - - x y pins
            set gap [distance $here [list $x $y]]
            if {$gap > $repeater_reach} {
                set stages [expr {int(ceil($gap / $repeater_spacing))}]
                lassign $here x0 y0
                for {set stage 0} {$stage < $stages} {incr stage} {
                    if {$stage == 0 && $here eq $start && [string match *dbBTerm* $driver]} continue
                    set fraction [expr {double($stage) / $stages}]
                    set bx [expr {min(max($x0 + $fraction * ($x - $x0), $west_edge), $east_edge - $repeater_width)}]
                    set by [expr {$y0 + $fraction * ($y - $y0)}]
                    set buffer [odb::dbInst_create $block $master [format "%s_%d" $repeater_prefix $count]]
                    set output [odb::dbNet_create $block [format "%s_net_%d" $repeater_prefix $count]]
                    incr count
                    incr added
                    [$buffer findITerm A] connect $current
                    [$buffer findITerm Y] connect $output
                    foreach pin $remaining {
                        reconnect $pin $output
                    }
                    $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
                    $buffer setPlacementStatus PLACED
                    $buffer setDoNotTouch 1
                    if {$current ne $net} {
                        $current setDoNotTouch 1
                    }
                    set current $output
                }
                set here [list $x $y]
            }
            foreach pin $pins {
                set remaining [lsearch -all -inline -not -exact $remaining $pin]
            }
        }
    }
    if {$added} {
        lappend planned [list $name $kind $added]
        incr repeaters $added
    }
}

# the plan, one line a net
set reports [file join $stage_dir reports]
file mkdir $reports
set channel [open [file join $reports repeaters.txt] w]
set totals {}
foreach item $planned {
    lassign $item name kind added
    puts $channel "$name\t$kind\t$added"
    dict incr totals $kind $added
}
close $channel
dict for {kind added} $totals {
    puts "planned repeaters, $kind: $added"
}
puts "planned repeaters: $repeaters on [llength $planned] nets, [llength $skipped] nets left to repair for fanout"

estimate_parasitics -placement
report_stage
save_stage
