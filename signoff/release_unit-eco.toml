include = "signoff/release_unit.limits.toml"
design = "designs/release_unit-eco.json"
patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "hazard_bank"

[[macro]]
name = "merger"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge", "u_crossbar.banks_cleared"]
reason = "levels of the register handshake and the alive flag, each through a two-flop sync_bit in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata", "u_registers.answer_data"]
reason = "held by the sending side while its synchronized request or acknowledge is high, and loaded only behind it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop reset synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and both resets are held inactive while the chains shift"

[[allow]]
what = "unread_input"
names = ["in0_data[0]", "in0_data[1]", "in0_data[2]", "in0_data[3]", "in1_data[0]", "in1_data[1]", "in1_data[2]", "in1_data[3]", "paddr[0]", "paddr[1]"]
reason = "record status bits 3:0 are ignored and cleared at ingress, and APB accesses are word-aligned"
