include = "signoff/elmvale_csi_eco2.limits.toml"
name = "elmvale_csi_eco2_alone"
design = "build/eco2-alone/design.json"

[files]
synth = "build/eco2-alone/synth/elmvale_csi.v"
def = "build/eco2-alone/final.def"
gds = "build/eco2-alone/final.gds"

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

[frozen]
start = "build/layout/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_flop*", "u_ingress.shadow_restrict*", "u_ingress.cfg_restrict*"]
reason = "ECO 2 adds the bitmap decode beside the parser and its eligibility gate beside the rate search. Its eight new flops are eight spare flops, renamed to the registers of the changed RTL, which keep the place and clock leaf they had from the start, so the check sees each as a removed sink and an added one. The clock tree, outline, pins and the place of every other cell of A0 stay."
