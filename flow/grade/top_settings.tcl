# 1.2 GHz grade: the second top revision's settings (flow/revision2/settings.tcl), with the grade's
# port buffers, hold margin for the timing ECO and latency plan
# the global placer's draw
set place_seed 1

# row registers, by the RTL's names and the widths of rtl/tcf_pkg.sv
set lane_register {u_sequencer.lanes[%d]$_DFFE_PP_}
set merge_register {u_output.merge_data[%d]$_DFF_P_}
set lane_in_pins lane_in
set lane_out_pins lane_out

# each row group sits in a box beside its slice's pins, this far out from the slice edge and
# this wide, and reaching this far above and below the pins
set row_box_gap 2.0
set row_box_width 10.0
set row_box_reach 2.0

# the class counters at the north end and the shared T2 bits at the south end, each in a box
# across the spine between the row boxes, this tall. T0 and T3 follow their pins.
set north_registers {u_counters.*}
set south_registers {u_output.merge_valid* u_output.merge_hit* u_output.merge_hit_index*}
set merge_shared_bits 16
set end_box_height 80.0

# planned repeaters on the spine's buses and on the nets between data ports and slices: BUFx4
# every repeater_spacing um, with the trunks held to trunk_layers. A load group nearer than
# repeater_reach to the last stage takes no repeater of its own.
set repeater_cell BUFx4_ASAP7_75t_L
set repeater_spacing 100.0
set repeater_reach 60.0
set repeater_max_loads 12
set repeater_prefix repeater
set trunk_layers M5-M7
set repeater_skipped_ports {clk apb_clk rst_n apb_rst_n scan_en test_mode}

# port buffers are LVT but on these inputs, scan_in standing for its bus
set fast_ports {pix_valid flt_ready scan_in}
# at 833 ps the inputs that select every bit of a T0 or T3 entry take a stronger port buffer
set strong_ports {pix_valid flt_ready}
set strong_port_cell BUFx6f_ASAP7_75t_SL

# the timing ECO on the routed top aims at the release's sign-off targets of 30 ps setup and 8 ps
# hold, with a few ps in hand for the new wires. At 833 ps sign-off read hold 3 ps under the
# ECO's margin of 8.5 ps (+5.5 ps from u_sequencer to the shared T2 bits at FF), so the grade's
# margin is 12 ps, which took it to +11.6 ps; it also pads several hundred scan ends more.
set eco_setup_margin 35
set eco_hold_margin 12.0
# On the routed top the ECO's setup repair changes a few cells at a time and at 833 ps took back
# every change, so the top's setup is what the tree and route stages leave; their setup repair,
# which otherwise aims at zero, aims at this. With 20 ps and a hold margin of 10 ps the top came
# out at -6.2 ps by the layout's extraction, with 25 ps and 12 ps at +25.5 ps.
set route_setup_margin 25
set port_repeater_cell BUFx6f_ASAP7_75t_L

# spare cells, two clusters of the spine. Each cluster box is given by its distance from the
# spine's north or south end and its height, and spans the spine between the row boxes.
set spare_prefix spare
set spare_clusters {north 20.0 south 20.0}
set spare_cluster_height 80.0
set spare_row_step 4
set spare_site_step 9
set spare_tie_fanout 8
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_free_ties {TIEHIx1_ASAP7_75t_L 6 TIELOx1_ASAP7_75t_L 6}

# cells of one cluster: release 1.2's mix of inverters, AND-OR and OR-AND cells, AND, OR and
# buffers, with ten each of NAND2, NOR2, XOR2 and XNOR2 added to it
set spare_cells {
    INVx1 150 INVx2 60 INVx3 20
    NAND2x1 10 NOR2x1 10 XOR2x1 10 XNOR2x1 10
    AO32x1 40 AO21x1 26 AO22x1 26
    AO33x2 12 AO222x2 12 AO322x2 10 AO332x1 10 OA33x2 8 OA222x2 9 OA331x1 8
    AND2x2 10 AND3x1 8 AND4x1 6 OR2x2 10 OR3x1 8 OR4x1 6 OA21x2 12 OA22x2 9
    BUFx2 100 BUFx4 40 BUFx6f 20
}
set spare_flops 60

# clock latency plan: each group's arrival against the slices' flip-flops, in ps at SS and FF.
# The tree builds the slow corner's figure with its own cells; the fast one follows from the cells.
#
# Rederived at 833 ps: S4 to T2 hold does not follow the period, so the T2 advance of rows 0 to 2
# stays. Setup from T2 into the class counters is the top's shortest at 833 ps (+6.7 ps at
# sign-off from row 3's merge bits after the scan port registers and hold at the branches), and
# T2 to T3 hold, which kept row 3 at 0, now takes its delay cells on the branches from the merge
# bits, so row 3 and the shared T2 bits are advanced as well: by half the other rows' offset, the
# counters still took row 3's bits 25 ps early at SS, so by the same offset.
# The scan order needs G_ctl at the latest arrival, so no group runs later than it.
#
# The fast column is what the grade's tree gives at FF against the grade's slices, whose flops the
# top's tree reaches about 10 ps earlier at FF than at SS (the grade's group arrival report); the
# tree builds the slow column alone, and the scan order reads the two columns' order, which is
# release 1.4's.
set latency_plan {
    G_in {slow 0 fast 10}
    G_lane {slow 0 fast 10}
    G_merge_0 {slow -20 fast -4}
    G_merge_1 {slow -20 fast -4}
    G_merge_2 {slow -20 fast -4}
    G_merge_3 {slow -20 fast -4}
    G_out {slow 0 fast 10}
    G_ctl {slow 0 fast 10}
}

# hold repair alone may take the kit's delay cells and RVT buffers, which every other step bars
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# the route stage sizes up flops, inverters and buffers whose edge at SS at a load exceeds
# edge_limit less edge_slope per um of the net's span, a few ps inside the cure's own margin
set edge_limit 66.0
set edge_slope 0.22
set edge_sizes {
    SDFH {1 2 3 4}
    INV {1 2 3 4 5 6 8}
    BUF {2 3 4 5 6f 8}
}

# gaps between the flat mean arrival and sign-off's, at SS for input setup and at FF for input
# hold, from the group arrival report on the routed top
#
# Rederived at 833 ps from the grade's group arrival report: at FF the flat mean comes 7.6 ps
# before sign-off's (+2.0 against +9.6 ps), so the flat view read the scan port registers' input
# hold at +6.3 ps with release 1.4's 5 ps gap; the grade's gap is 8 ps. At SS the flat mean comes
# 4.7 ps after sign-off's, which only helps input setup, and the setup gap stays.
set input_setup_gap 10.0
set input_hold_gap 8.0
