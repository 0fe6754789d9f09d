include = "signoff/slsd.limits.toml"
name = "slsd_respin"

# The patched RTL copy and its design description are made by make eco-design.
design = "build/slsd/respin/design.json"

# as in the base
patience = 3

# project models of the macros with a plain overwrite
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# byte offsets of the AXI4-Lite addresses
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word on a word address, and writes select bytes by the strobes, so the slave ignores the two low address bits"

# The synthesized netlist is that of the patched RTL copy (make eco-synth), and
# the layout is the respin's (make eco eco-gds).
[files]
synth = "build/slsd/respin/synth/synth.v"
def = "build/slsd/respin/final.def"
gds = "build/slsd/respin/final.gds"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_enable = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after placement, and the scan outputs are tied low in the RTL"

[power]
# as in the base, from the full_track run
workload = "test=full_track"
# The bumps stand on a 40 um checkerboard over the die, VDD and VSS
# alternating, each over the nearest M9 strap of its net, and each feeds its
# strap at three points under a 16 um pad.
# bump feed points, written by scripts/bump_sources.py
sources.VDD = [["M9", 17.0, 14.0], ["M9", 17.0, 20.0], ["M9", 17.0, 26.0], ["M9", 17.0, 94.0], ["M9", 17.0, 100.0], ["M9", 17.0, 106.0], ["M9", 17.0, 174.0], ["M9", 17.0, 180.0], ["M9", 17.0, 186.0], ["M9", 17.0, 254.0], ["M9", 17.0, 260.0], ["M9", 17.0, 266.0], ["M9", 17.0, 334.0], ["M9", 17.0, 340.0], ["M9", 17.0, 346.0], ["M9", 57.0, 54.0], ["M9", 57.0, 60.0], ["M9", 57.0, 66.0], ["M9", 57.0, 134.0], ["M9", 57.0, 140.0], ["M9", 57.0, 146.0], ["M9", 57.0, 214.0], ["M9", 57.0, 220.0], ["M9", 57.0, 226.0], ["M9", 57.0, 294.0], ["M9", 57.0, 300.0], ["M9", 57.0, 306.0], ["M9", 57.0, 374.0], ["M9", 57.0, 380.0], ["M9", 57.0, 386.0], ["M9", 97.0, 14.0], ["M9", 97.0, 20.0], ["M9", 97.0, 26.0], ["M9", 97.0, 94.0], ["M9", 97.0, 100.0], ["M9", 97.0, 106.0], ["M9", 97.0, 174.0], ["M9", 97.0, 180.0], ["M9", 97.0, 186.0], ["M9", 97.0, 254.0], ["M9", 97.0, 260.0], ["M9", 97.0, 266.0], ["M9", 97.0, 334.0], ["M9", 97.0, 340.0], ["M9", 97.0, 346.0], ["M9", 137.0, 54.0], ["M9", 137.0, 60.0], ["M9", 137.0, 66.0], ["M9", 137.0, 134.0], ["M9", 137.0, 140.0], ["M9", 137.0, 146.0], ["M9", 137.0, 214.0], ["M9", 137.0, 220.0], ["M9", 137.0, 226.0], ["M9", 137.0, 294.0], ["M9", 137.0, 300.0], ["M9", 137.0, 306.0], ["M9", 137.0, 374.0], ["M9", 137.0, 380.0], ["M9", 137.0, 386.0], ["M9", 177.0, 14.0], ["M9", 177.0, 20.0], ["M9", 177.0, 26.0], ["M9", 177.0, 94.0], ["M9", 177.0, 100.0], ["M9", 177.0, 106.0], ["M9", 177.0, 174.0], ["M9", 177.0, 180.0], ["M9", 177.0, 186.0], ["M9", 217.0, 54.0], ["M9", 217.0, 60.0], ["M9", 217.0, 66.0], ["M9", 217.0, 134.0], ["M9", 217.0, 140.0], ["M9", 217.0, 146.0], ["M9", 257.0, 14.0], ["M9", 257.0, 20.0], ["M9", 257.0, 26.0], ["M9", 257.0, 94.0], ["M9", 257.0, 100.0], ["M9", 257.0, 106.0], ["M9", 257.0, 174.0], ["M9", 257.0, 180.0], ["M9", 257.0, 186.0], ["M9", 297.0, 54.0], ["M9", 297.0, 60.0], ["M9", 297.0, 66.0], ["M9", 297.0, 134.0], ["M9", 297.0, 140.0], ["M9", 297.0, 146.0]]
sources.VSS = [["M9", 22.0, 54.0], ["M9", 22.0, 60.0], ["M9", 22.0, 66.0], ["M9", 22.0, 134.0], ["M9", 22.0, 140.0], ["M9", 22.0, 146.0], ["M9", 22.0, 214.0], ["M9", 22.0, 220.0], ["M9", 22.0, 226.0], ["M9", 22.0, 294.0], ["M9", 22.0, 300.0], ["M9", 22.0, 306.0], ["M9", 22.0, 374.0], ["M9", 22.0, 380.0], ["M9", 22.0, 386.0], ["M9", 62.0, 14.0], ["M9", 62.0, 20.0], ["M9", 62.0, 26.0], ["M9", 62.0, 94.0], ["M9", 62.0, 100.0], ["M9", 62.0, 106.0], ["M9", 62.0, 174.0], ["M9", 62.0, 180.0], ["M9", 62.0, 186.0], ["M9", 62.0, 254.0], ["M9", 62.0, 260.0], ["M9", 62.0, 266.0], ["M9", 62.0, 334.0], ["M9", 62.0, 340.0], ["M9", 62.0, 346.0], ["M9", 102.0, 54.0], ["M9", 102.0, 60.0], ["M9", 102.0, 66.0], ["M9", 102.0, 134.0], ["M9", 102.0, 140.0], ["M9", 102.0, 146.0], ["M9", 102.0, 214.0], ["M9", 102.0, 220.0], ["M9", 102.0, 226.0], ["M9", 102.0, 294.0], ["M9", 102.0, 300.0], ["M9", 102.0, 306.0], ["M9", 102.0, 374.0], ["M9", 102.0, 380.0], ["M9", 102.0, 386.0], ["M9", 142.0, 14.0], ["M9", 142.0, 20.0], ["M9", 142.0, 26.0], ["M9", 142.0, 94.0], ["M9", 142.0, 100.0], ["M9", 142.0, 106.0], ["M9", 142.0, 174.0], ["M9", 142.0, 180.0], ["M9", 142.0, 186.0], ["M9", 142.0, 254.0], ["M9", 142.0, 260.0], ["M9", 142.0, 266.0], ["M9", 142.0, 334.0], ["M9", 142.0, 340.0], ["M9", 142.0, 346.0], ["M9", 182.0, 54.0], ["M9", 182.0, 60.0], ["M9", 182.0, 66.0], ["M9", 182.0, 134.0], ["M9", 182.0, 140.0], ["M9", 182.0, 146.0], ["M9", 222.0, 14.0], ["M9", 222.0, 20.0], ["M9", 222.0, 26.0], ["M9", 222.0, 94.0], ["M9", 222.0, 100.0], ["M9", 222.0, 106.0], ["M9", 222.0, 174.0], ["M9", 222.0, 180.0], ["M9", 222.0, 186.0], ["M9", 262.0, 54.0], ["M9", 262.0, 60.0], ["M9", 262.0, 66.0], ["M9", 262.0, 134.0], ["M9", 262.0, 140.0], ["M9", 262.0, 146.0], ["M9", 302.0, 14.0], ["M9", 302.0, 20.0], ["M9", 302.0, 26.0], ["M9", 302.0, 94.0], ["M9", 302.0, 100.0], ["M9", 302.0, 106.0], ["M9", 302.0, 174.0], ["M9", 302.0, 180.0], ["M9", 302.0, 186.0]]
# end of bump feed points

# reset pins in shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each domain's reset straight from its pin"

# reset pins in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each pin reset is sampled by a three-flop synchronizer of its own clock, which synchronizes assertion and release alike"

# The respin is metal-only: every cell of the base keeps its master and place,
# fill included, and the mesh above the signal layers stays as it is.
[frozen]
start = "build/slsd/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the next stepping reuses the base's base layers, so the rounding enable and the sticky saturation bit are made from spare cells with changes on M1 to M7 and their vias only"
