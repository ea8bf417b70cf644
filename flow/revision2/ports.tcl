# The port budgets count from sign-off's mean arrival over the top's registers, while the flat
# timing counts from the mean over both levels, which the slices' flip-flops hold later at SS and
# earlier at FF than the top's own. The layout keeps the gaps in hand on the pixel and
# filtered-stream inputs in func, so that the flat timing meets its floors on the same nets.
proc keep_port_gaps {hold_gap} {
    global input_setup_gap
    set inputs [get_ports {pix_valid pix_data[*] flt_ready}]
    set core [at_mean_arrival clk]
    set_mode func
    set_input_delay {*}$core -max [expr {425 + $input_setup_gap}] $inputs
    set_input_delay {*}$core -min [expr {20 - $hold_gap}] $inputs
}
