# names as the RTL gives them, without the netlist's escapes
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# the pins of a slice bus, as ITerms in bit order
proc slice_pins {slice bus} {
    set pins {}
    foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
        if {[regexp "^$bus\\\[(\\d+)\\\]$" [[$iterm getMTerm] getName] -> bit]} {
            lappend pins [list $bit $iterm]
        }
    }
    lmap pair [lsort -integer -index 0 $pins] { lindex $pair 1 }
}

# the flop behind each input pin, through inverters and buffers, or on each output pin
proc slice_registers {slice bus} {
    set names {}
    foreach iterm [slice_pins $slice $bus] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            while {$driver ne "" && [is_buffer [$driver getInst]]} {
                set driver [net_driver [[lindex [input_iterms [$driver getInst]] 0] getNet]]
            }
            if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
                error "$slice/[[$iterm getMTerm] getName] comes from no flop"
            }
            lappend names [plain_name [$driver getInst]]
        } else {
            set found {}
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                    lappend found [plain_name [$load getInst]]
                }
            }
            if {[llength $found] != 1} {
                error "$slice/[[$iterm getMTerm] getName] loads [llength $found] flops"
            }
            lappend names {*}$found
        }
    }
    return $names
}

# a flop with the cell that drives its D pin alone and the inverters and buffers between it
# and the slice
proc register_cells {name} {
    set block [ord::get_db_block]
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "no flop $name"
    }
    set cells [list $flop]
    set data [[$flop findITerm D] getNet]
    set driver [net_driver $data]
    if {$driver ne "" && [llength [$data getITerms]] == 2} {
        set inst [$driver getInst]
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend cells $next
        set net "NULL"
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $cells
}

proc group_box {name box cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
    puts [format "%s: %d cells in %.2f %.2f %.2f %.2f" $name [llength $cells] {*}$box]
}

# the box beside the pins of one bus on the slice's spine edge
proc row_group {name slice bus registers} {
    global west_slices row_box_gap row_box_width row_box_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set low ""
    set high ""
    foreach iterm [slice_pins $slice $bus] {
        set box [$iterm getBBox]
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    set outline [[$block findInst $slice] getBBox]
    if {$slice in $west_slices} {
        set x0 [expr {[$outline xMax] / double($dbu) + $row_box_gap}]
        set x1 [expr {$x0 + $row_box_width}]
    } else {
        set x1 [expr {[$outline xMin] / double($dbu) - $row_box_gap}]
        set x0 [expr {$x1 - $row_box_width}]
    }
    set y0 [expr {$low / double($dbu) - $row_box_reach}]
    set y1 [expr {$high / double($dbu) + $row_box_reach}]
    set cells {}
    foreach register $registers {
        lappend cells {*}[register_cells $register]
    }
    group_box $name [list $x0 $y0 $x1 $y1] $cells
}

proc registers_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "no flop matches $pattern"
    }
    return $found
}

proc end_group {name box registers} {
    group_box $name $box $registers
}
