include = "signoff/merger.limits.toml"
design = "designs/merger.json"

[files]
synth = "build/merger/1_synth.v"
odb = "build/merger/6_final.odb"
gds = "build/merger/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merger/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merger/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by the flow after synthesis"
