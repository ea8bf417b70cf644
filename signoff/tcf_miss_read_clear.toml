include = ["signoff/tcf.limits.toml", "signoff/tcf_common.toml"]
design = "designs/tcf_miss_read_clear.json"

[vars]
build = "build"

# the change's pin connections on release 1.2's routed top
[files]
synth = "$build/change/miss_read_clear/synth/tcf.v"
def = "$build/change/miss_read_clear/final/tcf.def"
gds = "$build/change/miss_read_clear/final/tcf.gds"

# release 1.2's final layout as make rebuilds it. The change may use V1, M2, V2 and M3 only, so
# every other layer is held, chosen before the change was routed.
[frozen]
start = "$build/tcf_revision/final/tcf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
# The check counts a VIA12 as an item of M1 and compares them by place. These are the nets, all on
# the patch stage's touched list, that it prints for M1: eleven gain a VIA12 at a pin that the
# change connects (the four new nets at the spares' outputs, and nets whose access point on a pin
# moved), and one tie net loses the VIA12 at a spare input that left it. Two touched nets are not
# printed, since their via stays in its place on the pin that changed net.
except = [
    "_09126_",
    "_12445_",
    "_12611_",
    "_12628_",
    "_12633_",
    "miss_read_clear_net_1",
    "miss_read_clear_net_2",
    "miss_read_clear_net_3",
    "miss_read_clear_net_4",
    "net43479",
    "spare_north_tie_032_net",
    "spare_north_tie_046_net",
]
reason = "each listed net gains a VIA12 at a pin that the change connects (the four spare outputs that were open, and pins whose access point moved), or loses the one at a spare input that left its tie; the via's M1 enclosure lies inside the cell's own M1 pin, so no M1 shape is drawn, and the XOR of the M1 layer of the two GDS files (make change-masks) finds the M1 mask unchanged"

# a metal-only change: spare cells take the new gates, and no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
