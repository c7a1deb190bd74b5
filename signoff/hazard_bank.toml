include = "signoff/hazard_bank.limits.toml"
design = "designs/hazard_bank.json"

[files]
synth = "build/hazard_bank/1_synth.v"
odb = "build/hazard_bank/9_final.odb"
gds = "build/hazard_bank/9_final.gds"

[[timing.port]]                   # the two valids, which select the stream for eight entries with no flop at their pins
name = ["in0_valid", "in1_valid"]
modes = ["func"]
input_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                   # partition ports: a flop at each pin, 60% of the period outside for inputs, 65% for outputs
name = ["in0_*", "in1_*", "in_credit", "rel_*", "cfg_*"]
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
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "register accesses are word-aligned, and a bank command carries only a 10-bit local index in cfg_wdata"
