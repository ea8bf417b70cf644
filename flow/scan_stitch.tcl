source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

load_stage global_place

# chain k takes the k-th strip of scan flops counted from the spine edge
set flops [lsort -integer -decreasing -index 1 [scan_flops]]
set strips [split_strips $flops $scan_chains]
set longest [llength [lindex $strips 0]]
if {$longest > $scan_chain_limit} {
    error "[llength $flops] scan flops need chains of $longest, over the limit of $scan_chain_limit"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    stitch_chain $chain [snake_order [lindex $strips $chain]]
}

estimate_parasitics -placement
report_stage
save_stage
