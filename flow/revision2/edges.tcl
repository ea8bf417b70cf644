# Drivers whose edge at a load comes near the crosstalk cure's limit are sized up before the
# route stage's repair, which would otherwise buffer the net. The limit falls with the net's
# length, as the repair keeps more in hand on long wires.
proc next_size {master} {
    global edge_sizes
    if {![regexp {^([A-Z]+)x(\w+?)_(ASAP7_75t_\w+)$} $master -> family size flavour]} {
        return ""
    }
    if {![dict exists $edge_sizes $family]} {
        return ""
    }
    set sizes [dict get $edge_sizes $family]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return ${family}x[lindex $sizes $index+1]_$flavour
}

proc net_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc sharpen_edges {} {
    global edge_limit edge_slope
    set sized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2} continue
        set driver ""
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[$iterm getMTerm] getName] in {CLK clk}} {
                    set clocked 1
                }
            }
        }
        if {$driver eq "" || $clocked || [llength $loads] == 0} continue
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} continue
        set bigger [next_size [[$inst getMaster] getName]]
        if {$bigger eq ""} continue
        set worst 0.0
        foreach load $loads {
            set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        set limit [expr {$edge_limit - $edge_slope * [net_length $net]}]
        if {$worst > $limit} {
            replace_cell [$inst getName] $bigger
            incr sized
        }
    }
    puts "drivers sized up for sharper edges: $sized"
    return $sized
}

# the design repair cures edges, which needs no SLVT, so its buffers and inverters come from
# the other flavours
proc repair_edges {args} {
    global dont_use_cells
    set fast {}
    foreach cell [get_lib_cells *] {
        if {[regexp {^(BUF|INV)\w*_ASAP7_75t_SL$} [get_name $cell]]} {
            lappend fast $cell
        }
    }
    set_dont_use $fast
    repair_design {*}$args
    unset_dont_use $fast
    set_dont_use $dont_use_cells
}
