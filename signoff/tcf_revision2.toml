include = ["signoff/tcf.limits.toml", "signoff/tcf_common.toml"]
design = "designs/tcf_miss_read_clear.json"

[vars]
build = "build"

# the metal-only change's RTL, synthesized and laid out anew by the second top revision
[files]
synth = "$build/change/miss_read_clear/synth/tcf.v"
def = "$build/tcf_revision2/final/tcf.def"
gds = "$build/tcf_revision2/final/tcf.gds"

# a chain that passes from an early register group to a later one does so through a latch that
# is open while the launching flop's leaf clock is low, so the bit moves half a shift cycle later
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "scan lockup latches, clocked from the launching flip-flop's leaf, where a chain leaves an advanced T2 merge group for a later group"

# the revision's own goals: cell area with the spare cells no more than release 1.1's 3,475.84 um2,
# setup at least 30 ps and hold at least 8 ps
[[goal]]
figure = "cell_area_um2"
max = 3475.84

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.008
