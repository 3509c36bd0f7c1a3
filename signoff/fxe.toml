include = "signoff/fxe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fxe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fxe/base/6_final.odb"
gds = "build/flow/results/asap7/fxe/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/fxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fxe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout; the RTL ties scan_out low"
