set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L SL R} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list [file join $platform_dir lef fakeram_256x128.lef]]

# slow corner, LVT first, since the first library read sets the units
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend slow_libs [file join $platform_dir lib NLDM fakeram_256x128.lib]

# the platform's congestion list, every flop without a scan twin, and RVT, which only the
# instantiated clock gates use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# scan flops have QN only, like the plain flops that synthesis is left with
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

set tap_cell TAPCELL_ASAP7_75t_L
