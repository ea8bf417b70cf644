source [file join [file dirname [file normalize [info script]]] .. top scan_swap.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir .. revision rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# bit widths of the RTL
set package [read [open [file join $top_dir .. .. rtl tcf_pkg.sv]]]
foreach name {HEADER_BITS LANE_IN_BITS LANE_OUT_BITS} {
    if {![regexp "parameter int $name = (\\d+);" $package -> value]} {
        error "no $name in the RTL package"
    }
    set bits($name) $value
}

# row groups: each slice's T1 lane bits beside its lane_in pins and its T2 merge bits beside
# its lane_out pins
set slices [concat $west_slices $east_slices]
foreach slice $slices {
    set index [string index $slice end]
    set lanes {}
    for {set bit 0} {$bit < $bits(LANE_IN_BITS)} {incr bit} {
        lappend lanes [format $lane_register [expr {$index * $bits(LANE_IN_BITS) + $bit}]]
    }
    set merges {}
    for {set bit 0} {$bit < $bits(LANE_OUT_BITS)} {incr bit} {
        lappend merges [format $merge_register [expr {$bits(HEADER_BITS) + $index * $bits(LANE_OUT_BITS) + $bit}]]
    }
    set traced_lanes [slice_registers $slice $lane_in_pins]
    set traced_merges [slice_registers $slice $lane_out_pins]
    if {[lsort $traced_lanes] ne [lsort $lanes]} {
        error "$slice: the flops behind $lane_in_pins are not lanes [expr {$index * $bits(LANE_IN_BITS)}] on"
    }
    if {[lsort $traced_merges] ne [lsort $merges]} {
        error "$slice: the flops on $lane_out_pins are not the slice's merge bits"
    }
    row_group ${slice}_lane_in $slice $lane_in_pins $lanes
    row_group ${slice}_lane_out $slice $lane_out_pins $merges
}

# T0 at the north end, the shared T2 bits and T3 at the south end, across the spine
set spine_x0 [expr {[[[$block findInst [lindex $west_slices 0]] getBBox] xMax] / double($dbu)}]
set spine_x1 [expr {[[[$block findInst [lindex $east_slices 0]] getBBox] xMin] / double($dbu)}]
set spine_x0 [expr {$spine_x0 + $row_box_gap + $row_box_width}]
set spine_x1 [expr {$spine_x1 - $row_box_gap - $row_box_width}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set north {}
foreach pattern $north_registers {
    foreach inst [registers_matching $pattern] {
        lappend north {*}[register_cells [plain_name $inst]]
    }
}
set south {}
foreach pattern $south_registers {
    foreach inst [registers_matching $pattern] {
        lappend south {*}[register_cells [plain_name $inst]]
    }
}
for {set bit 0} {$bit < $merge_shared_bits} {incr bit} {
    lappend south {*}[register_cells [format $merge_register $bit]]
}
end_group north_end [list $spine_x0 [expr {$core_y1 - $end_box_height}] $spine_x1 $core_y1] $north
end_group south_end [list $spine_x0 $core_y0 $spine_x1 [expr {$core_y0 + $end_box_height}]] $south

# spare cells, with their flops left free for the tree
source [file join $top_dir .. revision spares.tcl]
set clk_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
dict for {cluster offset} $spare_clusters {
    if {$cluster eq "north"} {
        set y1 [expr {$core_y1 - $offset}]
        set y0 [expr {$y1 - $spare_cluster_height}]
    } else {
        set y0 [expr {$core_y0 + $offset}]
        set y1 [expr {$y0 + $spare_cluster_height}]
    }
    place_spares $cluster [list $spine_x0 $y0 $spine_x1 $y1]
}

report_design_area
save_stage
