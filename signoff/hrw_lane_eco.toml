# 1.04 GHz revision of hrw_lane: a timing-ECO round on the routed base
include = ["signoff/hrw_lane.limits.toml", "$eco/frozen.toml"]
# The design file at the revision's clock, which make eco-hrw_lane writes
design = "build/eco/designs/hrw_lane.json"

[vars]
eco = "build/eco/hrw_lane"

[files]
synth = "build/syn/hrw_lane/hrw_lane.v"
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
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Used by the rest of the block, which the top's bench simulates around this partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hrw_lane.func.r104.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrw_lane.shift.r104.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hrw_lane.capture.r104.sdc"]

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

[[allow]]
what = "unread_input"
names = [
  "rs_rule[0]", "rs_rule[1]", "rs_rule[2]", "rs_rule[3]", "rs_rule[4]", "rs_rule[5]", "rs_rule[6]",
  "rs_rule[7]", "rs_rule[8]", "rs_rule[9]", "rs_rule[10]", "rs_rule[11]", "rs_rule[12]", "rs_rule[13]",
  "rs_rule[14]", "rs_rule[15]", "rs_rule[16]", "rs_rule[17]", "rs_rule[18]", "rs_rule[19]", "rs_rule[20]",
  "rs_rule[21]", "rs_rule[22]", "rs_rule[23]", "rs_rule[24]", "rs_rule[25]", "rs_rule[26]", "rs_rule[27]",
  "rs_rule[28]", "rs_rule[29]", "rs_rule[30]", "rs_rule[31]", "rs_rule[44]", "rs_rule[45]", "rs_rule[46]",
  "rs_rule[47]", "rs_rule[48]", "rs_rule[49]", "rs_rule[53]", "rs_rule[54]", "rs_rule[55]", "rs_rule[56]",
  "rs_rule[57]", "rs_rule[58]", "rs_rule[59]", "rs_rule[60]", "rs_rule[61]", "rs_rule[62]", "rs_rule[63]"
]
reason = "of the rule word the lane keeps the action and the two lengths; the valid bit and the key tag are matched and the string row is read in the rule partition, and bits 31 to 0 are reserved (interface document, section Rule word)"
