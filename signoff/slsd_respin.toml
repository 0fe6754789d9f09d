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
