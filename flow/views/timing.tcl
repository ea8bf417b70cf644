source [file join [file dirname [file normalize [info script]]] .. cells.tcl]

set corner $::env(CORNER)
set database $::env(DATABASE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# this corner's cells alone, LVT first for the units, the older release where the kit ships two
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set pattern [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        read_liberty [lindex [lsort [glob $pattern]] 0]
    }
}
read_liberty [file join $platform_dir lib NLDM fakeram_256x128.lib]

read_db $database
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$database holds no routed wires, and the views are written from the routed slice"
}

# the port drivers are left out, since the model would count the clock driver into every arc
set source [open constraints/tcf_slice.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc [file join $view_dir tcf_slice_[string tolower $corner].sdc]
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink

# the routed slice, with its clock tree and the port budgets against it
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set spef [file join $view_dir tcf_slice_[string tolower $corner].spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
file delete $spef

report_checks -path_delay max -format end -group_path_count 5
write_timing_model -library_name tcf_slice_[string tolower $corner] -cell_name tcf_slice \
    [file join $view_dir tcf_slice_[string tolower $corner].lib]
