source [file join [file dirname [info script]] load.tcl]

load_libraries
read_verilog $::env(NETLIST)
link_design tcf
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $track_x track_offset_x track_pitch_x

proc on_step {value step} {
    expr {abs($value / $step - round($value / $step)) < 1e-6}
}

# a slice must keep the row parity and put its M4 pins on track, so the slice pitch is rounded
# to the nearest such step and the south margin up
set step_y [expr {2 * $row_height}]
while {![on_step $step_y $track_pitch_y]} {
    set step_y [expr {$step_y + 2 * $row_height}]
}
set row_pitch [expr {round(($slice_height + $slice_channel) / $step_y) * $step_y}]
set south_y [expr {ceil($edge_margin / $step_y - 1e-6) * $step_y}]

# the mirrored east column must put its sites and its M1 to M4 tracks back on the top's
set east_x [expr {$slice_width + 2 * $slice_channel + $spine_width}]
set east_x [expr {ceil($east_x / $site_width - 1e-6) * $site_width}]
while {![on_step [expr {$east_x + $slice_width - 2 * $track_offset_x}] $track_pitch_x]} {
    set east_x [expr {$east_x + $site_width}]
}

set die_width [expr {$east_x + $slice_width}]
set die_height [expr {$south_y + 3 * $row_pitch + $slice_height + $edge_margin}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
puts [format "slice %.3f x %.3f um, row pitch %.3f, east column at %.3f, die %.3f x %.3f um" \
    $slice_width $slice_height $row_pitch $east_x $die_width $die_height]

# the core stops two rows short of the north and south edges, since rails on the die edge stick
# out of the die. The slice columns stay flush with the west and east edges.
set core_y [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_y $die_width [expr {$die_height - $core_y}]] -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# slices
foreach west $west_slices east $east_slices row {0 1 2 3} {
    set y [expr {$south_y + (3 - $row) * $row_pitch}]
    place_macro -macro_name $west -location [list 0 $y] -orientation R0 -exact
    place_macro -macro_name $east -location [list $east_x $y] -orientation MY -exact
}
foreach name [concat $west_slices $east_slices] {
    [$block findInst $name] setPlacementStatus FIRM
}

# rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# pins
proc pin_names {items} {
    set names {}
    foreach item $items {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            set matched [lmap port [get_ports $item] { get_full_name $port }]
            lappend names {*}[lsort -dictionary $matched]
        }
    }
    return $names
}

set spine_centre [expr {$die_width / 2}]
lassign [[$block findTrackGrid [[$block getTech] findLayer $pin_layer]] getGridPatternX 0] pin_origin - pin_track
set pin_origin [expr {$pin_origin / double($dbu)}]
set pin_track [expr {$pin_track / double($dbu)}]

# each edge's pins in one band centred on the spine, every pin on a track
proc place_edge {names y} {
    global pin_layer pin_size pin_pitch spine_centre pin_origin pin_track
    set x [expr {$spine_centre - ([llength $names] - 1) * $pin_pitch / 2}]
    set x [expr {$pin_origin + round(($x - $pin_origin) / $pin_track) * $pin_track}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
        set x [expr {$x + $pin_pitch}]
    }
}

set north [pin_names $pins_north]
set south [pin_names $pins_south]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set listed [lsort [concat $north $south]]
if {$listed ne $ports} {
    error "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}
set inset [expr {[lindex $pin_size 1] / 2}]
place_edge $north [expr {$die_height - $inset}]
place_edge $south $inset

report_design_area
save_stage
