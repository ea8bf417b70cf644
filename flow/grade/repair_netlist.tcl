source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir .. scan.tcl]

# the grade's top as routed, and the cones that the corrected RTL changes
load_libraries
read_db $::env(RELEASE_DATABASE)
source $::env(PATCH)
set block [ord::get_db_block]

proc patch_net {spec} {
    lassign $spec kind name
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {$kind eq "db"} {
        error "no net $name in the routed top"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc patch_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

# new registers and gates
set added {}
foreach register $eco_registers {
    lassign $register name cell connections
    set inst [odb::dbInst_create $block [patch_master $cell] $name]
    dict for {pin spec} $connections {
        [$inst findITerm $pin] connect [patch_net $spec]
    }
    lappend added $name
}
foreach gate $eco_gates {
    lassign $gate name cell connections
    set inst [odb::dbInst_create $block [patch_master $cell] $name]
    dict for {pin spec} $connections {
        [$inst findITerm $pin] connect [patch_net $spec]
    }
    lappend added $name
}

# endpoints move to their new cones; the clock pins of new registers wait for a leaf
set released_nets {}
set waiting_clock {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin spec
    if {$kind eq "port"} {
        set spec $pin
        set bterm [$block findBTerm $name]
        lappend released_nets [[$bterm getNet] getName]
        $bterm disconnect
        $bterm connect [patch_net $spec]
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    if {$pin eq "CLK" && $name in $added} {
        lappend waiting_clock $name
        continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend released_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [patch_net $spec]
}

# gates that drive nothing any more, from the endpoints' released nets back
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set pending $released_nets
set pending_inputs {}
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            incr outputs
        }
    }
    if {$outputs} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
    lappend pending {*}$inputs
    lappend pending_inputs {*}$inputs
}

# new flip-flops become scan flip-flops, with the twins that the scan swap uses; scan enable and
# scan input wait for their places. The routed top's lockup latches have no twin and stay.
set scan_enable [$block findNet scan_en]
foreach name $added {
    set inst [$block findInst $name]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} continue
    set twin [[ord::get_db] findMaster "[dict get $scan_twins $plain]_ASAP7_75t_$vt"]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
}
foreach name $added {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
    }
}

# nets whose pins changed, for the router
set touched {}
foreach name [concat $released_nets $pending_inputs] {
    if {[$block findNet $name] ne "NULL"} {
        lappend touched $name
    }
}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
set file [open [file join $stage_dir touched.txt] w]
puts $file [join [lsort -unique $touched] \n]
close $file

set file [open [file join $stage_dir added.txt] w]
puts $file [join $added \n]
close $file
set file [open [file join $stage_dir removed.txt] w]
puts $file [join $removed \n]
close $file
puts "added [llength $added] cells, removed [llength $removed] cells, [llength $waiting_clock] clock pins to connect"
save_stage
