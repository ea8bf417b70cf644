# 1.2 GHz speed grade (release 1.5.1): release 1.5's top, laid out from the metal-only change's RTL
# at 833 ps by the second revision's stages in the grade's build tree, with the class counter
# correction patched into the routed top; the corrected RTL and its synthesis
include = ["signoff/tcf_1200.limits.toml", "signoff/tcf_1200_common.toml"]
design = "designs/tcf_1200.json"

[vars]
build = "build"

[files]
synth = "$build/grade/build/repair/synth/tcf.v"
def = "$build/grade/build/tcf_revision2/final/tcf.def"
gds = "$build/grade/build/tcf_revision2/final/tcf.gds"

# a chain that passes from an early register group to a later one does so through a latch that
# is open while the launching flop's leaf clock is low, so the bit moves half a shift cycle later
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "scan lockup latches, clocked from the launching flip-flop's leaf, where a chain leaves an advanced T2 merge group for a later group"

# the grade's goals: setup at least 15 ps and hold at least 8 ps at 833 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.008
