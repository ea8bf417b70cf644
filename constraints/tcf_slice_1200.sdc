# 1.2 GHz speed grade (release 1.5): the slice's constraints with clk at 833 ps in func and bist
set_cmd_units -time ps -capacitance fF

# mode, one of func, shift and bist
if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}

# clk
if {$::MODE eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
if {$::MODE eq "shift"} {
    # shift holds the clock gates open and selects every scan input
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
    # func and bist run with the test controls at rest
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# budgets at the spine edge
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set outside [at_mean_arrival clk]
set gate_enable [get_ports adv]
set registered_inputs [all_inputs -no_clocks]
set registered_inputs [delete_from_list $registered_inputs $gate_enable]

if {$::MODE eq "shift"} {
    set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # the grade's first derivation from the top laid out on the trial slice: inputs by 232 ps and
    # outputs 473 ps before the next edge against the slice's mean register arrival as that
    # script counted it, with the slice's clock-to-output inside the mean; each taken with 20 ps
    # in hand and rounded up. The routed top's own figures, counted from the clock pin, stand in
    # the specification (Speed grade at 1.2 GHz, Budgets) and are open
    set_input_delay {*}$outside -max 260 $registered_inputs
    set_input_delay {*}$outside -min 20 $registered_inputs
    set_output_delay {*}$outside -max 500 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]

    # adv comes from a top flip-flop beside the clock pin and feeds the root clock gates; the first
    # derivation read it 219 ps before the slice's mean, so its budget is the 20 ps floor
    set_input_delay {*}$outside -max 20 $gate_enable
    set_input_delay {*}$outside -min 20 $gate_enable
}
