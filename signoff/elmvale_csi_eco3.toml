include = "signoff/elmvale_csi_eco3.limits.toml"
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/elmvale_csi.v"
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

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
start = "build/eco2/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_parser1_flop1", "spare_parser1_flop2", "u_ingress.shadow_mode*", "u_ingress.cfg_mode*"]
reason = "B2 is a metal-only change on B1. Its two new flops are B1's spare flops spare_parser1_flop1 and spare_parser1_flop2, renamed to the registers of the changed RTL; each keeps the master, place and clock leaf it had from the start, so the check sees each as a removed cell and sink and an added one. Every other cell of B1, the fill, the clock tree, outline and pins stay."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 2
