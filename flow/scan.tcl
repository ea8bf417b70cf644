# every flop becomes its scan twin with SE on scan_en, and SI stays open until stitching
proc swap_scan_flops {} {
    global scan_twins
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "no scan_en net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} continue
        set twin [[ord::get_db] findMaster "[dict get $scan_twins $plain]_ASAP7_75t_$vt"]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "swapped $swapped flops"

    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $plain]} {
        error "flops without a scan twin: [lrange $plain 0 9]"
    }
}

# scan flops as {inst x y}, at the centre of each
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $flops
}

# consecutive strips of a sorted list, as even as the count allows
proc split_strips {flops count} {
    set strips {}
    set start 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set length [expr {([llength $flops] - $start + $count - $strip - 1) / ($count - $strip)}]
        lappend strips [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $strips
}

# a strip runs as a snake from its north end to its south end, in bands 4 um tall
proc snake_order {strip} {
    set band [expr {4.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set rows {}
    foreach flop $strip {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set westward 1
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set sense [expr {$westward ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
        set westward [expr {!$westward}]
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# drops the tie cells and buffers that drove a scan output in the RTL
proc prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune $input
        }
    }
    odb::dbNet_destroy $net
}

# the flops in order from the scan input to the scan output
proc stitch_chain {chain order} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        # a dont-touch flop, such as an adv copy beside a slice, is released while its scan
        # pins are connected
        set inst [lindex $flop 0]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        $inst setDoNotTouch $kept
    }
    set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} {
        prune $tied
    }
    $out connect $previous
    puts "chain $chain: [llength $order] flops"
}
