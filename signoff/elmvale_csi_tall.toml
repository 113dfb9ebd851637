include = "signoff/elmvale_csi_tall.limits.toml"
design = "build/tall/design.json"

[files]
synth = "build/tall/synth/elmvale_csi.v"
def = "build/tall/layout/final.def"
gds = "build/tall/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset is asserted and released asynchronously to clk and passes through the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the floorplan; in functional operation scan_en and scan_mode are low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["sinr_data[48]"]
reason = "bit 48 of a SINR word is reserved, and the specification has the block ignore it"
