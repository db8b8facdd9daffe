include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"

[files]
synth = "build/mfib/synth.v"
def = "build/mfib/final.def"
gds = "build/mfib/final.gds"

# the compact top's outline: at most 200,000 um2
[[goal]]
figure = "die_area_um2"
max = 200000

[[mode]]
name = "func"
sdc = ["constraints/mfib_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_shift.sdc"]

[[macro]]
name = "mfib_part"
lef = "build/mfib_part/views/mfib_part.lef"
gds = "build/mfib_part/final.gds"
lib = { slow = "build/mfib_part/views/mfib_part_SS.lib", typical = "build/mfib_part/views/mfib_part_TT.lib", fast = "build/mfib_part/views/mfib_part_FF.lib" }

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
