source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]

set slice_final $::env(SLICE_FINAL)
set top_final $::env(TOP_FINAL)
set report_dir $::env(REPORT_DIR)
set skew_limit $::env(SKEW_LIMIT)
set slack_limit $::env(SLACK_LIMIT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set modes {func shift bist}
set corners {slow SS fast FF}
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set failures {}
proc fail {message} {
    global failures
    puts "FAIL $message"
    lappend failures $message
}

foreach file [list $slice_final/tcf_slice.v $slice_final/tcf_slice.spef $top_final/tcf.v $top_final/tcf.spef] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# cells of each corner, LVT first for the units and the older release where the kit ships two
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

dict for {corner suffix} $corners {
    foreach lib [corner_libraries $suffix] {
        read_liberty $lib
    }
}

# both levels flat, each slice copy with its own parasitics
read_verilog $slice_final/tcf_slice.v
read_verilog $top_final/tcf.v
link_design tcf

# each mode of the sign-off SDC in a mode of its own, timed at both corners
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
    set_mode $mode
    set ::MODE $mode
    read_sdc constraints/tcf.sdc
    set_propagated_clock [all_clocks]
    dict for {corner suffix} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $suffix]
        lappend scenes ${mode}_$corner
    }
}
foreach slice $slices {
    read_spef -path $slice $slice_final/tcf_slice.spef
}
read_spef $top_final/tcf.spef

# setup and hold
proc worst_slack {scene side} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $side -format slack_only
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(.+?)\s+(-?[0-9.]+)\s*$} $line -> group slack] && $group ne "Group"} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set summary [list [format "%-12s %10s %10s %10s %10s" scene setup_ps hold_ps skew_ps limit_ps]]
foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format end > [file join $report_dir ${scene}_setup.txt]
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format end > [file join $report_dir ${scene}_hold.txt]
    report_checks -scenes $scene -path_delay min_max -group_path_count 3 > [file join $report_dir ${scene}_paths.txt]
    set setup($scene) [worst_slack $scene max]
    set hold($scene) [worst_slack $scene min]
    foreach side {setup hold} {
        set slack [set ${side}($scene)]
        if {$slack eq ""} {
            fail "$scene: no $side check was timed"
        } elseif {$slack < $slack_limit} {
            fail "$scene: $side slack $slack ps, under $slack_limit ps"
        }
    }
}

# skew across the hierarchy: the spread of the rising edge's arrival, midway between early and
# late, over every register and memory clock pin of each clock
set clock_pins [all_registers -clock_pins]
set memory_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeram_256x128"] -filter "is_register_clock"]
puts "[llength $clock_pins] register and memory clock pins, [llength $memory_pins] of them at memories"
if {[llength $memory_pins] != 4 * [llength $slices]} {
    fail "[llength $memory_pins] memory clock pins found, against [expr {4 * [llength $slices]}]"
}

foreach scene $scenes {
    set arrivals {}
    set missing 0
    foreach pin $clock_pins {
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        set found 0
        foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
            dict lappend arrivals $clock [list [expr {($early + $late) / 2}] [get_full_name $pin]]
            set found 1
        }
        if {!$found} {
            incr missing
        }
    }
    if {$missing} {
        fail "$scene: $missing clock pins see no rising clock edge"
    }
    set spread 0
    dict for {clock pins} $arrivals {
        set sorted [lsort -real -index 0 $pins]
        lassign [lindex $sorted 0] first first_pin
        lassign [lindex $sorted end] last last_pin
        set skew [expr {$last - $first}]
        puts [format "%s %s: %d pins, arrival %.1f to %.1f ps, skew %.1f ps (%s to %s)" \
            $scene $clock [llength $pins] $first $last $skew $first_pin $last_pin]
        if {$skew > $skew_limit} {
            fail [format "%s %s: skew %.1f ps over the limit of %s ps" $scene $clock $skew $skew_limit]
        }
        set spread [expr {max($spread, $skew)}]
    }
    lappend summary [format "%-12s %10s %10s %10.1f %10s" $scene $setup($scene) $hold($scene) $spread $skew_limit]
}
set channel [open [file join $report_dir summary.txt] w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {[llength $failures]} {
    error "flat timing fails: [llength $failures] limits missed"
}
puts "flat timing passes"
