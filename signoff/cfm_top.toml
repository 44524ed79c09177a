include = "signoff/cfm_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/cfm_top.v"
def = "build/flow/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/cfm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each into its own synchronizer"
