source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# views of the hardened blocks that the layout instantiates
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
