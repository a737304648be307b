include = "signoff/hrw_top.limits.toml"
design = "design.json"

[files]
synth = "build/syn/hrw_top/hrw_top.v"
def = "build/pnr/hrw_top/6_final.def"
gds = "build/pnr/hrw_top/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "hrw_lane"
lef = "build/pnr/hrw_lane/hrw_lane.lef"
gds = "build/pnr/hrw_lane/6_final.gds"
lib = { slow = "build/pnr/hrw_lane/hrw_lane_slow.lib", fast = "build/pnr/hrw_lane/hrw_lane_fast.lib", typical = "build/pnr/hrw_lane/hrw_lane_typical.lib" }
report = "build/signoff/hrw_lane/report.json"

[[macro]]
name = "hrw_rules"
lef = "build/pnr/hrw_rules/hrw_rules.lef"
gds = "build/pnr/hrw_rules/6_final.gds"
lib = { slow = "build/pnr/hrw_rules/hrw_rules_slow.lib", fast = "build/pnr/hrw_rules/hrw_rules_fast.lib", typical = "build/pnr/hrw_rules/hrw_rules_typical.lib" }
report = "build/signoff/hrw_rules/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hrw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrw_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hrw_top.capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties the top's own scan outputs low"
