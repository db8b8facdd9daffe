include = "signoff/mfib_part.limits.toml"
design = "designs/mfib_part.json"

# Revision B is the timing ECO of the routed revision A partition, built by make eco-part.
[vars]
build = "build/mfib_part_b"

[files]
synth = "$build/frozen/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# clk at 1.35 GHz; the constraints scale the port delays with the period and keep the setup
# uncertainty of revision A (23.08 ps).
[[mode]]
name = "func"
sdc = ["constraints/mfib_part_func.sdc"]
vars = { clk_period = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/mfib_part_shift.sdc"]

# The workload's activity is taken at the revision's own period.
[power]
workload = "test=workload +period_ns=0.7407"

[[goal]]
figure = "period_ns"
max = 0.74074

# The ECO resizes, swaps Vt and adds buffers, and no other change of the frozen layout is allowed:
# no start cell moves or goes, and the clock tree keeps its cells, places and sinks. Each round
# places fill and decap cells again beside the cells that it changes; the placement check does
# not count fill, so it needs no exception.
[frozen]
start = "$build/frozen/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# port budgets: the top's wire takes 65% of the period on both sides
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
