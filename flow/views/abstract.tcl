source [file join [file dirname [file normalize [info script]]] .. cells.tcl]

set database $::env(DATABASE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $database

# each layer that the slice uses is blocked whole, so the top crosses a slice on M7 alone
write_abstract_lef -bloat_occupied_layers [file join $view_dir tcf_slice.lef]
