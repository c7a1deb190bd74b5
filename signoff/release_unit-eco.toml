include = ["signoff/release_unit.limits.toml", "signoff/release_unit-eco-views.toml", "signoff/release_unit-bumps.toml"]
design = "designs/release_unit-eco.json"
patience = 3

# The top's own netlist is the base's. Its database is the base top's
# layout read with the ECO bank's abstract, and its GDS holds the patched
# bank in all four places.
[files]
synth = "build/release_unit/1_synth.v"
odb = "build/release_unit_eco/9_final.odb"
gds = "build/release_unit_eco/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/release_unit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_unit/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/models/fakeram_256x128.sv"]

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

# THE TOP OF THE ECO REVISION
# Nothing of the top itself may change; only the bank's views differ.
[frozen]
start = "build/release_unit/9_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the statistics-record ECO changes only the bank's database"
