# 1.2 GHz speed grade (release 1.5): the top's constraints with clk at 833 ps in func and bist;
# the port budgets stay in ps, as the 1.06 GHz grade's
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

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# budgets at the pins, from each clock's mean arrival
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

set core_inputs [get_ports {pix_valid pix_data[*] flt_ready test_mode scan_en scan_in[*]}]
set core_inputs [delete_from_list $core_inputs [get_ports {scan_in[39]}]]
set core_outputs [get_ports {pix_ready flt_valid flt_data[*] scan_out[*]}]
set core_outputs [delete_from_list $core_outputs [get_ports {scan_out[39]}]]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

if {$::MODE eq "shift"} {
    # every input keeps its 20 ps minimum in shift, since the same flip-flops outside drive it in both modes
    set_input_delay {*}$core -max 4000 $core_inputs
    set_input_delay {*}$core -min 20 $core_inputs
    set_output_delay {*}$core -max 4000 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs
    set_input_delay {*}$bus -max 4000 [concat $bus_inputs [get_ports {scan_in[39]}]]
    set_input_delay {*}$bus -min 20 [concat $bus_inputs [get_ports {scan_in[39]}]]
    set_output_delay {*}$bus -max 4000 [concat $bus_outputs [get_ports {scan_out[39]}]]
    set_output_delay {*}$bus -min 0 [concat $bus_outputs [get_ports {scan_out[39]}]]
} else {
    # pixel and filtered streams, test ports on clk
    set_input_delay {*}$core -max 425 $core_inputs
    set_input_delay {*}$core -min 20 $core_inputs
    set_output_delay {*}$core -max 380 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs

    # apb
    set_input_delay {*}$bus -max 5000 $bus_inputs
    set_input_delay {*}$bus -min 0 $bus_inputs
    set_output_delay {*}$bus -max 5000 $bus_outputs
    set_output_delay {*}$bus -min 0 $bus_outputs

    # the apb_clk scan chain
    set_input_delay {*}$bus -max 425 [get_ports {scan_in[39]}]
    set_input_delay {*}$bus -min 20 [get_ports {scan_in[39]}]
    set_output_delay {*}$bus -max 380 [get_ports {scan_out[39]}]
    set_output_delay {*}$bus -min 0 [get_ports {scan_out[39]}]
}

# reset pins
set core_reset_stages [get_pins {u_reset.u_core.first_stage*/D u_reset.u_core_in_apb.first_stage*/D}]
set bus_reset_stages [get_pins {u_reset.u_apb.first_stage*/D u_reset.u_apb_in_core.first_stage*/D}]
# rst_n is asynchronous and reaches only the first stages of its two synchronisers, so the bound
# only keeps that wire within a core period
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stages
# rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages
# apb_rst_n likewise reaches only the first stages of its two synchronisers
set_max_delay 833 -ignore_clock_latency -from [get_ports apb_rst_n] -to $bus_reset_stages
# apb_rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports apb_rst_n] -to $bus_reset_stages

# apb handshake
set request_stage [get_pins u_apb.u_request_sync.first_stage*/D]
set acknowledge_stage [get_pins u_apb.u_acknowledge_sync.first_stage*/D]
set bus_held [get_cells {u_apb.held_address* u_apb.held_write* u_apb.held_wdata*}]
set core_held [get_cells {u_apb.held_rdata* u_apb.held_error*}]
# the request enters clk through a two-stage synchroniser, and a core period bounds the wire to it
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to $request_stage
# the request has no hold relation to clk
set_false_path -hold -from [get_clocks apb_clk] -to $request_stage
# the acknowledge enters apb_clk through a two-stage synchroniser
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
# the acknowledge has no hold relation to apb_clk
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage
# address, direction and write data are loaded with the request and hold until the acknowledge,
# so clk reads them two core periods after the request at the earliest
set_max_delay 833 -ignore_clock_latency -from $bus_held -to [get_clocks clk]
# the held request fields do not change while clk reads them
set_false_path -hold -from $bus_held -to [get_clocks clk]
# read data and error are loaded with the acknowledge and hold until the next request,
# so apb_clk reads them two apb periods later at the earliest
set_max_delay 833 -ignore_clock_latency -from $core_held -to [get_clocks apb_clk]
# the held response does not change while apb_clk reads it
set_false_path -hold -from $core_held -to [get_clocks apb_clk]
