source [file join [file dirname [file normalize [info script]]] .. flow top load.tcl]
source [file join $top_dir corners.tcl]
source [file join $top_dir .. revision settings.tcl]

set database $::env(DATABASE)
set repaired $::env(REPAIRED)
set details_file $::env(DETAILS)
set report_file $::env(REPORT)

# the layout tool holds one design at a time, so the repaired top is read from the DEF that its
# stage writes beside the database
set repaired_def [file rootname $repaired].def
if {![file exists $repaired_def]} {
    error "no DEF beside $repaired"
}

# the route stage's corners, modes and global route, up to its repair
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef [file join $view_dir tcf_slice.lef]
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [corner_libraries $suffix] {
        read_liberty -corner $corner $lib
    }
}
read_db $database
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [file join $stage_dir congestion.rpt]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and connections of the repaired top
set cell_master {}
set pin_net {}
set net_pins {}
set section ""
set connecting 0
set channel [open $repaired_def]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(COMPONENTS|NETS) \d+ ;} $line -> section]} continue
    if {[string match "END *" $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^- (\S+) (\S+)} $line -> name master]} {
            dict set cell_master $name $master
        }
        continue
    }
    if {$section ne "NETS"} continue
    if {[regexp {^- (\S+)(.*)$} $line -> net line]} {
        set connecting 1
    }
    if {!$connecting} continue
    # the wires follow the first option of a net, and their points look like connections
    if {[regexp -indices {(^|\s)[+;]} $line stop]} {
        set line [string range $line 0 [lindex $stop 0]]
        set connecting 0
    }
    foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
        dict lappend net_pins $net [list $inst $pin]
        dict set pin_net $inst/$pin $net
    }
}
close $channel
if {![dict size $cell_master] || ![dict size $net_pins]} {
    error "no cells or nets read from $repaired_def"
}

proc io_type {master_name pin} {
    global io_types
    if {![info exists io_types($master_name/$pin)]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "cell $master_name of the repaired top is not in the libraries"
        }
        set io_types($master_name/$pin) [[$master findMTerm $pin] getIoType]
    }
    return $io_types($master_name/$pin)
}

proc is_driver {inst pin} {
    if {$inst eq "PIN"} {
        return [expr {[[$::block findBTerm $pin] getIoType] eq "INPUT"}]
    }
    expr {[io_type [dict get $::cell_master $inst] $pin] eq "OUTPUT"}
}

proc signal_input {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return [$mterm getName]
        }
    }
    error "cell [$master getName] has no input"
}

# buffers that the repaired top has and the cts database lacks, by the repair's prefix
set cure_prefixes {load_slew max_length wire fanout split}
set pass_prefixes [concat $cure_prefixes hold rebuffer]
set cure_buffers {}
set passing {}
dict for {name master} $cell_master {
    if {![regexp {^([a-z_]+?)_?\d+$} $name -> prefix]} continue
    if {$prefix ni $pass_prefixes || ![regexp {^(BUF|HB)} $master]} continue
    if {[$block findInst $name] ne "NULL"} continue
    dict set passing $name $prefix
    if {$prefix in $cure_prefixes} {
        lappend cure_buffers $name
    }
}

# each buffer back to the driver of its tree, through the later buffers of the stage
proc tree_driver {inst} {
    while {1} {
        set input [signal_input [[ord::get_db] findMaster [dict get $::cell_master $inst]]]
        set driver ""
        foreach pin [dict get $::net_pins [dict get $::pin_net $inst/$input]] {
            if {[is_driver {*}$pin]} {
                set driver $pin
            }
        }
        if {$driver eq "" || ![dict exists $::passing [lindex $driver 0]]} {
            return $driver
        }
        set inst [lindex $driver 0]
    }
}

if {![llength $cure_buffers]} {
    error "no design repair buffers between $database and $repaired"
}

set cured {}
set unmatched {}
foreach name $cure_buffers {
    lassign [tree_driver $name] inst pin
    if {$inst eq ""} {
        dict incr unmatched "no driver"
        continue
    }
    if {$inst eq "PIN"} {
        set net [[$block findBTerm $pin] getNet]
    } elseif {[$block findInst $inst] eq "NULL"} {
        dict incr unmatched "driver new in the stage"
        continue
    } else {
        set net [[[$block findInst $inst] findITerm $pin] getNet]
    }
    dict incr cured [$net getName]
}

# global-route length and layers of the cured nets
set lengths_file [file join $stage_dir cure_lengths.txt]
report_wire_length -net [dict keys $cured] -global_route -verbose -file $lengths_file
set routed {}
set channel [open $lengths_file]
set header [gets $channel]
set layers [lmap column [lrange $header 5 end] { string map {_wl ""} $column }]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "grt:"} continue
    dict set routed [lindex $line 1] [list [lindex $line 2] [lrange $line 5 end]]
}
close $channel

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        dict set slices [$inst getName] [$inst getBBox]
    }
}

# wire of the guides within each slice outline, leaving out the single gcells of vias and pins
proc over_slices {net} {
    set over {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box dx] == [$box dy]} continue
        dict for {name outline} $::slices {
            set width [expr {min([$box xMax], [$outline xMax]) - max([$box xMin], [$outline xMin])}]
            set height [expr {min([$box yMax], [$outline yMax]) - max([$box yMin], [$outline yMin])}]
            if {$width > 0 && $height > 0} {
                dict incr over $name [expr {max($width, $height)}]
            }
        }
    }
    return $over
}

proc sta_pin {object} {
    if {[string match *dbBTerm* $object]} {
        return [get_ports [$object getName]]
    }
    get_pins [[$object getInst] getName]/[[$object getMTerm] getName]
}

# the worst edge over all scenes, which is the one at SS
proc edge {object} {
    get_property [sta_pin $object] slew_max
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst} {
    [$inst findITerm [signal_input [$inst getMaster]]] getNet
}

proc driver_kind {object} {
    if {[string match *dbBTerm* $object]} {
        return port
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $::slice_master} {
        return slice
    }
    if {[$master isSequential]} {
        return flop
    }
    if {[string match ${::repeater_prefix}_* [$inst getName]]} {
        return repeater
    }
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        return "port buffer"
    }
    if {[regexp {^([a-z_]+?)_?\d+$} [$inst getName] -> prefix] && $prefix in $::pass_prefixes} {
        return "repair buffer"
    }
    if {[regexp {^(CK)?INV} [$master getName]]} {
        set source [net_driver [input_net $inst]]
        if {[string match *dbITerm* $source] && [[[$source getInst] getMaster] isSequential]} {
            return "flop inverter"
        }
    }
    return logic
}

# the first driver up the net that no earlier repair or port buffering put in
proc root_driver {object} {
    while {[driver_kind $object] in {"port buffer" "repair buffer"}} {
        set object [net_driver [input_net [$object getInst]]]
    }
    return $object
}

proc driver_name {object} {
    if {[string match *dbBTerm* $object]} {
        return [list [$object getName] port ""]
    }
    list [[$object getInst] getName] [[[$object getInst] getMaster] getName] [[$object getMTerm] getName]
}

proc band {length} {
    foreach limit {25 50 100} {
        if {$length < $limit} {
            return "<$limit"
        }
    }
    return ">100"
}

proc median {values} {
    if {![llength $values]} {
        return 0.0
    }
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

# one line a cured net
set details [list [join {net driver cell pin cell_after kind root root_cell root_kind fanout length_um length_from
    layers slices over_um place edge_load_ps edge_driver_ps buffers} \t]]
dict for {name buffers} $cured {
    set net [$block findNet $name]
    set driver [net_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }

    lassign [driver_name $driver] driver_inst cell pin
    if {$cell eq "port"} {
        set cell_after port
    } elseif {[dict exists $cell_master $driver_inst]} {
        set cell_after [dict get $cell_master $driver_inst]
    } else {
        set cell_after removed
    }
    set kind [driver_kind $driver]
    set root [root_driver $driver]
    lassign [driver_name $root] root_inst root_cell root_pin
    set root_kind [driver_kind $root]
    set label [expr {$kind in {"port buffer" "repair buffer"} ? "buffer behind $root_kind" : $kind}]

    set into {}
    foreach load $loads {
        if {[string match *dbITerm* $load] && [[[$load getInst] getMaster] getName] eq $slice_master} {
            dict incr into [[$load getInst] getName]
        }
    }
    set over [over_slices $net]
    set over_um [expr {[tcl::mathop::+ 0 {*}[dict values $over]] / double($dbu)}]
    set place [expr {[dict size $into] ? "into" : ([dict size $over] ? "over" : "neither")}]
    set touched [lsort -unique [concat [dict keys $into] [dict keys $over]]]

    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] > 0} {
        lassign [dict get $routed $name] length per_layer
        set from route
        set shares {}
        foreach layer $layers value $per_layer {
            if {$value > 0} {
                lappend shares [format "%s:%.2f" $layer [expr {$value / $length}]]
            }
        }
    } else {
        set box [$net getTermBBox]
        set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set from hpwl
        set shares {}
    }

    set edge_driver [edge $driver]
    set edge_load 0.0
    foreach load $loads {
        set edge_load [expr {max($edge_load, [edge $load])}]
    }

    lappend details [join [list $name [join [list $driver_inst {*}$pin] /] $cell $pin $cell_after $kind \
        [join [list $root_inst {*}$root_pin] /] $root_cell $root_kind [llength $loads] [format %.1f $length] $from \
        [join $shares ,] [join $touched ,] [format %.1f $over_um] $place [format %.1f $edge_load] \
        [format %.1f $edge_driver] $buffers] \t]
    set key [list $label $place [band $length]]
    dict incr class_nets $key
    dict incr class_buffers $key $buffers
    dict lappend class_edges $key $edge_load
    dict lappend class_driver_edges $key $edge_driver
    dict lappend class_lengths $key $length
    dict lappend class_fanouts $key [llength $loads]
    dict incr root_nets $root_kind
    dict incr root_buffers $root_kind $buffers
}

set channel [open $details_file w]
puts $channel [join $details \n]
close $channel

# classes by driver, place and length, the most buffers first
set lines [list "database $database" "repaired $repaired" \
    [format "cure buffers %d on %d nets" [llength $cure_buffers] [dict size $cured]]]
dict for {reason count} $unmatched {
    lappend lines [format "  %d buffers left out, %s" $count $reason]
}
lappend lines "" [format "%-28s %-8s %-7s %6s %8s %8s %7s %10s %12s" driver place length nets buffers \
    "med um" fanout "edge load" "edge driver"]
foreach {key buffers} [lsort -integer -decreasing -stride 2 -index 1 $class_buffers] {
    lassign $key label place band
    lappend lines [format "%-28s %-8s %-7s %6d %8d %8.1f %7.0f %10.1f %12.1f" $label $place $band \
        [dict get $class_nets $key] $buffers [median [dict get $class_lengths $key]] \
        [median [dict get $class_fanouts $key]] [median [dict get $class_edges $key]] \
        [median [dict get $class_driver_edges $key]]]
}

# the same nets by the first driver behind earlier buffers
lappend lines "" [format "%-28s %6s %8s" "root driver" nets buffers]
foreach {kind buffers} [lsort -integer -decreasing -stride 2 -index 1 $root_buffers] {
    lappend lines [format "%-28s %6d %8d" $kind [dict get $root_nets $kind] $buffers]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
