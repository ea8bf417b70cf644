source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]

set level $::env(LEVEL)
set fault $::env(FAULT)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

set source [open [file join constraints $level.sdc]]
set sdc [read $source]
close $source

proc first_inst {pattern} {
    foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}
proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

# a fixed macro moves only once it is released, and is fixed again where it lands
proc move_macro {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

set macros [lsort -command compare_names [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]]
if {[llength $macros] < 4} {
    error "the fault plan needs four macros, found [llength $macros]"
}

switch $fault {
    sdc_unmatched_port {
        append sdc "\nset_load 2.0 \[get_ports lane_spare\]\n"
    }
    sdc_shift_only {
        append sdc "\nif {\$::MODE eq \"shift\"} {\n    set_load 2.0 \[get_ports scan_spare\]\n}\n"
    }
    constrained_unclocked_register {
        set flop [first_inst SDFH*]
        [$flop findITerm CLK] disconnect
        puts "clock pin of [$flop getName] disconnected"
    }
    constrained_open_output {
        set port [lindex [lsort [lmap bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
            $bterm getName
        }]] 0]
        append sdc "\nunset_output_delay -clock clk \[get_ports {$port}\]\n"
        puts "output delay of $port taken off"
    }
    macro_off_grid {
        set inst [lindex $macros 2]
        lassign [$inst getLocation] x y
        move_macro $inst [expr {$x + 1}] $y
    }
    macro_overlap {
        lassign [[lindex $macros 0] getLocation] west_x
        set inst [lindex $macros 1]
        lassign [$inst getLocation] x y
        move_macro $inst [expr {$west_x + 10 * $site_width}] $y
    }
    macro_outside_core {
        set inst [lindex $macros 3]
        set core [$block getCoreArea]
        lassign [$inst getLocation] x y
        move_macro $inst [expr {[$core xMax] - [[$inst getBBox] getDX] + 10 * $site_width}] $y
    }
    macro_unfixed {
        set inst [lindex $macros 0]
        $inst setPlacementStatus PLACED
    }
    supply_open_pin {
        set cell [first_inst INVx*_ASAP7_75t_*]
        [$cell findITerm VDD] disconnect
        puts "VDD pin of [$cell getName] disconnected"
    }
    supply_stray_shape {
        # an M6 piece of VDD between the straps, touching nothing
        set net [$block findNet VDD]
        set wire [odb::dbSWire_create $net ROUTED]
        set layer [[ord::get_db_tech] findLayer M6]
        set x [expr {round(3.0 * $dbu)}]
        set y [expr {round(40.0 * $dbu)}]
        odb::dbSBox_create $wire $layer $x $y [expr {$x + round(0.288 * $dbu)}] [expr {$y + round(5.0 * $dbu)}] STRIPE
    }
    default {
        error "no fault named $fault"
    }
}
puts "planted $fault"

write_db [file join $fault_dir $level.odb]
set sink [open [file join $fault_dir $level.sdc] w]
puts -nonewline $sink $sdc
close $sink
