include = ["signoff/tcf.limits.toml", "signoff/tcf_common.toml", "signoff/tcf_count_snapshot_frozen.toml"]
design = "designs/tcf_count_snapshot.json"

[vars]
build = "build"

[files]
synth = "$build/eco/count_snapshot/synth/tcf.v"
def = "$build/eco/count_snapshot/final/tcf.def"
gds = "$build/eco/count_snapshot/final/tcf.gds"

# the released top's routed database, as make rebuilds it from the frozen sources
[frozen]
start = "$build/tcf/final/tcf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the released gates that only the replaced read multiplexer used are removed, and the 53 flip-flops of the count snapshot and the update number are added on ungated clk leaves; the list is written by make eco-frozen"

# size of the change, from the patch of 53 flip-flops and 359 gates (412 cells) that the ECO's
# netlist copies: half as many again for repair, at most the 274 cells that the released cones of
# the 19 changed registers hold, and four nets for each patch cell
[[goal]]
figure = "cells_added"
max = 618

[[goal]]
figure = "cells_removed"
max = 274

[[goal]]
figure = "nets_rerouted"
max = 1648
