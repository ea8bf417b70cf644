include = ["signoff/tcf.limits.toml", "signoff/tcf_common.toml"]
design = "designs/tcf.json"

[vars]
build = "build"

[files]
synth = "$build/tcf/synth/tcf.v"
def = "$build/tcf/final/tcf.def"
gds = "$build/tcf/final/tcf.gds"

