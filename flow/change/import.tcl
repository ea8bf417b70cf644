source [file join [file dirname [info script]] .. top load.tcl]

# The routed nets' wiring goes into the patched database itself. A database read back from DEF
# extracts each via as a resistor of its own, about 10 ohm a net more than the routed top, which
# moves flat timing by 3 ps with nothing changed.
load_libraries
read_db [file join $stage_dir .. patch tcf.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc layer {name} {
    set found [$::tech findLayer $name]
    if {$found eq "NULL"} {
        error "no layer $name"
    }
    return $found
}

set encoder [odb::dbWireEncoder]
set file [open [file join $stage_dir routes.txt]]
set count 0
while {[gets $file line] >= 0} {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set paths [regsub -all {\m(ROUTED|NEW)\M} [lrange $line 1 end] "\n"]
    foreach path [split [string trim $paths] \n] {
        set path [string map {( " " ) " "} $path]
        $encoder newPath [layer [lindex $path 0]] ROUTED
        set x {}
        set y {}
        for {set index 1} {$index < [llength $path]} {incr index} {
            set word [lindex $path $index]
            if {$word eq "RECT"} {
                $encoder addRect {*}[lrange $path [expr {$index + 1}] [expr {$index + 4}]]
                incr index 4
            } elseif {[string is integer -strict $word] || $word eq "*"} {
                set next [lindex $path [expr {$index + 1}]]
                if {$word ne "*"} {
                    set x $word
                }
                if {$next ne "*"} {
                    set y $next
                }
                $encoder addPoint $x $y
                incr index
            } else {
                set via [$tech findVia $word]
                if {$via eq "NULL"} {
                    error "no via $word on $name"
                }
                $encoder addTechVia $via
            }
        }
    }
    $encoder end
    incr count
}
close $file
puts "$count nets rewired"

check_placement
save_stage
