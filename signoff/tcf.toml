include = "signoff/tcf.limits.toml"
design = "designs/tcf.json"

[files]
synth = "build/tcf/synth/tcf.v"
def = "build/tcf/final/tcf.def"
gds = "build/tcf/final/tcf.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tcf.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/tcf.sdc"]
vars = { MODE = "bist" }

# own model, with the stuck-bit hook that the BIST fault runs use
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv", "tb/tcf_bench_pkg.sv"]

[[macro]]
name = "tcf_slice"
lef = "build/tcf_slice/views/tcf_slice.lef"
gds = "build/tcf_slice/final/tcf_slice.gds"
lib = { slow = "build/tcf_slice/views/tcf_slice_ss.lib", typical = "build/tcf_slice/views/tcf_slice_tt.lib", fast = "build/tcf_slice/views/tcf_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "outside reset pins, synchronised into each domain by two flip-flops"
