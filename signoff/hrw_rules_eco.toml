# 1.04 GHz revision of hrw_rules: a timing-ECO round on the routed base
include = ["signoff/hrw_rules.limits.toml", "$eco/frozen.toml"]
# The design file at the revision's clock, which make eco-hrw_rules writes
design = "build/eco/designs/hrw_rules.json"

[vars]
eco = "build/eco/hrw_rules"

[files]
synth = "build/syn/hrw_rules/hrw_rules.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The round starts from the base layout. Cells that it moved are named, with the reason, in the
# file that it writes beside the revised layout.
[frozen]
start = "$eco/base.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "period_ns"
max = 0.9615

# Added, resized (threshold swaps too) and moved cells, against the base's count
[[goal]]
figure = "changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.04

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
sdc = ["constraints/hrw_rules.func.r104.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrw_rules.shift.r104.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hrw_rules.capture.r104.sdc"]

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
