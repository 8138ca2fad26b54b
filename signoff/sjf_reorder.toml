include = "signoff/sjf_reorder.limits.toml"
design = "designs/sjf_reorder.json"

[files]
synth = "build/sjf_reorder/synth.v"
odb = "build/sjf_reorder/final.odb"
gds = "build/sjf_reorder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sjf_reorder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjf_reorder.shift.sdc"]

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
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# The bench runs the whole top, so the slices' SRAMs need their models here too.
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Sequence bits 0 and 8 of each drop tag and each survivor row are not read.
# Bit 0 is the lane, which the tag's position and the survivor's port already
# give. Bit 8 is not needed inside the partition, since at most 256 sequence
# numbers are in flight and the status table is indexed by bits 7 to 0
# (architecture, rows and sequence numbers; reorder partition).
[[allow]]
what = "unread_input"
names = ["drop_tag[0]", "drop_tag[8]", "drop_tag[10]", "drop_tag[18]", "drop_tag[20]", "drop_tag[28]",
         "drop_tag[30]", "drop_tag[38]", "drop_tag[40]", "drop_tag[48]", "drop_tag[50]", "drop_tag[58]",
         "drop_tag[60]", "drop_tag[68]", "drop_tag[70]", "drop_tag[78]",
         "in0_row[2]", "in0_row[10]", "in1_row[2]", "in1_row[10]"]
reason = "sequence bit 0 (the lane) and bit 8 (not needed with 256 in flight) are unused here"
