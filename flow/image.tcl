source [file join [file dirname [file normalize [info script]]] cells.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# cells, macros and the upper straps, since the rails would hide the rows
set options {}
foreach layer {M1 M2 M3 M4} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1600 {*}$options $::env(IMAGE)
