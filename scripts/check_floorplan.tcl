source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]
set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] .. flow $level.tcl]

# targets of the slice floorplan and scan plan
set target {
    utilization_pct {52.0 56.0}
    aspect {1.40 1.60}
    orientation {0 MY 1 R0 2 MY 3 R0}
    channel_um 10.0
    halo_um 2.0
    chains 4
    chain_limit 1000
    top_layer M6
    m6_share_over_macros 0.334
}

set failures {}
proc fail {what} {
    lappend ::failures $what
    puts "FAIL $what"
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc layer_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [macro_bank [$inst getName]] $inst
        }
    }
    return $found
}

proc check_outline {} {
    global target
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    puts [format "outline: core %.2f x %.2f um, utilization %.1f%%, aspect %.2f" [um [$core dx]] [um [$core dy]] $utilization $aspect]
    lassign [dict get $target utilization_pct] low high
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization %.1f%% outside %s to %s" $utilization $low $high]
    }
    lassign [dict get $target aspect] low high
    if {$aspect < $low || $aspect > $high} {
        fail [format "aspect ratio %.2f outside %s to %s" $aspect $low $high]
    }
}

proc check_macros {} {
    global target
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set found [macros]
    if {[dict size $found] != 4} {
        fail "[dict size $found] macros, not 4"
        return
    }
    set previous ""
    dict for {bank orientation} [dict get $target orientation] {
        set inst [dict get $found $bank]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            fail "bank $bank is [$inst getOrient], not $orientation"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            fail "bank $bank is off the placement grid"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "bank $bank lies outside the core"
        }
        if {$previous eq ""} {
            if {[$box xMin] != [$core xMin]} {
                fail "bank 0 is not flush with the west edge of the core"
            }
        } else {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            set wanted [expr {$bank % 2 ? [dict get $target channel_um] : 0.0}]
            if {abs($gap - $wanted) > 0.06} {
                fail [format "gap before bank %d is %.3f um, not %.1f" $bank $gap $wanted]
            }
        }
        set previous $inst
    }
}

proc check_keepouts {} {
    global target
    set block [ord::get_db_block]
    set halo [expr {round([dict get $target halo_um] * [$block getDbUnitsPerMicron])}]
    set boxes [lmap inst [dict values [macros]] { $inst getBBox }]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $boxes {
            if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
                [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
                if {[incr inside] <= 3} {
                    fail "[$inst getName] lies within [dict get $target halo_um] um of a macro"
                }
            }
        }
    }
    if {$inside > 3} {
        fail "[expr {$inside - 3}] more cells lie within a macro halo"
    }
}

proc check_pins {} {
    global target pins_north pins_south
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top [layer_level [dict get $target top_layer]]
    set centre {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "port $name has no pin"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        if {[$box xMax] != [$die xMax]} {
            fail "port $name is not on the east edge"
        }
        if {[layer_level [[$box getTechLayer] getName]] > $top} {
            fail "port $name lies on [[$box getTechLayer] getName], above [dict get $target top_layer]"
        }
        dict set centre $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![dict exists $centre clk]} {
        fail "no clk pin"
        return
    }
    set clock_y [dict get $centre clk]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {abs($clock_y - $middle) > [[ord::get_db_block] getDbUnitsPerMicron]} {
        fail [format "clk pin at y = %.2f um, not at the middle of the edge" [um $clock_y]]
    }
    dict for {name y} $centre {
        foreach pattern $pins_north {
            if {[string match $pattern $name] && $y <= $clock_y} {
                fail "port $name lies south of clk"
            }
        }
        foreach pattern $pins_south {
            if {[string match $pattern $name] && $y >= $clock_y} {
                fail "port $name lies north of clk"
            }
        }
    }
}

# the port or register behind a clock net, through buffers and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

# scan flops and ports that a net reaches, through the buffers and inverters that repair put in
proc scan_loads {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lassign [scan_loads [$pin getNet]] more more_ports
                    lappend flops {*}$more
                    lappend ports {*}$more_ports
                }
            }
        }
    }
    list $flops $ports
}

proc check_chains {} {
    global target
    set block [ord::get_db_block]
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chained 0
    set seen {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            lassign [scan_loads $net] next ports
            set out [lsearch -inline -glob $ports scan_out*]
            if {$out ne ""} {
                set end $out
                break
            }
            if {[llength $next] != 1} {
                fail "chain $chain reaches [llength $next] scan inputs after $length flops"
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $seen [$flop getName]]} {
                fail "chain $chain meets [$flop getName] twice"
                break
            }
            dict set seen [$flop getName] 1
            set source [clock_source [[$flop findITerm CLK] getNet]]
            if {$source ne "clk"} {
                fail "chain $chain holds [$flop getName], clocked from '$source'"
            }
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            fail "chain $chain ends at '$end'"
        }
        if {$length > [dict get $target chain_limit]} {
            fail "chain $chain holds $length flops, over [dict get $target chain_limit]"
        }
        puts "chain $chain: $length flops"
        incr chained $length
    }
    if {$chain != [dict get $target chains]} {
        fail "$chain chains, not [dict get $target chains]"
    }
    if {$chained != $scan_flops} {
        fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
    }
}

proc check_grid {} {
    global target
    set block [ord::get_db_block]
    set top [layer_level [dict get $target top_layer]]
    set found [macros]
    set low [[[dict get $found 0] getBBox] yMin]
    set high [[[dict get $found 0] getBBox] yMax]
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set pitch [$m6 getPitch]
    set spacing [$m6 getSpacing]
    set blocked 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia] || $layer eq "NULL"} continue
                if {[$layer getRoutingLevel] > $top} {
                    fail "[$net getName] has a wire on [$layer getName]"
                }
                if {$layer eq $m6 && [$box yMax] > $low && [$box yMin] < $high} {
                    set blocked [expr {$blocked + ([$box getDY] + 2 * $spacing) / double($pitch)}]
                }
            }
        }
    }
    set share [expr {$blocked / (($high - $low) / double($pitch))}]
    puts [format "M6 straps over the macro column: %.1f of %d tracks (%.0f%%)" $blocked [expr {($high - $low) / $pitch}] [expr {100 * $share}]]
    if {$share > [dict get $target m6_share_over_macros]} {
        fail [format "M6 straps take %.0f%% of the tracks over the macros" [expr {100 * $share}]]
    }
}

proc check_settings {} {
    global target signal_layers pin_layer scan_chains scan_chain_limit macro_halo macro_column tap_distance
    set top [layer_level [dict get $target top_layer]]
    lassign [split $signal_layers -] lowest highest
    if {[layer_level $highest] > $top} {
        fail "signal layers $signal_layers reach above [dict get $target top_layer]"
    }
    if {[layer_level $pin_layer] > $top} {
        fail "pins on $pin_layer, above [dict get $target top_layer]"
    }
    if {$scan_chains != [dict get $target chains]} {
        fail "the flow stitches $scan_chains chains"
    }
    if {$scan_chain_limit > [dict get $target chain_limit]} {
        fail "the flow allows chains of $scan_chain_limit flops"
    }
    if {$macro_halo < [dict get $target halo_um]} {
        fail "macro halo $macro_halo um"
    }
    if {$tap_distance > 30} {
        fail "tap distance $tap_distance um, over the kit's 30 um"
    }
    foreach {bank orientation space} $macro_column {
        if {[dict get $target orientation $bank] ne $orientation} {
            fail "the flow turns bank $bank $orientation"
        }
    }
}

proc check_floorplan {} {
    set ::failures {}
    check_settings
    check_outline
    check_macros
    check_keepouts
    check_pins
    check_chains
    check_grid
    return [llength $::failures]
}

proc load_layout {def} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def
}

if {![info exists ::check_floorplan_library]} {
    load_layout $::env(DEF)
    if {[check_floorplan]} {
        puts "check_floorplan: [llength $failures] faults in $::env(DEF)"
        exit 1
    }
    puts "check_floorplan: $::env(DEF) meets the floorplan and scan targets"
}
