# 1.2 GHz grade: the synthesis script (tools/synth.tcl) with a setup margin on clk
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
source [file join [file dirname [info script]] .. flow cells.tcl]

set_thread_count 8

foreach lib $slow_libs {
    read_liberty $lib
}
# scan flops stay out of synthesis, since the layout swaps them in
set_dont_use [concat $dont_use_cells SDF*]

# registers as written, for sign-off's register check and the equivalence proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$top eq "tcf"} {
    read_rtl -top $top -blackbox tcf_slice {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}
read_sdc -read_dir $::env(SIGNOFF_HOME) $sdc

# the 1.2 GHz grade's synthesis margin: the layout reads the top's adders and the flt_ready and
# pix_valid cones 20 to 25 ps slower than the synthesis estimate at 833 ps, so synthesis builds
# against 40 ps more setup uncertainty on clk than the constraints give; the layout and sign-off
# keep the constraints' 30 ps
set_clock_uncertainty -setup 70 [get_clocks clk]

# instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $clock_gates
puts "kept [llength $clock_gates] clock gates"

# the sequencer drives each slice's adv from a copy of its own, placed beside that slice
if {$top eq "tcf"} {
    for {set copy 0} {$copy < 9} {incr copy} {
        set_dont_touch [get_cells [format {u_sequencer.adv[%d]*} $copy]]
    }
}

synthesize -effort high -stages [file join $out_dir stages]

report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 -format end > [file join $out_dir endpoints.txt]
report_checks -path_count 5 > [file join $out_dir paths.txt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir $top.v]
