include = ["signoff/cfm_top_compact.limits.toml", "signoff/cfm_top_compact.power.toml"]
design = "build/eco1/design.json"
patience = 2

[vars]
routed = "build/compact/orfs/results/asap7/cfm_top/compact"
synthesized = "build/eco1/synth"

[files]
synth = "$synthesized/cfm_top.v"
def = "$routed/6_final.def"
gds = "$routed/6_final.gds"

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
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer clocked by its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.settings_request", "u_cdc.settings_acknowledge", "u_cdc.snapshot_request", "u_cdc.snapshot_acknowledge", "u_cdc.core_up"]
reason = "four-phase handshake levels and the core-up level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.settings", "u_cdc.snapshot"]
reason = "buses held stable by the handshake while the synchronized request or acknowledge enables their capture"

[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and 16 bits wide at most, as the register map gives"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core clock domain to the APB clock domain"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[2]", "m_axis_tuser[3]"]
reason = "bits [3:2] of the egress side band are zero by the interface definition"

[[goal]]
figure = "bench_close_cycles"
min = 16
max = 16
