source [file join [file dirname [info script]] load.tcl]

load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# the bump columns are centred on the die, with VDD a quarter pitch west of the centre line
set die [[ord::get_db_block] getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bump_pitch [dict get $strap_m9 pitch]
dict set strap_m9 offset [expr {fmod($centre - $bump_pitch / 4, $bump_pitch)}]
puts "VDD bump columns at x = [format %.3f [dict get $strap_m9 offset]] + k x $bump_pitch um"

# rails and M5/M6 straps for the top's own cells, M7 over everything, meshes on M8 and M9
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7]
foreach shift $strap_m8_group {
    set offset [expr {[dict get $strap_m8 offset] + $shift}]
    add_pdn_stripe -grid core -layer M8 {*}[dict_options [dict replace $strap_m8 offset $offset]] -nets VDD
    add_pdn_stripe -grid core -layer M8 {*}[dict_options [dict replace $strap_m8 offset [expr {$offset + $strap_m8_ground}]]] -nets VSS
}
foreach shift $strap_m9_group {
    set offset [expr {[dict get $strap_m9 offset] + $shift}]
    add_pdn_stripe -grid core -layer M9 {*}[dict_options [dict replace $strap_m9 offset $offset]] -nets VDD
    add_pdn_stripe -grid core -layer M9 {*}[dict_options [dict replace $strap_m9 offset [expr {$offset + $strap_m9_ground}]]] -nets VSS
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m9

# the M7 straps land on the slices' M6 supply pins
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains Core -halo [list $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
