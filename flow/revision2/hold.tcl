source $::env(LAYOUT_HOOKS)

# hold repair with the delay cells and RVT buffers, every other buffer barred for the step
proc repair_hold {args} {
    global hold_cells dont_use_cells
    set buffers {}
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {[regexp {^(BUF|HB)} $name] && $name ni $hold_cells} {
            lappend buffers $cell
        }
    }
    set_dont_use $buffers
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold {*}[hold_repair_options] {*}$args
    unset_dont_use $buffers
    set_dont_use $dont_use_cells
}
