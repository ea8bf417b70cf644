set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow cells.tcl]
source [file join $script_dir .. flow top tcf.tcl]
source [file join $script_dir .. flow revision settings.tcl]

# bit widths of the RTL
set channel [open [file join $script_dir .. rtl tcf_pkg.sv]]
set package [read $channel]
close $channel
foreach name {HEADER_BITS LANE_IN_BITS LANE_OUT_BITS} {
    if {![regexp "parameter int $name = (\\d+);" $package -> value]} {
        error "no $name in rtl/tcf_pkg.sv"
    }
    set bits($name) $value
}

set failures {}
proc fail {what} {
    lappend ::failures $what
    puts "FAIL $what"
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# instances by the RTL's names, without the DEF's escapes
proc instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [string map {\\ ""} [$inst getName]] $inst
    }
    return $found
}

# only LEFs are read, so flops are known by their cell names
proc is_flop {inst} {
    regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# how far each instance reaches out of a box, and the worst of them
proc outside {insts box} {
    lassign $box x0 y0 x1 y1
    set count 0
    set worst 0
    set worst_name ""
    foreach inst $insts {
        set bounds [$inst getBBox]
        set out [expr {max(0, $x0 - [$bounds xMin], [$bounds xMax] - $x1, $y0 - [$bounds yMin], [$bounds yMax] - $y1)}]
        if {$out > 0} {
            incr count
        }
        if {$out > $worst} {
            set worst $out
            set worst_name [string map {\\ ""} [$inst getName]]
        }
    }
    list $count $worst $worst_name
}

proc report_outside {label insts box what} {
    lassign [outside $insts $box] count worst name
    puts [format "%s: %d %s, worst %.2f um outside" $label [llength $insts] $what [um $worst]]
    if {$count} {
        fail [format "%s: %d of %d %s outside the box, worst %s %.2f um out" $label $count [llength $insts] $what $name [um $worst]]
    }
}

# the spine between the row boxes, and the core's north and south ends
proc spine {} {
    global west_slices east_slices row_box_gap row_box_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set reach [dbu [expr {$row_box_gap + $row_box_width}]]
    set x0 [expr {[[[$block findInst [lindex $west_slices 0]] getBBox] xMax] + $reach}]
    set x1 [expr {[[[$block findInst [lindex $east_slices 0]] getBBox] xMin] - $reach}]
    list $x0 [$core yMin] $x1 [$core yMax]
}

# the gap between the slice columns, less the slices' halo
proc gap {} {
    global west_slices east_slices slice_halo
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [expr {[[[$block findInst [lindex $west_slices 0]] getBBox] xMax] + [dbu $slice_halo]}]
    set x1 [expr {[[[$block findInst [lindex $east_slices 0]] getBBox] xMin] - [dbu $slice_halo]}]
    list $x0 [$core yMin] $x1 [$core yMax]
}

proc over_slice {inst} {
    global west_slices east_slices slice_halo
    set block [ord::get_db_block]
    set halo [dbu $slice_halo]
    set bounds [$inst getBBox]
    foreach slice [concat $west_slices $east_slices] {
        set box [[$block findInst $slice] getBBox]
        if {[$bounds xMax] > [$box xMin] - $halo && [$bounds xMin] < [$box xMax] + $halo
                && [$bounds yMax] > [$box yMin] - $halo && [$bounds yMin] < [$box yMax] + $halo} {
            return 1
        }
    }
    return 0
}

proc check_rows {found} {
    global west_slices east_slices bits lane_register merge_register lane_in_pins lane_out_pins
    global row_box_gap row_box_width row_box_reach
    set block [ord::get_db_block]
    set reach [dbu $row_box_reach]
    set width [dbu [expr {$row_box_gap + $row_box_width}]]
    foreach slice [concat $west_slices $east_slices] {
        set index [regsub {^\D*} $slice ""]
        set outline [[$block findInst $slice] getBBox]
        set groups [list \
            $lane_in_pins $lane_register [expr {$index * $bits(LANE_IN_BITS)}] $bits(LANE_IN_BITS) \
            $lane_out_pins $merge_register [expr {$bits(HEADER_BITS) + $index * $bits(LANE_OUT_BITS)}] $bits(LANE_OUT_BITS)]
        foreach {bus pattern first count} $groups {
            set label "$slice $bus"

            # span of the bus pins
            set low ""
            set high ""
            foreach iterm [[$block findInst $slice] getITerms] {
                if {![regexp "^$bus\\\[\\d+\\\]$" [[$iterm getMTerm] getName]]} continue
                set box [$iterm getBBox]
                set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
                set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
            }
            if {$low eq ""} {
                fail "$label: $slice has no $bus pins"
                continue
            }

            set flops {}
            set missing {}
            for {set bit $first} {$bit < $first + $count} {incr bit} {
                set name [format $pattern $bit]
                if {[dict exists $found $name] && [is_flop [dict get $found $name]]} {
                    lappend flops [dict get $found $name]
                } else {
                    lappend missing $name
                }
            }
            if {[llength $missing]} {
                fail "$label: [llength $missing] of $count flops missing, first [lindex $missing 0]"
            }

            # the channel beside the slice's spine edge, in the slice's row
            if {$slice in $west_slices} {
                set edge [$outline xMax]
                set box [list $edge [expr {$low - $reach}] [expr {$edge + $width}] [expr {$high + $reach}]]
            } else {
                set edge [$outline xMin]
                set box [list [expr {$edge - $width}] [expr {$low - $reach}] $edge [expr {$high + $reach}]]
            }
            set far 0
            set past 0
            foreach flop $flops {
                set bounds [$flop getBBox]
                set far [expr {max($far, abs([$bounds xMin] - $edge), abs([$bounds xMax] - $edge))}]
                set past [expr {max($past, $low - [$bounds yMin], [$bounds yMax] - $high)}]
            }
            lassign [outside $flops $box] out worst name
            puts [format "%s: %d flops, up to %.2f um from the slice edge and %.2f um past the pins, worst %.2f um outside" \
                $label [llength $flops] [um $far] [um $past] [um $worst]]
            if {$out} {
                fail [format "%s: %d of %d flops outside the row box, worst %s %.2f um out" $label $out [llength $flops] $name [um $worst]]
            }
        }
    }
}

proc check_ends {found} {
    global north_registers south_registers merge_register merge_shared_bits end_box_height
    lassign [spine] x0 y0 x1 y1
    set height [dbu $end_box_height]
    set ends [list \
        north $north_registers [list $x0 [expr {$y1 - $height}] $x1 $y1] \
        south $south_registers [list $x0 $y0 $x1 [expr {$y0 + $height}]]]
    foreach {end patterns box} $ends {
        set flops {}
        foreach pattern $patterns {
            set matched 0
            dict for {name inst} $found {
                if {[string match $pattern $name] && [is_flop $inst]} {
                    lappend flops $inst
                    incr matched
                }
            }
            if {!$matched} {
                fail "$end box: no flop matches $pattern"
            }
        }
        if {$end eq "south"} {
            for {set bit 0} {$bit < $merge_shared_bits} {incr bit} {
                set name [format $merge_register $bit]
                if {[dict exists $found $name]} {
                    lappend flops [dict get $found $name]
                } else {
                    fail "south box: no flop $name"
                }
            }
        }
        report_outside "$end box" [lsort -unique $flops] $box flops
    }
}

# spare cells by class, as the mix in the settings gives them
proc spare_class {master} {
    switch -regexp -- $master {
        {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} { return flops }
        {^TIE} { return ties }
        {^INV} { return inverters }
        {^BUF} { return buffers }
        default { return gates }
    }
}

proc check_spares {found} {
    global spare_prefix spare_clusters spare_cluster_height spare_cells spare_flops spare_flop spare_free_ties spare_tie_fanout
    lassign [spine] x0 y0 x1 y1
    set height [dbu $spare_cluster_height]

    # one tie for every tie_fanout cells, and the free ties
    set wanted [dict create flops 0 inverters 0 gates 0 buffers 0 ties 0]
    foreach {name count} [concat $spare_cells $spare_flop $spare_flops] {
        dict incr wanted [spare_class $name] $count
    }
    set tied [tcl::mathop::+ {*}[dict values $wanted]]
    dict incr wanted ties [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    foreach {name count} $spare_free_ties {
        dict incr wanted ties $count
    }

    dict for {cluster offset} $spare_clusters {
        set label ${spare_prefix}_$cluster
        if {$cluster eq "north"} {
            set box [list $x0 [expr {$y1 - [dbu $offset] - $height}] $x1 [expr {$y1 - [dbu $offset]}]]
        } else {
            set box [list $x0 [expr {$y0 + [dbu $offset]}] $x1 [expr {$y0 + [dbu $offset] + $height}]]
        }
        set cells {}
        set counts [dict map {class count} $wanted { expr 0 }]
        dict for {name inst} $found {
            if {[string match ${label}_* $name]} {
                lappend cells $inst
                dict incr counts [spare_class [[$inst getMaster] getName]]
            }
        }
        report_outside $label $cells $box cells
        puts "$label mix: [join [lmap class [dict keys $wanted] { format {%s %d of %d} $class [dict get $counts $class] [dict get $wanted $class] }] {, }]"
        dict for {class count} $wanted {
            if {[dict get $counts $class] != $count} {
                fail "$label: [dict get $counts $class] $class, not $count"
            }
        }
    }
}

proc check_repeaters {found} {
    global repeater_prefix repeater_cell
    set repeaters {}
    set other_cells 0
    dict for {name inst} $found {
        if {[regexp "^${repeater_prefix}_\\d+$" $name]} {
            lappend repeaters $inst
            if {[[$inst getMaster] getName] ne $repeater_cell} {
                incr other_cells
            }
        }
    }
    if {![llength $repeaters]} {
        fail "repeaters: no ${repeater_prefix}_* cell"
        return
    }
    if {$other_cells} {
        fail "repeaters: $other_cells of [llength $repeaters] are not $repeater_cell"
    }
    # a repeater that legalisation pushed out of the gap must stand in a channel between slice
    # rows, clear of every slice and its halo
    lassign [outside $repeaters [gap]] count worst name
    puts [format "repeaters between the slice columns: %d of %d cells, worst %.2f um out" \
        [expr {[llength $repeaters] - $count}] [llength $repeaters] [um $worst]]
    set over 0
    foreach inst $repeaters {
        if {[over_slice $inst]} {
            incr over
            fail "repeaters: [string map {\\ {}} [$inst getName]] stands over a slice or its halo"
        }
    }
    puts "repeaters over a slice or its halo: $over"

    # wire length of the driven nets by layer, from the path points
    set lengths {}
    set nets 0
    foreach inst $repeaters {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
        incr nets
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set segment [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            set point [odb::dbWirePath_point_get $path]
            set x [$point getX]
            set y [$point getY]
            while {[$paths getNextShape $segment]} {
                set point [odb::dbWirePathShape_point_get $segment]
                if {![[odb::dbWirePathShape_shape_get $segment] isVia]} {
                    set layer [[odb::dbWirePathShape_layer_get $segment] getName]
                    dict incr lengths $layer [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
                }
                set x [$point getX]
                set y [$point getY]
            }
        }
    }
    if {!$nets} {
        puts "repeater nets: not routed"
        return
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set shares {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        lappend shares [format "%s %.1f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
    }
    set vertical 0
    foreach layer {M5 M7} {
        if {[dict exists $lengths $layer]} {
            incr vertical [dict get $lengths $layer]
        }
    }
    puts [format "repeater nets: %d of %d routed, %.1f um, %s, M5 and M7 %.1f%%" \
        $nets [llength $repeaters] [um $total] [join $shares {, }] [expr {100.0 * $vertical / $total}]]
}

proc check_settings {} {
    global signal_layers pin_layer
    set highest [lindex [split $signal_layers -] end]
    puts "signal layers: $signal_layers, top $highest"
    if {$highest ne "M7"} {
        fail "signal layers $signal_layers top at $highest, not M7"
    }

    set pins 0
    set elsewhere 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr pins
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    incr elsewhere
                }
            }
        }
    }
    puts "pin layer: $pin_layer, [expr {$pins - $elsewhere}] of $pins signal pin shapes on it"
    if {$pin_layer ne "M5"} {
        fail "pin layer $pin_layer, not M5"
    }
    if {$elsewhere} {
        fail "$elsewhere signal pin shapes off $pin_layer"
    }
}

proc check_revision_floorplan {} {
    set ::failures {}
    set found [instances]
    check_rows $found
    check_ends $found
    check_spares $found
    check_repeaters $found
    check_settings
    return [llength $::failures]
}

proc load_layout {def} {
    global tech_lef cell_lefs script_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {[info exists ::env(VIEW_DIR)]} {
        read_lef [file join $::env(VIEW_DIR) tcf_slice.lef]
    } else {
        read_lef [file join $script_dir .. build tcf_slice views tcf_slice.lef]
    }
    read_def $def
}

if {![info exists ::check_revision_library]} {
    load_layout $::env(DEF)
    if {[check_revision_floorplan]} {
        puts "check_revision_floorplan: [llength $failures] failures in $::env(DEF)"
        exit 1
    }
    puts "check_revision_floorplan: $::env(DEF) holds to the revision floorplan"
}
