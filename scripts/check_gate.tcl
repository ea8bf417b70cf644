source [file join [file dirname [file normalize [info script]]] .. flow cells.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join constraints $level.sdc]}]
file mkdir $report_dir

set failures 0
proc fail {category what} {
    puts "FAIL $category: $what"
    incr ::failures
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# the object queries are wrapped while the SDC is read, since the timer only warns when a pattern
# matches nothing and the constraint then covers less than it says
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
set unmatched {}
foreach command $queries {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

set ::MODE $mode
if {[catch {read_sdc $sdc} message]} {
    fail sdc "$sdc stops in $mode mode: $message"
}
foreach query $unmatched {
    fail sdc "'$query' matches nothing in $mode mode"
}

foreach command $queries {
    rename $command {}
    rename sdc_$command $command
}

# unconstrained endpoints and other gaps
# the scan inputs stay open until the chains are stitched after global placement, so an open SI
# pin is not counted as unconstrained
source [file join $platform_dir setRC.tcl]
set open_scan_inputs {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        dict set open_scan_inputs "[plain_name $inst]/SI" 1
    }
}

set setup_report [file join $report_dir check_setup_$mode.txt]
check_setup -verbose > $setup_report
set source [open $setup_report]
set groups {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s+(\S.*)$} $line -> item]} {
        dict lappend groups $heading $item
    } elseif {[string trim $line] ne ""} {
        regsub {^Warning: } [string trim $line] {} heading
        dict set groups $heading {}
    }
}
close $source

dict for {heading items} $groups {
    if {[string match -nocase "*unconstrained endpoint*" $heading]} {
        set items [lmap item $items {
            if {[dict exists $open_scan_inputs $item]} continue
            set item
        }]
        if {![llength $items]} continue
        set heading "[llength $items] unconstrained endpoints besides open scan inputs"
    }
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    fail constrained "$mode mode: $heading [join $shown {, }]"
}
puts "[dict size $open_scan_inputs] open scan inputs left out until stitching"

# macros
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

proc inside {box outer} {
    expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
        fail macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![inside $box $die]} {
        fail macro "$name lies outside the die"
    } elseif {![inside $box $core]} {
        fail macro "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        fail macro [format "%s at (%.4f, %.4f) is off the manufacturing grid" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {($x - $row_x) % $site_width || ($y - $row_y) % $row_height} {
        fail macro [format "%s at (%.4f, %.4f) is off the placement grid" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
    set first [lindex $macros $index]
    set box [$first getBBox]
    foreach second [lrange $macros $index+1 end] {
        set other [$second getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail macro "[plain_name $first] overlaps [plain_name $second]"
        }
    }
}
puts "[llength $macros] macros checked"

# supplies
set supplies {POWER VDD GROUND VSS}
dict for {type name} $supplies {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail supply "no $type net $name"
    }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supplies $type]} continue
        set net [$iterm getNet]
        set wanted [dict get $supplies $type]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {[incr open] <= 5} {
                set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
                fail supply "[plain_name $inst]/[[$iterm getMTerm] getName] is on $found, not $wanted"
            }
        }
    }
}
if {$open > 5} {
    fail supply "[expr {$open - 5}] more supply pins off their net"
}
# cells sit off their rows until detailed placement, so the grid is checked as shapes alone and
# the cell pins by their nets above
foreach name [dict values $supplies] {
    if {[catch {check_power_grid -net $name -floorplanning -error_file [file join $report_dir power_grid_$name.rpt]} message]} {
        fail supply "$name is not in one piece: $message"
    }
}

if {$failures} {
    puts "check_gate: $failures faults in $mode mode"
    exit 1
}
puts "check_gate: $mode mode passes"
