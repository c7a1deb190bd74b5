include = "signoff/release_unit.limits.toml"
design = "designs/release_unit.json"
patience = 3

[files]
synth = "build/release_unit/1_synth.v"
odb = "build/release_unit/6_final.odb"
gds = "build/release_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/release_unit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_unit/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "hazard_bank"
lef = "build/hazard_bank/hazard_bank.lef"
gds = "build/hazard_bank/6_final.gds"
lib = { slow = "build/hazard_bank/hazard_bank_slow.lib", fast = "build/hazard_bank/hazard_bank_fast.lib" }

[[macro]]
name = "merger"
lef = "build/merger/merger.lef"
gds = "build/merger/6_final.gds"
lib = { slow = "build/merger/merger_slow.lib", fast = "build/merger/merger_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by the flow after synthesis"
