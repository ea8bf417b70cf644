# 1.2 GHz grade: the second top revision's scan stitch (flow/revision2/scan_stitch.tcl), with the
# scan port registers added at the end
source [file join [file dirname [file normalize [info script]]] .. top load.tcl]
source [file join $top_dir .. scan.tcl]
source [file join $top_dir .. revision rows.tcl]
source [file join $top_dir .. revision2 groups.tcl]

load_stage global_place

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [$inst getName]"
}

# the last flop of a chain drives scan_out, which must not come from a synchroniser's first stage,
# so such a flop trades places with the nearest flop before it
proc clear_end {order} {
    global sync_first_stage
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [[lindex $order $index 0] getName]]} break
    }
    if {$index < 0} {
        error "a chain of synchroniser first stages alone"
    }
    if {$index == $last} {
        return $order
    }
    puts "[[lindex $order $index 0] getName] moved to the end of its chain"
    set flop [lindex $order $index]
    linsert [lreplace $order $index $index] end $flop
}

set domains {}
foreach flop [scan_flops] {
    dict lappend domains [clock_port [lindex $flop 0]] $flop
}
dict for {port flops} $domains {
    puts "$port: [llength $flops] scan flops"
    if {$port ni {clk apb_clk}} {
        error "[llength $flops] scan flops clocked from $port"
    }
}

# the core chains take strips from west to east, as their ports lie on the north and south edges
set core_flops [lsort -integer -increasing -index 1 [dict get $domains clk]]
set strips [split_strips $core_flops [llength $scan_core_chains]]

# Each chain must start and end on G_ctl flops, which the clock plan leaves at the mean arrival,
# and these must stand near its scan_in and scan_out pins, or the port paths cross the die. A
# strip without such a flop within end_reach of a pin trades with another strip: the G_ctl flop
# nearest to the pin for its own flop nearest to the other strip, which keeps every length.
set flop_groups [register_group_of [register_groups]]
set end_reach 100.0
proc is_control {flop} {
    global flop_groups sync_first_stage
    set name [plain_name [lindex $flop 0]]
    expr {[dict get $flop_groups $name] eq "G_ctl" && ![string match $sync_first_stage $name]}
}
proc pin_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc gap {flop point} {
    expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}
}
# the G_ctl flop of a strip nearest to a point, and its distance, leaving out some flops
proc nearest_control {strip point {skip {}}} {
    set best ""
    set distance ""
    foreach flop $strip {
        if {![is_control $flop] || [lindex $flop 0] in $skip} continue
        set here [gap $flop $point]
        if {$distance eq "" || $here < $distance} {
            set best $flop
            set distance $here
        }
    }
    list $best $distance
}
proc strip_centre {strip} {
    set x 0.0
    set y 0.0
    foreach flop $strip {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
    }
    list [expr {$x / [llength $strip]}] [expr {$y / [llength $strip]}]
}
set reach [expr {$end_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
set claimed {}
for {set index 0} {$index < [llength $strips]} {incr index} {
    set chain [lindex $scan_core_chains $index]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set point [pin_point $port]
        set strip [lindex $strips $index]
        lassign [nearest_control $strip $point $claimed] own distance
        if {$own ne "" && $distance <= $reach} {
            lappend claimed [lindex $own 0]
            continue
        }
        set donor -1
        set taken ""
        set best ""
        for {set other 0} {$other < [llength $strips]} {incr other} {
            if {$other == $index} continue
            lassign [nearest_control [lindex $strips $other] $point $claimed] flop here
            if {$flop ne "" && ($best eq "" || $here < $best)} {
                set donor $other
                set taken $flop
                set best $here
            }
        }
        if {$donor < 0 || ($own ne "" && $best >= $distance)} {
            if {$own eq ""} {
                error "chain $chain has no G_ctl flop to reach $port"
            }
            lappend claimed [lindex $own 0]
            continue
        }
        set centre [strip_centre [lindex $strips $donor]]
        set back ""
        set far ""
        foreach flop $strip {
            if {[is_control $flop]} continue
            set here [gap $flop $centre]
            if {$far eq "" || $here < $far} {
                set back $flop
                set far $here
            }
        }
        set given [lindex $strips $donor]
        lset strips $donor [lreplace $given [lsearch -exact $given $taken] [lsearch -exact $given $taken] $back]
        lset strips $index [lreplace $strip [lsearch -exact $strip $back] [lsearch -exact $strip $back] $taken]
        lappend claimed [lindex $taken 0]
        puts "chain $chain: [[lindex $taken 0] getName] from chain [lindex $scan_core_chains $donor] for [[lindex $back 0] getName], near $port"
    }
}

foreach chain $scan_core_chains strip $strips {
    if {[llength $strip] > $scan_chain_limit} {
        error "chain $chain needs [llength $strip] flops, over the limit of $scan_chain_limit"
    }
    stitch_chain $chain [clear_end [snake_order $strip]]
}

set bus_flops [dict get $domains apb_clk]
if {[llength $bus_flops] > $scan_chain_limit} {
    error "chain $scan_bus_chain needs [llength $bus_flops] flops, over the limit of $scan_chain_limit"
}
stitch_chain $scan_bus_chain [clear_end [snake_order $bus_flops]]

# scan port registers of the 1.2 GHz grade: each chain that meets a scan port through a slice gets
# a scan flip-flop of its own beside the port, at both ends, so that the long scan nets across the
# spine run from register to register in func and bist and the ports see a flop at the die edge.
# Each flop takes the incoming scan net on SI and D alike, so that it passes the bit on in shift
# and capture, and is clocked from clk ahead of every clock gate; the tree builder gives it an
# ungated leaf. Its QN inverts the chain, which the scan test traces.
set scan_port_cell SDFHx1_ASAP7_75t_L
set scan_port_prefix scan_port
# distance of the flop from the pin, into the core
set scan_port_inset 3.0

proc scan_port_slice_iterms {net} {
    global slice_master
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
            lappend found $iterm
        }
    }
    return $found
}

# the pin's centre moved into the core by the inset, as a location in database units
proc scan_port_place {bterm} {
    global scan_port_inset
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set inset [expr {round($scan_port_inset * $dbu)}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    list $x $y
}

proc scan_port_flop {name net clock enable bterm} {
    global scan_port_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_port_cell]
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {SI D} {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm CLK] connect $clock
    lassign [scan_port_place $bterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_scan_port_registers {} {
    global scan_port_prefix
    set block [ord::get_db_block]
    set clock [[$block findBTerm clk] getNet]
    set enable [[$block findBTerm scan_en] getNet]
    set added 0
    foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        set bterm [$block findBTerm $port]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> side chain]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set slice_pins [scan_port_slice_iterms $net]
        if {[llength $slice_pins] == 0} continue
        if {[llength $slice_pins] != 1 || [llength [$net getITerms]] != 1} {
            error "$port: the net [$net getName] holds [llength [$net getITerms]] cell pins, and a chain through a slice holds one"
        }
        set slice_pin [lindex $slice_pins 0]
        set name ${scan_port_prefix}_${side}_$chain
        # the nets take names of their own, since a net may not share its instance's name
        set inner [odb::dbNet_create $block ${name}_[expr {$side eq "in" ? "q" : "d"}]]
        if {$side eq "in"} {
            # port -> flop -> slice
            $slice_pin disconnect
            $slice_pin connect $inner
            set flop [scan_port_flop $name $net $clock $enable $bterm]
            [$flop findITerm QN] connect $inner
        } else {
            # slice -> flop -> port
            $slice_pin disconnect
            $slice_pin connect $inner
            set flop [scan_port_flop $name $inner $clock $enable $bterm]
            $bterm disconnect
            set outer [odb::dbNet_create $block ${name}_q]
            $bterm connect $outer
            [$flop findITerm QN] connect $outer
        }
        incr added
    }
    if {$added == 0} {
        error "no chain meets a scan port through a slice"
    }
    puts "scan port registers: $added flops at the scan ports of the chains through the slices"
    return $added
}

add_scan_port_registers

estimate_parasitics -placement
report_stage
save_stage
