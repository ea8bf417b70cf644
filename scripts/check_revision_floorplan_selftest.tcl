set check_revision_library 1
source [file join [file dirname [file normalize [info script]]] check_revision_floorplan.tcl]
load_layout $::env(DEF)

set block [ord::get_db_block]
set found [instances]

# a lane flop of u_slice2 moved up into the row of u_slice1
set lane_flop [format $lane_register [expr {2 * $bits(LANE_IN_BITS)}]]
set flop [dict get $found $lane_flop]
set row_pitch [expr {[[[$block findInst u_slice1] getBBox] yMin] - [[[$block findInst u_slice2] getBBox] yMin]}]
lassign [$flop getLocation] x y
$flop setLocation $x [expr {$y + $row_pitch}]
puts [format "moved %s %.2f um north" $lane_flop [um $row_pitch]]

# a south spare moved up to the middle of the spine. The spares are FIRM, which the database
# will not move, so the cell is made PLACED first.
set spare [format "%s_south_%04d" $spare_prefix 0]
set cell [dict get $found $spare]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$cell setPlacementStatus PLACED
lassign [$cell getLocation] x y
$cell setLocation $x $middle
puts [format "moved %s %.2f um north" $spare [um [expr {$middle - $y}]]]

check_revision_floorplan

# brackets in the flop's name must not act as a glob set
set expected [list \
    "u_slice2 lane flop in another row" "u_slice2 lane_in: 1 of * flops outside the row box, worst $lane_flop *" \
    "south spare out of its cluster" "${spare_prefix}_south: 1 of * cells outside the box, worst $spare *"]
set caught 0
set unexpected $failures
foreach {fault pattern} $expected {
    set index [lsearch -glob $unexpected [string map {[ \\[ ] \\]} $pattern]]
    if {$index < 0} {
        puts "MISSED $fault"
        continue
    }
    puts "caught $fault"
    incr caught
    set unexpected [lreplace $unexpected $index $index]
}
foreach failure $unexpected {
    puts "UNEXPECTED $failure"
}

if {$caught != [llength $expected] / 2 || [llength $unexpected]} {
    puts "check_revision_floorplan_selftest: [expr {[llength $expected] / 2 - $caught}] faults missed, [llength $unexpected] other failures"
    exit 1
}
puts "check_revision_floorplan_selftest: both faults caught and nothing else"
