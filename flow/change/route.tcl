source [file join [file dirname [info script]] .. top load.tcl]

# A scratch session: every net that the change leaves alone is made special, with its shapes as
# special wires, so that the router treats them as fixed and routes the changed nets around
# them. The changed nets' wires are then copied into the patched database by the import step.
load_libraries
read_db [file join $stage_dir .. patch tcf.odb]
set block [ord::get_db_block]
set change_layers $::env(CHANGE_LAYERS)

set file [open [file join $stage_dir .. patch touched.txt]]
set touched [split [string trim [read $file]] \n]
close $file
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set changed($name) 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[info exists changed([$net getName])] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "$held nets held as special wires, [llength $touched] nets to route on $change_layers"

# the changed nets on the change's layers alone
set_routing_layers -signal $change_layers
global_route -verbose
lassign [split $change_layers -] bottom top
set reports [file join $stage_dir reports]
file mkdir $reports
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc [file join $reports drc.rpt]

set file [open [file join $stage_dir routed.txt] w]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    puts $file "$name [expr {$wire eq "NULL" ? "open" : "routed"}]"
}
close $file
write_def [file join $stage_dir scratch.def]
