# 1.2 GHz grade: the second top revision's hold repair (flow/revision2/hold.tcl), with hold at the
# branches ahead of it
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
    file delete -force [file join $::stage_dir reports hold_branches.txt]
    clear_end_hold_cells
    # two rounds a little past the repair's margin, since a delay cell on one branch lightens its
    # neighbours' net and can take an end just under the margin
    foreach round {1 2} {
        hold_at_branches [expr {[dict get $args -hold_margin] + $::branch_margin_extra}]
    }
    repair_timing -hold {*}[hold_repair_options] {*}$args
    unset_dont_use $buffers
    set_dont_use $dont_use_cells
}

# Hold at the branches. An end whose setup is tight at SS takes its hold delay on the branch of
# its hold path next to the launching register or input port, where no setup path of the end
# passes, and not at its own input, which the setup path crosses: the T3 entries' inputs, which
# an early T2 merge group launches into at FF and which the flt_ready paths reach at the end of
# the cycle, and the T0 entries' inputs, which pix_data reaches at once and pix_valid at the end
# of the cycle. The branch's own pin must have setup to spare, and each branch takes one delay
# cell, the larger the further the end misses.
set branch_setup_limit 60.0
# With the fast corner alone loaded, as in the timing ECO's second pass, no end's setup at SS is
# known: every end then counts as tight, and a branch stands where its setup at FF is over this,
# which at the kit's SS to FF delay ratio of about 1.8 keeps its setup at SS over the limit, or
# where its setup at FF exceeds the end's by the lead, so that it is off the end's worst path
set branch_fast_limit 450.0
set branch_fast_lead 100.0
# A path from a pixel input starts 425 ps after the mean arrival at every corner, so its setup at
# SS is short of FF's by 1.8 times its internal delay alone: over the limit at SS where its setup
# at FF is over this
set branch_fast_port_limit 215.0
# the branch rounds aim this much past the repair's hold margin
set branch_margin_extra 2.0
set branch_cells {15 HB1xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 1e9 HB3xp67_ASAP7_75t_R}

proc hold_at_branches {margin} {
    global branch_setup_limit branch_fast_limit branch_fast_lead branch_fast_port_limit branch_cells
    set done {}
    set skipped 0
    set lines {}
    # each scene that the stage has loaded, since shift's scenes see misses of their own
    set scenes [lmap scene [sta::scenes] {$scene name}]
    if {[llength $scenes] == 0} {
        set scenes {{}}
    }
    set slow_loaded [expr {[lsearch -glob $scenes *slow*] >= 0}]
    set end_limit [expr {$slow_loaded ? $branch_setup_limit : 1e30}]
    set branch_limit [expr {$slow_loaded ? $branch_setup_limit : $branch_fast_limit}]
    set plan {}
    foreach scene $scenes {
        set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
        foreach pe [find_timing_paths -path_delay min {*}$options -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set end [get_property $pe endpoint]
            set setup [get_property $end slack_max]
            if {$setup >= $end_limit} continue
            set start [get_full_name [get_property $pe startpoint]]
            set line [format "%-12s %-60s hold %7.1f setup %7.1f from %s" $scene [get_full_name $end] [get_property $pe slack] $setup $start]
            # the first cell input after the launching register's output, or after an input port's
            # buffer, that a repair may change: past planned repeaters, port buffers and other cells
            # under dont-touch, and ahead of the end
            set branch ""
            set seen_output 0
            foreach point [get_property $pe points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    set seen_output 1
                    continue
                }
                if {!$seen_output || $pin eq $end} continue
                set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
                if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]} {
                    continue
                }
                set branch $pin
                break
            }
            if {$branch ne "" && !$slow_loaded && [get_property $branch slack_max] >= $setup + $branch_fast_lead} {
                # off the end's worst path by the lead at FF
            } elseif {$branch ne "" && !$slow_loaded && [string first / $start] < 0 && [get_property $branch slack_max] >= $branch_fast_port_limit} {
                # a pixel input's branch with its setup at SS over the limit
            } elseif {$branch eq "" || [get_property $branch slack_max] < $branch_limit} {
                lappend lines "$line: no branch with setup to spare, left to the repair"
                incr skipped
                continue
            }
            set name [get_full_name $branch]
            if {[dict exists $done $name]} continue
            dict set done $name 1
            # the delay cell by the end's deficit
            set deficit [expr {$margin - [get_property $pe slack]}]
            foreach {upto cell} $branch_cells {
                if {$deficit <= $upto} break
            }
            lappend plan $name $cell
            lappend lines "$line: $cell before $name"
        }
    }
    # the cells go in once every mode is read, since a path read before a change may not stand
    foreach {name cell} $plan {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_branch -net_name hold_branch
    }
    set reports [file join $::stage_dir reports]
    file mkdir $reports
    set file [open [file join $reports hold_branches.txt] a]
    puts $file [join $lines \n]
    close $file
    set judged [expr {$slow_loaded ? "with under $branch_setup_limit ps of setup at SS" : "of every end, SS not loaded"}]
    puts "hold at branches: [dict size $done] delay cells on branches of ends $judged, $skipped such ends left to the repair"
}

# Delay cells that an earlier repair put right before the input of an end whose setup is tight
# at SS delay its setup path as well, so they come out before hold is repaired again, which then
# puts the delay on the branches. Only with the slow corner loaded, since setup at SS decides.
proc clear_end_hold_cells {} {
    global branch_setup_limit
    set scenes [lmap scene [sta::scenes] {$scene name}]
    if {[lsearch -glob $scenes *slow*] < 0} {
        puts "end hold cells cleared: none, SS not loaded"
        return
    }
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match HB* $master] || [$inst isDoNotTouch]} continue
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL"} continue
        # a delay cell whose single load is a register's data input (through further delay cells)
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set load_inst [$load getInst]
        set steps 0
        while {[string match HB* [[$load_inst getMaster] getName]] && $steps < 4} {
            set next [[$load_inst findITerm Y] getNet]
            set further [lmap iterm [$next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $further] != 1} break
            set load [lindex $further 0]
            set load_inst [$load getInst]
            incr steps
        }
        if {![[$load_inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
        set setup [get_property [get_pins [$load_inst getName]/D] slack_max]
        if {$setup ne "" && $setup < $branch_setup_limit} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "end hold cells cleared: [llength $names] before data inputs with under $branch_setup_limit ps of setup at SS"
}
