# Search partition (mfib_part), hardened and placed four times at the top.
# Planned size at 16 entries per bucket, as corrected by the first synthesis, is 28,311 cells;
# cells is a ceiling of twice that.
kind = "block"
kit = "asap7"
cells = 57000

# The 3% static drop per rail is shared out between the levels: 2% here, 1% at the top.
[limits]
ir_drop_pct = 2.0

# Partitions route on M1-M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Bucket macros are taken at 4 mW each at full rate for power and IR drop.
[power]
macro_mw = { fakeram7_64x256 = 4.0 }

# clk: 1.30 GHz base; setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.76923
uncertainty_ns = [0.008, 0.02308]

# scan_clk: 100 MHz in scan shift, on the partition's clock port.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline: standard cells at 62% routed utilization, plus the ten macros and their halos.
[[goal]]
figure = "die_area_um2"
max = 31000.0
