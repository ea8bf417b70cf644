# top revision: floorplan by data flow, planned repeaters and spare cells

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

# planned repeaters on the spine's buses: BUFx4 every repeater_spacing um, from the wire's
# delay and edge rate on M5 (specification, Repeater plan). A load group nearer than
# repeater_reach to the last stage takes no repeater of its own.
set repeater_cell BUFx4_ASAP7_75t_L
set repeater_spacing 100.0
set repeater_reach 60.0
set repeater_max_loads 12
set repeater_prefix repeater

# the timing ECO on the routed top aims at the release's sign-off targets of 30 ps setup and 8 ps
# hold, with a few ps in hand for the new wires
set eco_setup_margin 35
set eco_hold_margin 8.5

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

# cells of one cluster: half inverters, a fifth AND-OR cells, about 15% five- to eight-input
# AO and OA, the rest two- to four-input AND, OR, AO and OA, then buffers
set spare_cells {
    INVx1 150 INVx2 60 INVx3 20
    AO32x1 40 AO21x1 26 AO22x1 26
    AO33x2 12 AO222x2 12 AO322x2 10 AO332x1 10 OA33x2 8 OA222x2 9 OA331x1 8
    AND2x2 10 AND3x1 8 AND4x1 6 OR2x2 10 OR3x1 8 OR4x1 6 OA21x2 12 OA22x2 9
    BUFx2 100 BUFx4 40 BUFx6f 20
}
set spare_flops 60
