source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir .. revision2 settings.tcl]
source [file join $top_dir corners.tcl]

load_corners place
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set added {}
set file [open [file join $stage_dir .. netlist added.txt]]
foreach name [split [string trim [read $file]] \n] {
    set new($name) 1
}
close $file

foreach inst [$block getInsts] {
    if {![info exists new([$inst getName])]} {
        set released([$inst getName]) 1
    }
}

# the nets whose pins the earlier stages changed lose their wires and are routed again
set touched {}
foreach stage {netlist place} {
    set file [open [file join $stage_dir .. $stage touched.txt]]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ni $touched} {
            lappend touched $net
        }
    }
    close $file
}
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "[llength $touched] nets touched by the patch"

# Released cells keep their size and place, so repair may only add cells.
foreach inst [$block getInsts] {
    if {[info exists new([$inst getName])]} continue
    if {[$inst isDoNotTouch]} {
        set kept_dont_touch([$inst getName]) 1
    } else {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design

# The repair sees only the endpoints that the patch changed and those of the new flops. The rest
# of the top keeps its routed timing, which estimates from the placement misjudge, so a repair
# there would buffer paths that need nothing, such as flt_ready into T3.
set file [open [file join $stage_dir .. netlist cones.txt]]
foreach line [split [read $file] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "changed"} {
        set changed([string map {\\ {}} $name]) 1
    }
}
close $file
set other_ends {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[info exists new($name)] || [info exists changed([string map {\\ {}} $name])]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend other_ends "$name/[[$iterm getMTerm] getName]"
        }
    }
}
puts "[array size changed] changed endpoints, [llength $other_ends] other register inputs left out of the repair"
set_false_path -to [get_pins $other_ends]
set_false_path -to [all_outputs]
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![info exists kept_dont_touch([$inst getName])]} {
        $inst setDoNotTouch 0
    }
}

# new buffers are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[info exists new([$inst getName])] || [info exists released([$inst getName])] == 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_scenes
report_tns

# rows filled again before the detailed route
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
save_stage
