include = "signoff/slsd.limits.toml"
design = "design.json"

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

[files]
synth = "build/slsd/synth.v"
def = "build/slsd/final.def"
gds = "build/slsd/final.gds"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_enable = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are stitched after placement, and the scan outputs are tied low in the RTL"

[power]
workload = "test=workload"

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
