include = "signoff/sjf_slice.limits.toml"
design = "designs/sjf_slice_eco.json"

# The second revision of the slice (the older-first grant and its mode bit):
# the ECO stage's finished database, built from the patched RTL in the ECO
# folder (make eco-slice-finish), against its resynthesized netlist, with
# the same limits, ports and modes as the base.
[vars]
odb = "build/eco/sjf_slice/final.odb"
gds = "build/eco/sjf_slice/final.gds"
synth = "build/eco/sjf_slice/synth.v"
base = "build/sjf_slice/final.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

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

# Against the signed-off base: the clock tree (cells, places and sinks), the
# pins and the outline. The new mode flop joins a leaf of the base's tree, so
# it is the tree's only new sink.
[frozen]
start = "$base"
keep = ["clock_tree", "pins", "outline"]
except = ["u_ring.older_first*"]
reason = "the new mode register joins a leaf of the base's tree"

# The ECO's own target: at most 400 cells added or moved against the base.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# in_ready of both lanes around resets, at the slice's own ports. The ECO
# patches leave this bench alone, so it is read from tb/ and needs no copy.
[[extra_bench]]
top = "sjf_slice_tb"
files = ["tb/sjf_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
