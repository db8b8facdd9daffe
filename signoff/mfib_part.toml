include = "signoff/mfib_part.limits.toml"
design = "designs/mfib_part.json"

[files]
synth = "build/mfib_part/synth.v"
def = "build/mfib_part/final.def"
gds = "build/mfib_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfib_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_part_shift.sdc"]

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
