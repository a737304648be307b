include = "signoff/hrw_top.limits.toml"
design = "design.json"
# The top is large: every tool of the run gets three times its usual time.
patience = 3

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

# Clock-domain crossings between hclk and core_clk (specification, section Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["core_busy", "u_cdc_access.ack_toggle", "u_cdc_access.request_toggle", "u_cdc_table.ack_toggle", "u_cdc_table.request_toggle", "u_steer_east.pending_status", "u_steer_west.pending_status"]
reason = "single-bit toggles and levels, each through a two-flop hrw_sync2 in the receiving clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_q_n", "u_hclk_reset_sync.released"]
reason = "each domain's reset clears the other half of every handshake through an hrw_sync2 of the other clock"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["hresetn", "core_rst_q_n"]
reason = "in capture mode the reset synchronizers are bypassed and both clocks come from one tester clock in phase, so these are timed as ordinary single-cycle paths"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.table_key", "u_ahb_regs.table_op", "u_ahb_regs.table_row", "u_ahb_regs.table_rule", "u_ahb_regs.table_string"]
to = ["u_cdc_table.dst_word"]
reason = "the table request word is held from the request toggle on and captured on the clock gate that the synchronized toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.access_counter", "u_ahb_regs.access_index", "u_ahb_regs.access_wdata", "u_ahb_regs.access_write"]
to = ["u_cdc_access.dst_word"]
reason = "the access request word is held from the request toggle on and captured on the clock gate that the synchronized toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_access.response_held", "u_cdc_table.response_held"]
reason = "the response is held from the acknowledge toggle on and read by the AHB side only once the synchronized acknowledge has arrived"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so only HTRANS[1] (a transfer) is read"
