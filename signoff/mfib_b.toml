include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"

# Revision B is the timing ECO of the routed revision A top, built by make eco-top on the views of
# the partition's own ECO.
[vars]
build = "build/mfib_b"
partition = "build/mfib_part_b"

[files]
synth = "$build/frozen/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# clk at 1.35 GHz; the constraints scale the port delays with the period and keep the setup
# uncertainty of revision A (23.08 ps).
[[mode]]
name = "func"
sdc = ["constraints/mfib_func.sdc"]
vars = { clk_period = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/mfib_shift.sdc"]

# The workload's activity is taken at the revision's own period.
[power]
workload = "test=workload +period_ns=0.7407"

[[goal]]
figure = "period_ns"
max = 0.74074

# the compact top's outline: at most 200,000 um2
[[goal]]
figure = "die_area_um2"
max = 200000

# The ECO resizes, swaps Vt and adds buffers, and no other change of the frozen layout is allowed:
# no start cell moves or goes, and the clock tree keeps its cells, places and sinks. Each round
# places fill and decap cells again beside the cells that it changes; the placement check does
# not count fill, so it needs no exception.
[frozen]
start = "$build/frozen/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[macro]]
name = "mfib_part"
lef = "$partition/views/mfib_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/mfib_part_SS.lib", typical = "$partition/views/mfib_part_TT.lib", fast = "$partition/views/mfib_part_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_part*.scan_in*"]
modes = ["func"]
reason = "with scan_en held at 0 a scan input reaches no register of a partition; the functional constraints set false paths from these ports, and the equivalence runs of both levels' final netlists against their RTL with scan_en at 0 prove it"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before the clocks start and held for the whole test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["rsp_data[190]", "rsp_data[191]"]
reason = "the response kind is a four-bit field whose kinds 1 to 3 leave its upper two bits zero"
