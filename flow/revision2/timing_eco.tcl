source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir .. revision2 hold.tcl]
source [file join $top_dir .. revision2 ports.tcl]

# The first pass mends setup and hold with both corners loaded. Sign-off times one corner at a
# time, and the port budgets then count from a register that the fast corner alone picks, so
# the second pass mends hold again with the fast corner alone.
set pass $::env(ECO_PASS)
if {$pass eq "both"} {
    load_corners route_base
    load_modes
    set corners {slow fast}
} else {
    load_corners route_eco {fast FF}
    foreach mode {func shift} {
        set_mode $mode
        set ::MODE $mode
        load_tree_constraints
    }
    define_scene shift_fast -mode shift -liberty [corner_libraries FF]
    set_mode func
    set ::MODE func
    set corners {fast}
}
keep_port_gaps $input_hold_gap
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the routed top with extracted parasitics, as sign-off times it
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $stage_dir base.spef]
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_scenes

# Extraction moves slack from what the route stage saw on its global routes. The ends under the
# release's targets are mended on the extracted wires, and only the new and resized cells move.
foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
}
# The planned repeaters behind data inputs, which the placement holds, drive the longest trunks
# of the die into the slices' scan inputs, and sign-off's extraction reads them slower than the
# layout's: they take the stronger repeater once the routes are extracted.
set released 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match ${repeater_prefix}_* [$inst getName]]} {
                if {[[$inst getMaster] getName] ne $port_repeater_cell} {
                    $inst setDoNotTouch 0
                    replace_cell [$inst getName] $port_repeater_cell
                    $inst setDoNotTouch 1
                    incr released
                }
            }
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "repeaters behind inputs made stronger: $released"

global_route -start_incremental
remove_fillers
if {$pass eq "both"} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_hold -hold_margin $eco_hold_margin
set added {}
set resized 0
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        lappend added $inst
    } elseif {$before([$inst getName]) ne [[$inst getMaster] getName]} {
        lappend added $inst
        incr resized
    }
}
puts "cells added or resized on the routed top: [llength $added], of them resized $resized"
report_scenes

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the nets of the new and resized cells lose their wires and are routed again
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
check_placement

# rows filled again before the detailed route, each flavour beside its own cells
set fillers {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

set reports [file join $stage_dir reports]
file mkdir $reports
detailed_route -output_drc [file join $reports drc.rpt]
check_antennas

# A port that the repeater stage moved onto a repeater's net leaves its old net with the port's
# name, which a netlist would read as the port itself. Each port's net takes the port's name.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
        $other rename ${name}_inner
    }
    $net rename $name
    incr renamed
}
puts "nets named after their ports: $renamed"
save_stage
