# 1.04 GHz revision of hrw_top: a timing-ECO round on the routed base, with the partitions' revised views
include = ["signoff/hrw_top.limits.toml", "$eco/frozen.toml"]
# The design file at the revision's clock, which make eco-hrw_top writes
design = "build/eco/designs/hrw_top.json"
# The top is large: every tool of the run gets three times its usual time.
patience = 3

[vars]
eco = "build/eco/hrw_top"
lane = "build/eco/hrw_lane"
rules = "build/eco/hrw_rules"

[files]
synth = "build/syn/hrw_top/hrw_top.v"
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

# Added, resized (threshold swaps too) and moved cells of the top's own, against the base's count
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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "hrw_lane"
lef = "$lane/hrw_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/hrw_lane_slow.lib", fast = "$lane/hrw_lane_fast.lib", typical = "$lane/hrw_lane_typical.lib" }
report = "build/signoff/hrw_lane_eco/report.json"

[[macro]]
name = "hrw_rules"
lef = "$rules/hrw_rules.lef"
gds = "$rules/6_final.gds"
lib = { slow = "$rules/hrw_rules_slow.lib", fast = "$rules/hrw_rules_fast.lib", typical = "$rules/hrw_rules_typical.lib" }
report = "build/signoff/hrw_rules_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hrw_top.func.r104.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrw_top.shift.r104.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hrw_top.capture.r104.sdc"]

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
