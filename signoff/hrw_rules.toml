include = "signoff/hrw_rules.limits.toml"
design = "designs/hrw_rules.json"

[files]
synth = "build/syn/hrw_rules/hrw_rules.v"
def = "build/pnr/hrw_rules/6_final.def"
gds = "build/pnr/hrw_rules/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Used by the rest of the block, which the top's bench simulates around this partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hrw_rules.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrw_rules.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hrw_rules.capture.sdc"]

# Partition port budgets: 60% of the period outside, derived in the specification
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"
