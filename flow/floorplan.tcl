source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(NETLIST)
link_design $level
load_constraints

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die [list 0 0 $die_width $die_height]
set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        dict set macros [macro_bank [$inst getName]] $inst
    }
}
if {[dict size $macros] != 4} {
    error "expected four $macro_master instances, found [dict size $macros]"
}

set macro_height [expr {[[[dict get $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_width [expr {[[[dict get $macros 0] getMaster] getWidth] / double($dbu)}]
set rows_free [expr {int(($core_height - $macro_height) / $row_height / 2)}]
set macro_y [expr {$core_margin + $rows_free * $row_height}]

# the macros' M4 pins must lie on the M4 tracks, or the router finds no access to them
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_box [[[[dict get $macros 0] getMaster] findMTerm clk] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
while {(round($macro_y * $dbu) + $pin_offset - $m4_origin) % $m4_pitch} {
    incr rows_free
    set macro_y [expr {$core_margin + $rows_free * $row_height}]
}
set x $core_margin
foreach {bank orientation space} $macro_column {
    set x [expr {ceil(($x + $space) / $site_width - 1e-6) * $site_width}]
    set inst [dict get $macros $bank]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
}
puts "macro column ends at x = [format %.3f $x] um"

# rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# stock tapcell leaves row pieces under 14 um beside a macro bare, as in the bank channels:
# each row still without a tap or end cap gets one at its west end
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] tap_x tap_y
        dict lappend tapped $tap_y $tap_x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach tap_x [dict get $tapped [$box yMin]] {
            if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_channel_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
}
puts "added $added taps in short rows"

# spine pins on the east edge
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}
proc place_column {names top bottom} {
    global die_width pin_layer
    set step [expr {($top - $bottom) / max(1, [llength $names] - 1)}]
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}
set middle [expr {$die_height / 2}]
place_column [pin_names $pins_north] [expr {$die_height - 2 * $core_margin}] [expr {$middle + 2.0}]
place_column [pin_names $pins_centre] [expr {$middle + 0.5}] $middle
place_column [pin_names $pins_south] [expr {$middle - 2.0}] [expr {2 * $core_margin}]

report_design_area
save_stage
