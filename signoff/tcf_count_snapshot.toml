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
