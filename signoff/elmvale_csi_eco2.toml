include = "signoff/elmvale_csi_eco2.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/elmvale_csi.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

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
start = "build/eco1/final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_parser0_flop0", "spare_parser0_flop1", "spare_parser0_flop2", "spare_parser1_flop0", "spare_rate0_flop0", "spare_rate0_flop1", "spare_rate0_flop2", "spare_rate1_flop0", "u_ingress.shadow_restrict*", "u_ingress.cfg_restrict*"]
reason = "ECO 2 adds the bitmap decode beside the parser and its eligibility gate beside the rate search. Its eight new flops are eight spare flops, renamed to the registers of the changed RTL: spare_parser0_flop0 to flop2 and spare_parser1_flop0 to the shadow bitmap, spare_rate0_flop0 to flop2 and spare_rate1_flop0 to the active one. Each keeps the master, place and clock leaf it had from the start, so the check sees each as a removed cell and sink and an added one. The four spare flops that ECO 2 leaves unused, the clock tree, outline, pins and the place of every other cell of ECO 1 stay."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
