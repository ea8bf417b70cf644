source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]

# hold at the fast corner into and out of the released sinks of each clock leaf that an ECO
# loads, both levels flat as in flat-timing
set slice_final $::env(SLICE_FINAL)
set top_final $::env(TOP_FINAL)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set leaves {}
set added {}
set file [open $::env(LEAVES)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] flop leaf
    dict lappend leaves $leaf $flop
    lappend added [string map {\\ {}} $flop]
}
close $file

proc corner_libraries {suffix} {
    global platform_dir
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set pattern [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
            lappend libs [lindex [lsort [glob $pattern]] 0]
        }
    }
    lappend libs [file join $platform_dir lib NLDM fakeram_256x128.lib]
}

foreach lib [corner_libraries FF] {
    read_liberty $lib
}
read_verilog $slice_final/tcf_slice.v
read_verilog $top_final/tcf.v
link_design tcf

set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    set ::MODE $mode
    read_sdc constraints/tcf.sdc
    set_propagated_clock [all_clocks]
    define_scene $mode -mode $mode -liberty [corner_libraries FF]
}
foreach slice $slices {
    read_spef -path $slice $slice_final/tcf_slice.spef
}
read_spef $top_final/tcf.spef

proc worst_hold {pins} {
    set worst ""
    foreach scene {func shift} {
        with_output_to_variable text {
            report_checks -scenes $scene -path_delay min -through $pins -format slack_only
        }
        foreach line [split $text \n] {
            if {[regexp {^\s*(.+?)\s+(-?[0-9.]+)\s*$} $line -> group slack] && $group ne "Group"} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return $worst
}

puts [format "%-22s %6s %6s %10s %10s" leaf sinks new into_ps out_ps]
dict for {leaf flops} $leaves {
    set inputs {}
    set outputs {}
    set sinks 0
    foreach pin [get_pins -of_objects [get_nets $leaf]] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_property $pin full_name]
        set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
        if {$inst in $added} continue
        incr sinks
        foreach name {D SI} {
            lappend inputs {*}[get_pins -quiet $inst/$name]
        }
        lappend outputs {*}[get_pins -quiet $inst/QN]
    }
    puts [format "%-22s %6d %6d %10s %10s" $leaf $sinks [llength $flops] [worst_hold $inputs] [worst_hold $outputs]]
}
