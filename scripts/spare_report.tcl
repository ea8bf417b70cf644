source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow revision settings.tcl]

set report_path $::env(REPORT)
set selftest [expr {[info exists ::env(SELFTEST)] && $::env(SELFTEST)}]
set clock_port clk
set scan_enable_port scan_en

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : [file join build tcf_slice views]}]
read_lef [file join $view_dir tcf_slice.lef]

# the DEF carries no dont-touch, so the check is skipped there and the run cannot pass
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
    set layout $::env(ODB)
    set dont_touch_known 1
} else {
    read_def $::env(DEF)
    set layout $::env(DEF)
    set dont_touch_known 0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lines [list "spare cells of $layout" ""]
set failures {}
proc fail {inst what} {
    lappend ::failures "FAIL [$inst getName]: $what"
}

proc master_name {inst} {
    [$inst getMaster] getName
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# the clock input of a clock gate, else the first connected input
proc input_net {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        return [$clock getNet]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc short_master {inst} {
    regsub {_ASAP7_75t_.*} [master_name $inst] {}
}

# Walks from a pin's net back towards an input port through cells whose masters match pass.
# Returns the cells passed, how the walk ended (reached, stopped, undriven or open), the pin
# that it stopped at, if any, and the end in words.
proc trace_back {iterm port pass} {
    set net [$iterm getNet]
    set cells {}
    while {$net ne "NULL"} {
        set found [input_port $net]
        if {[string match $port $found]} {
            return [list $cells reached NULL $found]
        } elseif {$found ne ""} {
            return [list $cells stopped NULL "port $found"]
        }
        set from [driver $net]
        if {$from eq "NULL"} {
            return [list $cells undriven NULL "net [$net getName] undriven"]
        }
        set inst [$from getInst]
        if {![regexp $pass [master_name $inst]] || [llength $cells] > 64} {
            return [list $cells stopped $from "[$inst getName]/[[$from getMTerm] getName] ([short_master $inst])"]
        }
        lappend cells $inst
        set net [input_net $inst]
    }
    return [list $cells open NULL "no net"]
}

proc path_text {cells end} {
    join [concat [lmap inst $cells { format "%s (%s)" [$inst getName] [short_master $inst] }] [list $end]] " < "
}

# spare cells by cluster
set spares {}
foreach inst [$block getInsts] {
    dict for {cluster offset} $spare_clusters {
        if {[string match ${spare_prefix}_${cluster}_* [$inst getName]]} {
            dict lappend spares $cluster $inst
        }
    }
}
proc by_name {insts} {
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts
}

# fault injection for the self-test, made in memory only
if {$selftest} {
    set gate NULL
    foreach inst [$block getInsts] {
        if {[string match ICG* [master_name $inst]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            set gate $inst
            break
        }
    }
    set flop_fault ""
    set touch_fault ""
    foreach inst [by_name [concat {*}[dict values $spares]]] {
        if {$flop_fault eq "" && [$inst findITerm CLK] ne "NULL"} {
            set flop_fault $inst
        } elseif {$touch_fault eq "" && [$inst findITerm CLK] eq "NULL" && ([$inst isDoNotTouch] || !$dont_touch_known)} {
            set touch_fault $inst
        }
    }
    if {$gate eq "NULL" || $flop_fault eq "" || $touch_fault eq ""} {
        puts "spare_report: no clock gate, spare flop or held spare cell for the self-test"
        exit 1
    }
    # the pin of a held cell only moves while the hold is off
    set held [$flop_fault isDoNotTouch]
    $flop_fault setDoNotTouch 0
    [$flop_fault findITerm CLK] disconnect
    [$flop_fault findITerm CLK] connect [[$gate findITerm GCLK] getNet]
    $flop_fault setDoNotTouch $held
    $touch_fault setDoNotTouch 0
    set expected [list "FAIL [$flop_fault getName]: clock gate on the clock path, [$gate getName]/GCLK ([short_master $gate])" \
        "FAIL [$touch_fault getName]: not dont-touch"]
    puts "self-test: CLK of [$flop_fault getName] moved onto [[[$gate findITerm GCLK] getNet] getName] of [$gate getName],\
        dont-touch cleared on [$touch_fault getName]"
}

# cells and area by master
dict for {cluster insts} $spares {
    set count {}
    foreach inst $insts {
        dict incr count [master_name $inst]
    }
    lappend lines "cluster $cluster" [format "  %-24s %6s %10s" master cells area_um2]
    set total 0.0
    foreach name [lsort [dict keys $count]] {
        set master [[ord::get_db] findMaster $name]
        set area [expr {[dict get $count $name] * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lappend lines [format "  %-24s %6d %10.3f" $name [dict get $count $name] $area]
        set total [expr {$total + $area}]
    }
    lappend lines [format "  %-24s %6d %10.3f" total [llength $insts] $total] ""
}

# flops: clock, scan enable, data and scan pins
set clock_pass {^(BUF|INV)}
set gated_pass {^(BUF|INV|ICG)}
set buffer_pass {^(BUF|HB)}
lappend lines "spare flops, clock leaf and the clock path up to $clock_port"
set flops 0
set scan_sources {}
dict for {cluster insts} $spares {
    foreach inst [by_name $insts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        incr flops

        lassign [trace_back $clock $clock_port $clock_pass] cells state stop end
        set leaf -
        if {[llength $cells]} {
            set leaf [[lindex $cells 0] getName]
        } elseif {$stop ne "NULL"} {
            set leaf [[$stop getInst] getName]
        }
        lappend lines [format "  %-20s %-24s %s" [$inst getName] $leaf [path_text $cells $end]]
        if {$stop ne "NULL" && [string match ICG* [master_name [$stop getInst]]]} {
            fail $inst "clock gate on the clock path, $end"
        } elseif {$state ne "reached"} {
            fail $inst "clock path does not reach $clock_port ($state: $end)"
        }

        lassign [trace_back [$inst findITerm SE] $scan_enable_port $buffer_pass] cells state stop end
        if {$state ne "reached"} {
            fail $inst "SE is not on $scan_enable_port through buffers ($state: $end)"
        }

        set data [$inst findITerm D]
        set from [expr {[$data getNet] eq "NULL" ? "NULL" : [driver [$data getNet]]}]
        if {$from eq "NULL" || ![string match TIE* [master_name [$from getInst]]]} {
            fail $inst "D is not on a tie cell"
        }

        lassign [trace_back [$inst findITerm SI] {scan_in*} $buffer_pass] cells state stop end
        set chained [expr {$stop ne "NULL" && [[$stop getMTerm] getName] eq "QN" && [[$stop getInst] findITerm SI] ne "NULL"}]
        if {$state eq "reached"} {
            dict incr scan_sources "scan_in port"
        } elseif {$chained && [lindex [trace_back [[$stop getInst] findITerm CLK] $clock_port $gated_pass] 1] ne "reached"} {
            fail $inst "SI comes from [[$stop getInst] getName], which is not clocked by $clock_port"
        } elseif {$chained && [string match ${spare_prefix}_* [[$stop getInst] getName]]} {
            dict incr scan_sources "spare flop"
        } elseif {$chained} {
            dict incr scan_sources "design flop"
        } else {
            fail $inst "SI is driven by neither a scan flop's QN nor a scan_in port ($state: $end)"
        }
        if {[llength $cells]} {
            dict incr scan_sources "through buffers"
        }

        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] < 2 && [llength [$output getBTerms]] == 0)} {
            fail $inst "QN drives nothing"
        }
    }
}
lappend lines "" "scan inputs of the spare flops from: [join [lmap {source count} $scan_sources { format "%d %s" $count $source }] {, }]" ""

# every spare cell held
if {$dont_touch_known} {
    dict for {cluster insts} $spares {
        foreach inst [by_name $insts] {
            if {![$inst isDoNotTouch]} {
                fail $inst "not dont-touch"
            }
        }
    }
}

set checked [llength [concat {*}[dict values $spares]]]
lappend lines "$checked spare cells, $flops flops, [llength $failures] failures" {*}$failures
if {!$dont_touch_known} {
    lappend lines "dont-touch was not checked, since a DEF does not carry it"
}
set file [open $report_path w]
puts $file [join $lines \n]
close $file
foreach line $failures {
    puts $line
}
puts "spare_report: $checked spare cells, $flops flops, [llength $failures] failures, written to $report_path"
if {!$dont_touch_known} {
    puts "spare_report: dont-touch was not checked, since a DEF does not carry it"
}

if {$selftest} {
    set wrong 0
    foreach line $expected {
        if {$line ni $failures} {
            puts "self-test MISSED $line"
            incr wrong
        }
    }
    foreach line $failures {
        if {$line ni $expected} {
            puts "self-test unexpected $line"
            incr wrong
        }
    }
    if {$wrong} {
        puts "self-test failed"
        exit 1
    }
    puts "self-test passed: both faults caught and nothing else"
    exit 0
}
exit [expr {[llength $failures] > 0 || !$dont_touch_known}]
