include = "signoff/tcf_slice.limits.toml"
design = "designs/tcf_slice.json"

[vars]
build = "build"

[files]
synth = "$build/tcf_slice/synth/tcf_slice.v"
def = "$build/tcf_slice/final/tcf_slice.def"
gds = "$build/tcf_slice/final/tcf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcf_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tcf_slice.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/tcf_slice.sdc"]
vars = { MODE = "bist" }

# own model, with the stuck-bit hook that the BIST fault runs use
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/tcf_bench_pkg.sv"]

# adv feeds the root clock gates from a top flip-flop beside the clock pin
[[timing.port]]
name = ["adv"]
modes = ["func", "bist"]
input_ns = [0.02, 0.15]

# slice ports: registered at the slice edge, about 500 ps outside each way
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
