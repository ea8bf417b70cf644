include = ["signoff/tcf.limits.toml", "signoff/tcf_common.toml"]
design = "designs/tcf_count_snapshot.json"

[vars]
build = "build"

# the count snapshot ECO's netlist, laid out anew by the top revision
[files]
synth = "$build/eco/count_snapshot/synth/tcf.v"
def = "$build/tcf_revision/final/tcf.def"
gds = "$build/tcf_revision/final/tcf.gds"

# the revision's own goals: cell area with the spare cells no more than release 1.1's 3,475.84 um2,
# setup at least 30 ps and hold at least 8 ps
[[goal]]
figure = "cell_area_um2"
max = 3475.85

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
