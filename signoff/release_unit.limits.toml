kind = "block"
kit = "asap7"
cells = 24000                     # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail, from bump to partition pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]                   # ingress, the parser abuts the west edge
name = ["in0_*", "in1_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                   # egress, the DMA is across a channel
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                   # APB, north edge
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                   # scan data at the tester's shift clock
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]                   # every other port in every mode
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]                          # sustained throughput of the workload run
figure = "bench_records_per_cycle"
min = 1.99

[[goal]]                          # outline of four banks and the merger at their utilization, with channels of at most 10 um
figure = "die_area_um2"
max = 112650
