# register groups of the second top revision's clock latency plan (specification, Second top
# revision, Clock latency plan by register group). Each of the top's flip-flops falls in exactly
# one group; the slices' own flip-flops are the reference arrival 0. Needs flow/revision/rows.tcl.

# groups in a fixed order; G_merge is split by row, since rows 0 to 2 take an advance and row 3
# with the shared T2 bits takes none
set register_group_names {G_in G_lane G_merge_0 G_merge_1 G_merge_2 G_merge_3 G_out G_ctl}

# the T0 skid buffer with pix_ready, and the T3 skid buffer (flt_valid is its first entry's
# valid bit)
set group_patterns {
    G_in {u_input.*}
    G_out {u_output.entry_*}
}
# T1 lane bits by slice pin, T2 merge bits by slice pin; the merge bits that no slice pin loads,
# the 16 header bits and merge_valid, merge_hit and merge_hit_index, are the shared T2 bits
set group_lane_pattern {u_sequencer.lanes*}
set group_merge_pattern {u_output.merge_*}

# buffers, inverters and delay cells that repair may put between a slice pin and its register
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the flip-flops that a slice pin reaches through repeaters: those it loads (an output pin) or the
# one that drives it (an input pin), as plain names
proc slice_pin_registers {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        while {$driver ne "" && [is_repeater [$driver getInst]]} {
            set driver [net_driver [[lindex [input_iterms [$driver getInst]] 0] getNet]]
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
            return {}
        }
        return [list [plain_name [$driver getInst]]]
    }
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                lappend found [plain_name $inst]
            }
        }
    }
    return $found
}

proc slice_bus_registers {slice bus} {
    set names {}
    foreach iterm [slice_pins $slice $bus] {
        set found [slice_pin_registers $iterm]
        if {[llength $found] != 1} {
            error "$slice/[[$iterm getMTerm] getName] reaches [llength $found] flip-flops"
        }
        lappend names {*}$found
    }
    return $names
}

# rows from north to south: row r holds the west slice r and the east slice r + 4
proc slice_row {slice} {
    global west_slices east_slices
    set index [lsearch $west_slices $slice]
    if {$index < 0} {
        set index [lsearch $east_slices $slice]
    }
    if {$index < 0} {
        error "$slice is in neither column"
    }
    return $index
}

# a dict from group name to the plain names of its flip-flops, taken from the database; every
# sequential cell of the top that is not a slice falls in one group, G_ctl last
proc register_groups {} {
    global register_group_names group_patterns group_lane_pattern group_merge_pattern
    global west_slices east_slices
    set groups [dict create]
    foreach name $register_group_names {
        dict set groups $name {}
    }
    set taken [dict create]
    foreach slice [concat $west_slices $east_slices] {
        set row [slice_row $slice]
        foreach register [slice_bus_registers $slice lane_out] {
            if {![string match $group_merge_pattern $register]} {
                error "$slice/lane_out loads $register, which is no T2 merge bit"
            }
            if {![dict exists $taken $register]} {
                dict lappend groups G_merge_$row $register
                dict set taken $register 1
            }
        }
        foreach register [slice_bus_registers $slice lane_in] {
            if {![string match $group_lane_pattern $register]} {
                error "$slice/lane_in comes from $register, which is no T1 lane bit"
            }
            if {![dict exists $taken $register]} {
                dict lappend groups G_lane $register
                dict set taken $register 1
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        # clock gates and the scan chains' lockup latches are no registers of a group
        if {[regexp {^(ICG|DLL)} [$master getName]]} continue
        set name [plain_name $inst]
        if {[dict exists $taken $name]} continue
        set group G_ctl
        if {[string match $group_merge_pattern $name]} {
            set group G_merge_3
        } elseif {[string match $group_lane_pattern $name]} {
            error "T1 lane bit $name drives no slice pin"
        } else {
            dict for {candidate pattern} $group_patterns {
                if {[string match $pattern $name]} {
                    set group $candidate
                    break
                }
            }
        }
        dict lappend groups $group $name
        dict set taken $name 1
    }
    return $groups
}

# the group of each flip-flop, as a dict from plain name to group
proc register_group_of {groups} {
    set of [dict create]
    dict for {group names} $groups {
        foreach name $names {
            dict set of $name $group
        }
    }
    return $of
}
