source [file join [file dirname [info script]] .. top load.tcl]

load_libraries
read_db $::env(START_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster spare_north_

# queries
proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is open"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_kind {inst kinds} {
    foreach kind $kinds {
        if {[regexp "^${kind}\\d*x" [master_of $inst]]} {
            return 1
        }
    }
    return 0
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# back through buffers to the net that a logic gate drives
proc unbuffered {net} {
    while {[is_kind [driver $net] {BUF HB}]} {
        set net [lindex [input_nets [driver $net]] 1]
    }
    return $net
}

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

proc low_wired {net} {
    foreach layer [wire_layers $net] {
        if {$layer ni {M1 M2 M3}} {
            return 0
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
    lassign [centre $inst] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# a spare is free while its output is open. Its tie net is routed again once the spare leaves
# it, so a spare whose tie net climbs above M3 would change those layers.
proc tie_low_wired {inst} {
    foreach {pin net} [input_nets $inst] {
        if {![low_wired $net]} {
            return 0
        }
    }
    return 1
}

set taken {}
proc take_spare {master point} {
    global cluster taken
    set best NULL
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${cluster}* [$inst getName]] || [master_of $inst] ne $master} continue
        if {[output_net $inst] ne "NULL" || [$inst getName] in $taken} continue
        if {![tie_low_wired $inst]} continue
        if {$best eq "NULL" || [distance $inst $point] < [distance $best $point]} {
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        error "no free $master in the cluster"
    }
    lappend taken [$best getName]
    return $best
}

# every net whose pins change loses its wires in the route stage
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

# spares, their tie nets and the planned repeaters' nets are dont-touch, and stay so
proc connect {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set new_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_held
    $inst setDoNotTouch $held
    touch $net
    puts "connect [$inst getName]/$pin [$net getName]"
}

set new_nets 0
proc new_net {} {
    global new_nets change_name
    incr new_nets
    return [odb::dbNet_create [ord::get_db_block] ${change_name}_net_$new_nets]
}
set change_name $::env(CHANGE_NAME)

# the registers and the decode that the change reads
set count0 [inst {u_apb.miss_count[0]$_DFFE_PP_}]
set rdata0 [inst {u_apb.held_rdata[0]$_DFFE_PP_}]
set write_flop [inst {u_apb.held_write$_DFFE_PP_}]
set miss_flop [inst {u_sequencer.resend_miss$_DFF_P_}]
set reset_flop [inst {u_reset.u_core.q$_DFF_P_}]

# held_write through one inverter, as the clear of miss_count reads it
set write_inverted [pin_net $write_flop QN]
set write_nets {}
foreach {load pin} [loads_of $write_inverted] {
    if {[is_kind $load INV]} {
        lappend write_nets [output_net $load]
    }
}
if {[llength $write_nets] != 1} {
    error "held_write has [llength $write_nets] inverters"
}
set write_net [lindex $write_nets 0]

# the clear term: a gate on held_write behind one inverter and buffers ahead of bit 0
set count0_gate [driver [pin_net $count0 D]]
set clear_gate NULL
foreach {pin net} [input_nets $count0_gate] {
    set gate [driver [unbuffered $net]]
    if {![is_kind $gate INV]} continue
    set candidate [driver [lindex [input_nets $gate] 1]]
    foreach {candidate_pin candidate_net} [input_nets $candidate] {
        if {$candidate_net eq $write_net} {
            set clear_gate $candidate
            set clear_pin $candidate_pin
        }
    }
}
if {$clear_gate eq "NULL"} {
    error "no clear term of miss_count on held_write"
}
set clear_net [output_net $clear_gate]
puts "clear term [$clear_gate getName] ([master_of $clear_gate]) pin $clear_pin, output [$clear_net getName]"

# the clear from a read: the gate takes held_write inverted. The flip-flop's own QN net climbs
# to M5, so a spare inverter on the low-wired inverted net gives it on M2 and M3.
if {![low_wired $write_net]} {
    error "[$write_net getName] is wired above M3"
}
set inverter [take_spare INVx1_ASAP7_75t_L [centre $clear_gate]]
set read_net [new_net]
connect $inverter A $write_net
connect $inverter Y $read_net
connect $clear_gate $clear_pin $read_net

# bit 0 on a clear takes resend_miss: D = old D | (clear | reset) & ~reset & resend_miss. Both B
# inputs take the old D, which keeps the AND-OR's function without a free tie cell, since a tie
# cell with no connection counts as added once it drives a net.
set miss_nets {}
set miss_inverted [list [pin_net $miss_flop QN]]
foreach {load pin} [loads_of [lindex $miss_inverted 0]] {
    if {[is_kind $load BUF]} {
        lappend miss_inverted [output_net $load]
    }
}
foreach net $miss_inverted {
    foreach {load pin} [loads_of $net] {
        if {[is_kind $load INV] && [low_wired [output_net $load]]} {
            lappend miss_nets [output_net $load]
        }
    }
}
if {[llength $miss_nets] != 1} {
    error "[llength $miss_nets] low-wired resend_miss nets"
}
set miss_net [lindex $miss_nets 0]

set count0_point [mean_point [list $count0 $count0_gate $clear_gate]]
set reset_nets [list [pin_net $reset_flop QN]]
set not_reset NULL
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    set net [lindex $reset_nets $index]
    foreach {load pin} [loads_of $net] {
        if {[is_kind $load BUF]} {
            lappend reset_nets [output_net $load]
        }
    }
    if {![low_wired $net]} continue
    set net_distance [distance [driver $net] $count0_point]
    if {$not_reset eq "NULL" || $net_distance < $not_reset_distance} {
        set not_reset $net
        set not_reset_distance $net_distance
    }
}
puts "reset inverted: [$not_reset getName]"

set count0_old [pin_net $count0 D]
set bit0 [take_spare AO32x1_ASAP7_75t_L $count0_point]
set bit0_net [new_net]
connect $bit0 A1 $clear_net
connect $bit0 A2 $not_reset
connect $bit0 A3 $miss_net
connect $bit0 B1 $count0_old
connect $bit0 B2 $count0_old
connect $bit0 Y $bit0_net
connect $count0 D $bit0_net

# bit 0 of ID: the read value's OR tree takes the word 0 read decode, an AND2 of the read
# qualifier that held_rdata[0] uses and the word 0 address decode
set rdata0_gate [driver [pin_net $rdata0 D]]
set value_gate NULL
set qualifier NULL
foreach {pin net} [input_nets $rdata0_gate] {
    set gate [driver $net]
    if {[is_kind $gate OR]} {
        set value_gate $gate
    }
    if {[is_kind $gate AND] && $write_inverted in [dict values [input_nets $gate]]} {
        set qualifier [unbuffered $net]
    }
}
if {$value_gate eq "NULL" || $qualifier eq "NULL"} {
    error "held_rdata\[0\] has no read value tree or qualifier"
}

set word0_decodes {}
foreach qualifier_net [concat [list $qualifier] [lmap {load pin} [loads_of $qualifier] { expr {[is_kind $load BUF] ? [output_net $load] : "NULL"} }]] {
    if {$qualifier_net eq "NULL"} continue
    foreach {load pin} [loads_of $qualifier_net] {
        if {![is_kind $load AND] || [llength [input_nets $load]] != 4} continue
        foreach {decode_load decode_pin} [loads_of [output_net $load]] {
            if {[is_kind $decode_load INV] && [low_wired [output_net $decode_load]]} {
                lappend word0_decodes $load [output_net $decode_load]
            }
        }
    }
}
if {[llength $word0_decodes] != 2} {
    error "[expr {[llength $word0_decodes] / 2}] low-wired inverted read decodes"
}
lassign $word0_decodes word0_gate word0_inverted
puts "word 0 decode [$word0_gate getName], inverted [$word0_inverted getName]"

set value_pin NULL
foreach {pin net} [input_nets $value_gate] {
    if {$value_pin eq "NULL" && [llength [loads_of $net]] == 2 && [low_wired $net]} {
        set value_pin $pin
        set value_net $net
    }
}
if {$value_pin eq "NULL"} {
    error "no low-wired input of [$value_gate getName]"
}

set value_point [centre $value_gate]
set word0_inverter [take_spare INVx1_ASAP7_75t_L $value_point]
set id_gate [take_spare OR2x2_ASAP7_75t_L $value_point]
set word0_net [new_net]
set id_net [new_net]
connect $word0_inverter A $word0_inverted
connect $word0_inverter Y $word0_net
connect $id_gate A $value_net
connect $id_gate B $word0_net
connect $id_gate Y $id_net
connect $value_gate $value_pin $id_net

# lists for the route stage and the spare-use report
set file [open [file join $stage_dir touched.txt] w]
puts $file [join [lsort $touched] \n]
close $file
set file [open [file join $stage_dir spares.txt] w]
foreach name $taken {
    set spare [inst $name]
    lassign [centre $spare] x y
    puts $file "$name [master_of $spare] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $file
puts "[llength $taken] spares taken, [llength $touched] nets touched"

save_stage
