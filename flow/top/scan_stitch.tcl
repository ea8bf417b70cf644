source [file join [file dirname [info script]] load.tcl]
source [file join $top_dir .. scan.tcl]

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

estimate_parasitics -placement
report_stage
save_stage
