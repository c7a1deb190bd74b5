include = "signoff/hazard_bank.limits.toml"
design = "designs/hazard_bank.json"

[files]
synth = "build/hazard_bank/1_synth.v"
odb = "build/hazard_bank/6_final.odb"
gds = "build/hazard_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hazard_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hazard_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by the flow after synthesis"
