source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir .. revision2 settings.tcl]

load_stage scan_swap
set_routing_layers -signal $signal_layers

# scan_en and test_mode are constant in func and bist and have the 10 ns clock in shift, so
# their setup at the functional period is dropped from the start. The cts stage times shift.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# each slice's adv flop, and the inverter that follows its QN, start beside the slice's adv pin on
# legal sites. The flop stays there untouched. The inverter is left free for repair to size, because
# the pin carries the slice's root clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc occupied {x0 y0 x1 y1} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

foreach slice [concat $west_slices $east_slices] {
    set pin [[$block findInst $slice] findITerm adv]
    set chain [list [driver $pin]]
    while {![[[lindex $chain end] getMaster] isSequential]} {
        set input {}
        foreach iterm [[lindex $chain end] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend input $iterm
            }
        }
        if {[llength $input] != 1} {
            error "adv of $slice: [[lindex $chain end] getName] is neither a flop nor a single-input cell"
        }
        lappend chain [driver [lindex $input 0]]
    }
    set width 0
    foreach inst $chain {
        incr width [[$inst getMaster] getWidth]
    }

    # row of the pin, first free sites outward from the pin
    set box [$pin getBBox]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $row_height}]
    set y [expr {$row * $row_height}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    set clearance [expr {round(($slice_halo + $adv_gap) * $dbu)}]
    if {$slice in $west_slices} {
        set x [expr {(([$box xMax] + $clearance + $site_width - 1) / $site_width) * $site_width}]
        set step $site_width
    } else {
        set x [expr {(([$box xMin] - $clearance) / $site_width) * $site_width - $width}]
        set step [expr {-$site_width}]
        set chain [lreverse $chain]
    }
    while {[occupied $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
        incr x $step
    }

    puts "$slice/adv: [lmap inst $chain { $inst getName }] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
    foreach inst $chain {
        $inst setLocationOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {[[$inst getMaster] isSequential]} {
            $inst setPlacementStatus FIRM
            set_dont_touch [$inst getName]
        }
    }
}

# timing weights the nets, but the netlist is left as it is: the repeater stage plans the buses
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -random_seed $place_seed

estimate_parasitics -placement
report_stage
save_stage
