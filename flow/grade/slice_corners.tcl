# 1.2 GHz grade: the slice's corners and tree settings (flow/corners.tcl), with the slice's latency plan
# the slow and the fast corner from the clock tree on, each with the memories' view, and the
# typical one for the final reports
proc corner_libraries {corner} {
    global platform_dir
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            # the older release where the kit ships two, as in synthesis
            set pattern [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            lappend libs [lindex [lsort [glob $pattern]] 0]
        }
    }
    lappend libs [file join $platform_dir lib NLDM fakeram_256x128.lib]
}

proc load_corners {name {corners {slow SS fast FF}}} {
    global tech_lef cell_lefs macro_lefs
    define_corners {*}[dict keys $corners]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach {corner suffix} $corners {
        foreach lib [corner_libraries $suffix] {
            read_liberty -corner $corner $lib
        }
    }
    read_db [file join $::stage_dir .. $name $::level.odb]
}

# clock wires are estimated on the layer that the tree is routed on, well below the platform's value
set clock_wire_layer M5
set clock_layers M4-M6

# room for the flat timing at the top, which reads hold inside the slice a few ps worse
set hold_margin 10

# the SDC again, against the tree, with the clock wires at the value that the tree was built with
proc load_tree_constraints {} {
    global clock_wire_layer
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
}

# shift brings the inputs in with no delay, against 20 ps in func, so their hold is repaired
# in shift as well before func is read again
proc repair_shift_hold {} {
    global hold_margin
    set ::MODE shift
    load_tree_constraints
    repair_timing -hold -hold_margin $hold_margin
    set ::MODE func
    load_tree_constraints
}

# The slice's latency plan. The product sums from the S1 product registers into the S2 window
# registers are the slice's longest paths at 833 ps (+7.4 ps in the trial), the paths out of the
# window registers into the compare lanes have over 170 ps in hand, and the paths into the product
# registers about 20 ps. So the window registers take their clock one buffer step later, about
# 38 ps at SS, and the product registers keep theirs. Each step is a clock buffer of this cell
# on the group's own branch of a leaf net. scripts/slice_groups.tcl reports the arrivals.
set latency_buffer BUFx4_ASAP7_75t_L
set latency_plan {
    S2_window {steps 1 patterns {u_window.upper* u_window.lower*}}
}
