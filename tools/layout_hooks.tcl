# the layout tool's own commands behind the names that the layout scripts call

# routing layers of single nets, which the global router and the repairs keep to
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# hold repair pads only the ends under its margin and keeps nothing in hand at the rest; by
# default the tool also pads ends that meet the margin, which took five times the cells
proc hold_repair_options {} {
    return {-hold_missed_only}
}
