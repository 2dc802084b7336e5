include = "signoff/noc_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/noc_slice/synth.v"
odb = "build/noc_slice/final.odb"
gds = "build/noc_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/noc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"
