# floorplan
set core_width 140.994
set core_height 93.96
set core_margin 1.08
set macro_master fakeram_256x128
set macro_halo 2.0
set tap_distance 25

# macro column from the west edge, as bank, orientation and the space before it
set macro_column {
    0 MY 0.0
    1 R0 10.0
    2 MY 0.0
    3 R0 10.0
}

# macro k is bank k, found from its pair of tcf_bank and its place within the pair
proc macro_bank {name} {
    if {![regexp {g_pair\\?\[(\d)\\?\]\.u_bank\.g_macro\\?\[(\d)\\?\]} $name -> pair macro]} {
        error "no bank in macro name $name"
    }
    expr {2 * $pair + $macro}
}

# spine pins from north to south, with clk at the middle of the east edge and adv beside it
set pins_north {scan_in* test_mode scan_en lane_in* win_base* win_slope* rst ctrl_*}
set pins_centre {adv clk}
set pins_south {bist_en bist_write bist_read bist_addr* bist_data bist_clear bist_fail* lane_out* scan_out*}
set pin_layer M4

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# over a macro the M5 pairs start 1.2 um in, so that the last pair stays clear of the macro's edge
set strap_macro {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}

# scan
set scan_chains 4
set scan_chain_limit 1000

# placement
set place_density 0.60
set signal_layers M2-M6
