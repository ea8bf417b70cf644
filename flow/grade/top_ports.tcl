# 1.2 GHz grade: the second top revision's port gaps (flow/revision2/ports.tcl), with the scan
# inputs of the clk chains among the inputs that keep them
# The port budgets count from sign-off's mean arrival over the top's registers, while the flat
# timing counts from the mean over both levels, which the slices' flip-flops hold later at SS and
# earlier at FF than the top's own. The layout keeps the gaps in hand on the pixel and
# filtered-stream inputs in func, so that the flat timing meets its floors on the same nets.
proc keep_port_gaps {hold_gap} {
    global input_setup_gap
    # the 1.2 GHz grade: the scan inputs of the clk chains feed the scan port registers, whose
    # input hold the flat timing reads with the same gap
    set inputs [get_ports {pix_valid pix_data[*] flt_ready}]
    foreach port [get_ports {scan_in[*]}] {
        if {[get_full_name $port] ne {scan_in[39]}} {
            lappend inputs $port
        }
    }
    set core [at_mean_arrival clk]
    set_mode func
    set_input_delay {*}$core -max [expr {425 + $input_setup_gap}] $inputs
    set_input_delay {*}$core -min [expr {20 - $hold_gap}] $inputs
}
