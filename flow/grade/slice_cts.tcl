# 1.2 GHz grade: the slice's clock tree stage (flow/cts.tcl), with the slice's latency plan
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_corners detail_place
load_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# a buffer at every port but the clock
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# clock gates side by side in the row of the clock pin, at the spine edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] $inst
    }
}
set clock_pin [[$block findBTerm clk] getBBox]
set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
        set gate_row $row
    }
}
set gate_space 1.0
set x [expr {[[$gate_row getBBox] xMax] - round($gate_space * $dbu)}]
foreach name [lsort -dictionary [dict keys $gates]] {
    set gate [dict get $gates $name]
    set x [expr {$x - [[$gate getMaster] getWidth]}]
    $gate setOrient [$gate_row getOrient]
    $gate setLocation $x [[$gate_row getBBox] yMin]
    $gate setPlacementStatus PLACED
}
detailed_placement
dict for {name gate} $gates {
    $gate setPlacementStatus LOCKED
}
puts "placed [dict size $gates] clock gates at the clock pin"

# tree, with the tree builder's own bounds on skew and clock slew from CTS_ARGS
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
report_cts

# The slice's latency plan (flow/grade/slice_corners.tcl): the S2 window registers take their
# clock later, by a clock buffer on their own branch of each leaf net, ahead of timing repair.
set block [ord::get_db_block]
set planned {}
dict for {group plan} $latency_plan {
    set leaves {}
    foreach pattern [dict get $plan patterns] {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                set iterm [$inst findITerm CLK]
                dict lappend leaves [[$iterm getNet] getName] [$inst getName]/CLK
            }
        }
    }
    if {[dict size $leaves] == 0} {
        error "latency plan: group $group has no flip-flop"
    }
    set count 0
    dict for {net pins} $leaves {
        for {set step 0} {$step < [dict get $plan steps]} {incr step} {
            insert_buffer -buffer_cell $latency_buffer -load_pins [get_pins $pins] \
                -buffer_name latency_$group -net_name latency_$group
        }
        incr count [llength $pins]
    }
    dict set planned $group $count
    puts [format "latency plan %-12s %3d flops on %2d leaves, %d buffer steps" $group $count [dict size $leaves] [dict get $plan steps]]
}

load_tree_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# repair at the slow and the fast corner together
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage
report_worst_slack -min

# each group's mean clock arrival against the mean of every register, at SS
set all_mean [mean_clock_arrival clk slow]
dict for {group plan} $latency_plan {
    set sum 0.0
    set pins {}
    foreach pattern [dict get $plan patterns] {
        foreach pin [get_pins -quiet ${pattern}/CLK] {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    puts [format "latency plan %-12s %+.1f ps against the mean of %.1f ps" $group [expr {$sum / [llength $pins] - $all_mean}] $all_mean]
}
save_stage
