include = "signoff/merger.limits.toml"
design = "designs/merger.json"

[files]
synth = "build/merger/1_synth.v"
odb = "build/merger/9_final.odb"
gds = "build/merger/9_final.gds"

[[timing.port]]                   # partition ports: a flop at each pin, 60% of the period outside for inputs, 65% for outputs
name = ["rel*", "out_*", "cfg_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                   # every other port in every mode, as at the top
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/merger/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merger/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]                         # in the banks of the testbench's design only
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the level's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the reset is held inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "a write to a merger counter clears it whatever the data, so the write data is not read; it stays on the port so that every partition has the same register port"
