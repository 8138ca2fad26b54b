include = "signoff/sjf_slice.limits.toml"
design = "designs/sjf_slice.json"

[files]
synth = "build/sjf_slice/synth.v"
odb = "build/sjf_slice/final.odb"
gds = "build/sjf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sjf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjf_slice.shift.sdc"]

# Port budgets of the partition, derived in the constraints note from the flat paths
[[timing.port]]
name = "in*_ready"
modes = ["func"]
output_ns = [0.0, 0.682]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.591]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "in*_ready"
modes = ["shift"]
output_ns = [0.0, 7.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

# The bench runs the whole top, so the reorder partition's register files need their model here too.
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# in_ready of both lanes around resets, at the slice's own ports
[[extra_bench]]
top = "sjf_slice_tb"
files = ["tb/sjf_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
