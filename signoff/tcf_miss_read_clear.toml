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
