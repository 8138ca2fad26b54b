include = ["signoff/sjf_top.limits.toml", "signoff/sjf_top.bumps.toml"]
design = "designs/sjf_top_eco.json"

# The second revision of the top: the base top's database itself, with the
# ECO slice in each of the four slice places. Only the GDS is streamed again,
# with the ECO slice's (make eco-top-gds); the ECO slice has the base's
# outline and pins, so the top's netlist and parasitics carry over.
[files]
synth = "build/sjf_top/synth.v"
odb = "build/sjf_top/final.odb"
gds = "build/eco/sjf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sjf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjf_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# The routed partitions, through the views written from their final
# databases one corner a session, and their own sign-off runs: the ECO
# slice's and the base reorder partition's.
[[macro]]
name = "sjf_slice"
lef = "build/eco/sjf_slice/views/sjf_slice_final.lef"
gds = "build/eco/sjf_slice/final.gds"
lib = { slow = "build/eco/sjf_slice/views/sjf_slice_final_slow.lib", typical = "build/eco/sjf_slice/views/sjf_slice_final_typical.lib", fast = "build/eco/sjf_slice/views/sjf_slice_final_fast.lib" }
report = "build/signoff/sjf_slice_eco/report.json"

[[macro]]
name = "sjf_reorder"
lef = "build/sjf_reorder/views/sjf_reorder_final.lef"
gds = "build/sjf_reorder/final.gds"
lib = { slow = "build/sjf_reorder/views/sjf_reorder_final_slow.lib", typical = "build/sjf_reorder/views/sjf_reorder_final_typical.lib", fast = "build/sjf_reorder/views/sjf_reorder_final_fast.lib" }
report = "build/signoff/sjf_reorder_full/report.json"

# The flow stitches each partition's scan inputs to the chain segment before
# it, so those instance pins differ from synthesis and the RTL. They are read
# only through the scan muxes of each segment's first flops, which take D
# while scan_en is 0, so comparing with them held at 0 leaves out nothing
# that the functional mode reads.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0, "u_reorder/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the partitions' scan inputs are stitched to the segments before them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

# In shift mode scan_mode passes the raw reset pins around the synchronizers
# and handshakes. The crossings check searches no shift mode (it only shifts
# the chains), so that mode has no entry here: one matched nothing and failed
# the check (run 07).

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_*_fifo.*_gray*", "u_ring_*_fifo.*_bin[3]"]
reason = "Gray-coded ring FIFO pointers, whose top bit synthesis may merge with the binary pointer's"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_core_pin_sync.q", "u_reset_ctrl.core_cleared", "u_reset_ctrl.ring_down"]
reason = "reset handshake between the core and ring sides of the ring FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_ring_in_fifo.memory_entry*", "u_ring_out_fifo.memory_entry*"]
reason = "ring FIFO words, read only behind the synchronized write pointer"

# The top's database is the base's own file, so there is no [frozen] table:
# sign-off's frozen check refuses a start that is the final layout itself
# (run 17, also with a byte copy of it as the final layout).
