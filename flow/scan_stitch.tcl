source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# chain k takes the k-th strip of scan flops counted from the spine edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
    error "$count scan flops need chains of $length, over the limit of $scan_chain_limit"
}
set flops [lsort -integer -decreasing -index 1 $flops]

# each chain runs as a snake from the north end of its strip to the south end, in bands 4 um tall
set band [expr {4.0 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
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

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} {
        prune $tied
    }
    $out connect $previous
    puts "chain $chain: [llength $order] flops"
}

estimate_parasitics -placement
report_stage
save_stage
