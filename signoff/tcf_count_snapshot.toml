include = ["signoff/tcf.limits.toml", "signoff/tcf_common.toml"]
design = "designs/tcf_count_snapshot.json"

[vars]
build = "build"

[files]
synth = "$build/eco/count_snapshot/synth/tcf.v"
def = "$build/eco/count_snapshot/final/tcf.def"
gds = "$build/eco/count_snapshot/final/tcf.gds"
