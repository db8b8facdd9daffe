# Crossbill-MFIB top level (mfib), with four hardened search partitions.
# The top's own planned size, as corrected by the first synthesis, is 17,812 cells;
# cells is a ceiling of twice that.
kind = "block"
kit = "asap7"
cells = 36000

# The 3% static drop per rail is shared out between the levels: 1% here, 2% in each partition.
[limits]
ir_drop_pct = 1.0

# The top routes on M1-M7.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Result-table macros are taken at 3 mW each at full rate for power and IR drop.
[power]
macro_mw = { fakeram7_2048x39 = 3.0 }

# clk: 1.30 GHz base; setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.76923
uncertainty_ns = [0.008, 0.02308]

# scan_clk: 100 MHz on its own pin, scan shift only.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Requests: input delay 45% of the period (the parser abuts the west edge).
# Responses: output delay 50% (the replication engine sits across a channel).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift: the same shares of the scan_clk period at the tester's pins.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: one lookup per clock, from the workload's FIGURE lookup_rate_pct.
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

# Request-to-response latency: at most 16 cycles, from the bench's FIGURE latency_cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 16.0

# Outline: the four partitions, the column channel, the spine and the end regions at about 2:1.
[[goal]]
figure = "die_area_um2"
max = 260000.0
