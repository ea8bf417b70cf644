# the spare cells of one cluster in an even mix, every tie_fanout of them behind one tie cell
proc spare_list {} {
    global spare_cells spare_flops spare_flop spare_free_ties
    set counts {}
    foreach {name count} $spare_cells {
        lappend counts ${name}_ASAP7_75t_L $count
    }
    lappend counts $spare_flop $spare_flops {*}$spare_free_ties
    set keyed {}
    foreach {master count} $counts {
        for {set index 0} {$index < $count} {incr index} {
            lappend keyed [list [expr {($index + 0.5) / $count}] $master]
        }
    }
    lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }
}

proc input_mterms {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# rows of the box, every row_step-th, and the fixed cells in them
proc spare_rows {box} {
    global spare_row_step
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $y0 && [$bounds yMax] <= $y1 && [$bounds xMin] <= $x0 && [$bounds xMax] >= $x1} {
            lappend rows [list [$bounds yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set chosen {}
    for {set index 0} {$index < [llength $rows]} {incr index $spare_row_step} {
        lappend chosen [lindex $rows $index 1]
    }
    return $chosen
}

proc blocked_spans {box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set bounds [$inst getBBox]
        if {[$bounds xMax] > $x0 && [$bounds xMin] < $x1 && [$bounds yMax] > $y0 && [$bounds yMin] < $y1} {
            lappend spans [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        }
    }
    return $spans
}

proc place_spares {cluster box} {
    global spare_prefix spare_tie spare_tie_fanout spare_flop clk_net scan_enable
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1

    # every tie_fanout cells of the mix follow a tie cell that drives all their inputs
    set order {}
    set since_tie $spare_tie_fanout
    foreach master [spare_list] {
        if {[string match TIE* $master]} {
            lappend order [list free $master]
            continue
        }
        if {$since_tie == $spare_tie_fanout} {
            lappend order [list tie $spare_tie]
            set since_tie 0
        }
        lappend order [list cell $master]
        incr since_tie
    }

    set rows [spare_rows $box]
    set spans [blocked_spans $box]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set width 0
    foreach item $order {
        incr width [[$db findMaster [lindex $item 1]] getWidth]
    }
    set room [expr {[llength $rows] * ($x1 - $x0) - $width}]
    set gap [expr {max(0, ($room / [llength $order]) / $site_width - 1) * $site_width}]
    puts [format "spares %s: %d cells over %d rows, %.3f um apart" $cluster [llength $order] [llength $rows] [expr {$gap / double($dbu)}]]

    set row_index 0
    set row [lindex $rows 0]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set counters {cell 0 tie 0 free 0}
    set tie_net ""
    set tie_nets {}
    set flops 0
    foreach item $order {
        lassign $item kind master_name
        set master [$db findMaster $master_name]
        set cell_width [$master getWidth]

        # next free sites, on this row or the next
        while {1} {
            set y [[$row getBBox] yMin]
            set top [[$row getBBox] yMax]
            set moved 0
            foreach span $spans {
                lassign $span sx0 sy0 sx1 sy1
                if {$sy1 > $y && $sy0 < $top && $sx1 > $x && $sx0 < $x + $cell_width} {
                    set x [expr {$origin + (($sx1 - $origin + $site_width - 1) / $site_width) * $site_width}]
                    set moved 1
                }
            }
            if {!$moved && $x + $cell_width <= $x1} break
            if {$x + $cell_width > $x1} {
                incr row_index
                if {$row_index >= [llength $rows]} {
                    error "spares $cluster: no room left in [format {%.2f %.2f %.2f %.2f} {*}$box]"
                }
                set row [lindex $rows $row_index]
                set origin [[$row getBBox] xMin]
                set x [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
            }
        }

        set number [dict get $counters $kind]
        dict incr counters $kind
        switch $kind {
            tie { set name [format "%s_%s_tie_%03d" $spare_prefix $cluster $number] }
            free { set name [format "%s_%s_free_tie_%02d" $spare_prefix $cluster $number] }
            default { set name [format "%s_%s_%04d" $spare_prefix $cluster $number] }
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spans [list $x $y [expr {$x + $cell_width}] $top]
        set x [expr {$x + $cell_width + $gap}]

        # a tie drives the next cells' inputs; a flop keeps its clock, scan enable and scan input
        if {$kind eq "tie"} {
            set tie_net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm L] connect $tie_net
            lappend tie_nets $tie_net
            $inst setDoNotTouch 1
        } elseif {$kind eq "free"} {
            $inst setDoNotTouch 1
        } elseif {$master_name eq $spare_flop} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clk_net
            [$inst findITerm SE] connect $scan_enable
            incr flops
        } else {
            foreach pin [input_mterms $master] {
                [$inst findITerm $pin] connect $tie_net
            }
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    puts "spares $cluster: [dict get $counters cell] cells ($flops flops), [dict get $counters tie] ties, [dict get $counters free] free ties, last row [expr {$row_index + 1}] of [llength $rows]"
}
