// Serifos-HRW top: die-edge pipeline, flow steering, the lane and rule partitions, and the AHB-Lite registers.
// Each ingress port passes a two-entry skid and the steering of its side into a lane, and each lane leaves through
// a two-entry skid on its own egress port. Table, steering and counter accesses cross from hclk to core_clk through
// toggle handshakes, and the core's reset-or-clearing state crosses back through a synchronizer.
module hrw_top import hrw_pkg::*; (
  input  logic                   core_clk,
  input  logic                   hclk,
  input  logic                   core_rst_n,
  input  logic                   hresetn,

  input  logic [DATA_W-1:0]      ing0_hdr_tdata,
  input  logic [KEEP_W-1:0]      ing0_hdr_tkeep,
  input  logic                   ing0_hdr_tlast,
  input  logic [HDR_USER_W-1:0]  ing0_hdr_tuser,
  input  logic                   ing0_hdr_tvalid,
  output logic                   ing0_hdr_tready,
  input  logic [DESC_W-1:0]      ing0_desc_data,
  input  logic                   ing0_desc_valid,
  output logic                   ing0_desc_ready,

  input  logic [DATA_W-1:0]      ing1_hdr_tdata,
  input  logic [KEEP_W-1:0]      ing1_hdr_tkeep,
  input  logic                   ing1_hdr_tlast,
  input  logic [HDR_USER_W-1:0]  ing1_hdr_tuser,
  input  logic                   ing1_hdr_tvalid,
  output logic                   ing1_hdr_tready,
  input  logic [DESC_W-1:0]      ing1_desc_data,
  input  logic                   ing1_desc_valid,
  output logic                   ing1_desc_ready,

  input  logic [DATA_W-1:0]      ing2_hdr_tdata,
  input  logic [KEEP_W-1:0]      ing2_hdr_tkeep,
  input  logic                   ing2_hdr_tlast,
  input  logic [HDR_USER_W-1:0]  ing2_hdr_tuser,
  input  logic                   ing2_hdr_tvalid,
  output logic                   ing2_hdr_tready,
  input  logic [DESC_W-1:0]      ing2_desc_data,
  input  logic                   ing2_desc_valid,
  output logic                   ing2_desc_ready,

  input  logic [DATA_W-1:0]      ing3_hdr_tdata,
  input  logic [KEEP_W-1:0]      ing3_hdr_tkeep,
  input  logic                   ing3_hdr_tlast,
  input  logic [HDR_USER_W-1:0]  ing3_hdr_tuser,
  input  logic                   ing3_hdr_tvalid,
  output logic                   ing3_hdr_tready,
  input  logic [DESC_W-1:0]      ing3_desc_data,
  input  logic                   ing3_desc_valid,
  output logic                   ing3_desc_ready,

  output logic [DATA_W-1:0]      egr0_tdata,
  output logic [KEEP_W-1:0]      egr0_tkeep,
  output logic                   egr0_tlast,
  output logic [OUT_USER_W-1:0]  egr0_tuser,
  output logic                   egr0_tvalid,
  input  logic                   egr0_tready,

  output logic [DATA_W-1:0]      egr1_tdata,
  output logic [KEEP_W-1:0]      egr1_tkeep,
  output logic                   egr1_tlast,
  output logic [OUT_USER_W-1:0]  egr1_tuser,
  output logic                   egr1_tvalid,
  input  logic                   egr1_tready,

  output logic [DATA_W-1:0]      egr2_tdata,
  output logic [KEEP_W-1:0]      egr2_tkeep,
  output logic                   egr2_tlast,
  output logic [OUT_USER_W-1:0]  egr2_tuser,
  output logic                   egr2_tvalid,
  input  logic                   egr2_tready,

  output logic [DATA_W-1:0]      egr3_tdata,
  output logic [KEEP_W-1:0]      egr3_tkeep,
  output logic                   egr3_tlast,
  output logic [OUT_USER_W-1:0]  egr3_tuser,
  output logic                   egr3_tvalid,
  input  logic                   egr3_tready,

  input  logic                   ahb_hsel,
  input  logic [AHB_ADDR_W-1:0]  ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains are stitched after placement, so their scan inputs are open in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]  scan_out
);

  localparam int RL = RULE_LOOKUPS;
  localparam int TABLE_REQUEST_W = 3 + KEY_W + SROW_W + RULE_W + STRING_W;
  localparam int TABLE_RESPONSE_W = 2 + STRING_W;
  localparam int ACCESS_REQUEST_W = 1 + 1 + 5 + 32;
  localparam int ACCESS_RESPONSE_W = 1 + 32;
  localparam int PARTITION_CHAINS = LANES * LANE_CHAINS + RULES_CHAINS;

  // Resets
  logic core_rst_sync_n;
  logic hclk_rst_n;
  logic core_rst_q_n;
  logic [1:0] side_rst_n;
  logic rules_rst_n;
  logic [LANES-1:0] lane_rst_n;

  hrw_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .raw_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  hrw_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .raw_rst_n  (hresetn),
    .test_mode  (test_mode),
    .sync_rst_n (hclk_rst_n)
  );

  // One pipeline flop to each partition, one for the top's core logic in the north strip and one for each side
  // strip (0 west, 1 east). They hold the same value but are placed apart, next to the logic that they reset,
  // so synthesis must keep them separate.
  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_sync_n;
    side_rst_n <= {2{core_rst_sync_n}};
    rules_rst_n <= core_rst_sync_n;
    lane_rst_n <= {LANES{core_rst_sync_n}};
  end

  // Die-edge streams
  logic [LANES-1:0][DATA_W-1:0]     ing_hdr_tdata;
  logic [LANES-1:0][KEEP_W-1:0]     ing_hdr_tkeep;
  logic [LANES-1:0]                 ing_hdr_tlast;
  logic [LANES-1:0][HDR_USER_W-1:0] ing_hdr_tuser;
  logic [LANES-1:0]                 ing_hdr_tvalid;
  logic [LANES-1:0]                 ing_hdr_tready;
  logic [LANES-1:0][DESC_W-1:0]     ing_desc_data;
  logic [LANES-1:0]                 ing_desc_valid;
  logic [LANES-1:0]                 ing_desc_ready;
  logic [LANES-1:0][DATA_W-1:0]     egr_tdata;
  logic [LANES-1:0][KEEP_W-1:0]     egr_tkeep;
  logic [LANES-1:0]                 egr_tlast;
  logic [LANES-1:0][OUT_USER_W-1:0] egr_tuser;
  logic [LANES-1:0]                 egr_tvalid;
  logic [LANES-1:0]                 egr_tready;

  assign ing_hdr_tdata[0] = ing0_hdr_tdata;
  assign ing_hdr_tkeep[0] = ing0_hdr_tkeep;
  assign ing_hdr_tlast[0] = ing0_hdr_tlast;
  assign ing_hdr_tuser[0] = ing0_hdr_tuser;
  assign ing_hdr_tvalid[0] = ing0_hdr_tvalid;
  assign ing_desc_data[0] = ing0_desc_data;
  assign ing_desc_valid[0] = ing0_desc_valid;
  assign ing0_hdr_tready = ing_hdr_tready[0];
  assign ing0_desc_ready = ing_desc_ready[0];

  assign ing_hdr_tdata[1] = ing1_hdr_tdata;
  assign ing_hdr_tkeep[1] = ing1_hdr_tkeep;
  assign ing_hdr_tlast[1] = ing1_hdr_tlast;
  assign ing_hdr_tuser[1] = ing1_hdr_tuser;
  assign ing_hdr_tvalid[1] = ing1_hdr_tvalid;
  assign ing_desc_data[1] = ing1_desc_data;
  assign ing_desc_valid[1] = ing1_desc_valid;
  assign ing1_hdr_tready = ing_hdr_tready[1];
  assign ing1_desc_ready = ing_desc_ready[1];

  assign ing_hdr_tdata[2] = ing2_hdr_tdata;
  assign ing_hdr_tkeep[2] = ing2_hdr_tkeep;
  assign ing_hdr_tlast[2] = ing2_hdr_tlast;
  assign ing_hdr_tuser[2] = ing2_hdr_tuser;
  assign ing_hdr_tvalid[2] = ing2_hdr_tvalid;
  assign ing_desc_data[2] = ing2_desc_data;
  assign ing_desc_valid[2] = ing2_desc_valid;
  assign ing2_hdr_tready = ing_hdr_tready[2];
  assign ing2_desc_ready = ing_desc_ready[2];

  assign ing_hdr_tdata[3] = ing3_hdr_tdata;
  assign ing_hdr_tkeep[3] = ing3_hdr_tkeep;
  assign ing_hdr_tlast[3] = ing3_hdr_tlast;
  assign ing_hdr_tuser[3] = ing3_hdr_tuser;
  assign ing_hdr_tvalid[3] = ing3_hdr_tvalid;
  assign ing_desc_data[3] = ing3_desc_data;
  assign ing_desc_valid[3] = ing3_desc_valid;
  assign ing3_hdr_tready = ing_hdr_tready[3];
  assign ing3_desc_ready = ing_desc_ready[3];

  assign egr0_tdata = egr_tdata[0];
  assign egr0_tkeep = egr_tkeep[0];
  assign egr0_tlast = egr_tlast[0];
  assign egr0_tuser = egr_tuser[0];
  assign egr0_tvalid = egr_tvalid[0];
  assign egr_tready[0] = egr0_tready;

  assign egr1_tdata = egr_tdata[1];
  assign egr1_tkeep = egr_tkeep[1];
  assign egr1_tlast = egr_tlast[1];
  assign egr1_tuser = egr_tuser[1];
  assign egr1_tvalid = egr_tvalid[1];
  assign egr_tready[1] = egr1_tready;

  assign egr2_tdata = egr_tdata[2];
  assign egr2_tkeep = egr_tkeep[2];
  assign egr2_tlast = egr_tlast[2];
  assign egr2_tuser = egr_tuser[2];
  assign egr2_tvalid = egr_tvalid[2];
  assign egr_tready[2] = egr2_tready;

  assign egr3_tdata = egr_tdata[3];
  assign egr3_tkeep = egr_tkeep[3];
  assign egr3_tlast = egr_tlast[3];
  assign egr3_tuser = egr_tuser[3];
  assign egr3_tvalid = egr_tvalid[3];
  assign egr_tready[3] = egr3_tready;

  // Ingress buffers
  logic [LANES-1:0][63:0]           steer_table;
  logic [LANES-1:0]                 head_hdr_valid;
  logic [LANES-1:0][DATA_W-1:0]     head_hdr_tdata;
  logic [LANES-1:0][KEEP_W-1:0]     head_hdr_tkeep;
  logic [LANES-1:0]                 head_hdr_tlast;
  logic [LANES-1:0][HDR_USER_W-1:0] head_hdr_tuser;
  logic [LANES-1:0]                 head_hdr_other_lane;
  logic [LANES-1:0]                 head_hdr_pop;
  logic [LANES-1:0]                 head_desc_valid;
  logic [LANES-1:0][DESC_W-1:0]     head_desc_data;
  logic [LANES-1:0]                 head_desc_pop;

  for (genvar n = 0; n < LANES; n++) begin : g_ingress
    hrw_top_ingress u_ingress (
      .core_clk            (core_clk),
      .rst_n               (side_rst_n[n / 2]),
      .test_mode           (test_mode),
      .hdr_tdata           (ing_hdr_tdata[n]),
      .hdr_tkeep           (ing_hdr_tkeep[n]),
      .hdr_tlast           (ing_hdr_tlast[n]),
      .hdr_tuser           (ing_hdr_tuser[n]),
      .hdr_tvalid          (ing_hdr_tvalid[n]),
      .hdr_tready          (ing_hdr_tready[n]),
      .desc_data           (ing_desc_data[n]),
      .desc_valid          (ing_desc_valid[n]),
      .desc_ready          (ing_desc_ready[n]),
      .steer_table         (steer_table[n]),
      .head_hdr_valid      (head_hdr_valid[n]),
      .head_hdr_tdata      (head_hdr_tdata[n]),
      .head_hdr_tkeep      (head_hdr_tkeep[n]),
      .head_hdr_tlast      (head_hdr_tlast[n]),
      .head_hdr_tuser      (head_hdr_tuser[n]),
      .head_hdr_other_lane (head_hdr_other_lane[n]),
      .head_hdr_pop        (head_hdr_pop[n]),
      .head_desc_valid     (head_desc_valid[n]),
      .head_desc_data      (head_desc_data[n]),
      .head_desc_pop       (head_desc_pop[n])
    );
  end

  // Steering, west side (ports and lanes 0 and 1) and east side (2 and 3)
  logic [LANES-1:0]                  lane_hdr_tvalid;
  logic [LANES-1:0][DATA_W-1:0]      lane_hdr_tdata;
  logic [LANES-1:0][KEEP_W-1:0]      lane_hdr_tkeep;
  logic [LANES-1:0]                  lane_hdr_tlast;
  logic [LANES-1:0][LANE_USER_W-1:0] lane_hdr_tuser;
  logic [LANES-1:0]                  lane_hdr_tready;
  logic [LANES-1:0]                  lane_desc_valid;
  logic [LANES-1:0][DESC_W-1:0]      lane_desc_data;
  logic [LANES-1:0]                  lane_desc_ready;
  logic [LANES-1:0]                  message_done;
  logic [LANES-1:0][1:0]             message_port;
  logic [1:0]                        steer_write;
  logic                              steer_port;
  logic                              steer_half;
  logic [31:0]                       steer_data;
  logic [LANES-1:0][1:0][31:0]       steer_rdata;
  logic [LANES-1:0]                  steer_pending;

  hrw_steer #(.FIRST_PORT(0)) u_steer_west (
    .core_clk            (core_clk),
    .rst_n               (side_rst_n[0]),
    .test_mode           (test_mode),
    .head_hdr_valid      (head_hdr_valid[1:0]),
    .head_hdr_tdata      (head_hdr_tdata[1:0]),
    .head_hdr_tkeep      (head_hdr_tkeep[1:0]),
    .head_hdr_tlast      (head_hdr_tlast[1:0]),
    .head_hdr_tuser      (head_hdr_tuser[1:0]),
    .head_hdr_other_lane (head_hdr_other_lane[1:0]),
    .head_hdr_pop        (head_hdr_pop[1:0]),
    .head_desc_valid     (head_desc_valid[1:0]),
    .head_desc_data      (head_desc_data[1:0]),
    .head_desc_pop       (head_desc_pop[1:0]),
    .steer_table         (steer_table[1:0]),
    .lane_hdr_tvalid     (lane_hdr_tvalid[1:0]),
    .lane_hdr_tdata      (lane_hdr_tdata[1:0]),
    .lane_hdr_tkeep      (lane_hdr_tkeep[1:0]),
    .lane_hdr_tlast      (lane_hdr_tlast[1:0]),
    .lane_hdr_tuser      (lane_hdr_tuser[1:0]),
    .lane_hdr_tready     (lane_hdr_tready[1:0]),
    .lane_desc_valid     (lane_desc_valid[1:0]),
    .lane_desc_data      (lane_desc_data[1:0]),
    .lane_desc_ready     (lane_desc_ready[1:0]),
    .egress_done         (message_done[1:0]),
    .egress_port         (message_port[1:0]),
    .config_write        (steer_write[0]),
    .config_port         (steer_port),
    .config_half         (steer_half),
    .config_data         (steer_data),
    .config_rdata        (steer_rdata[1:0]),
    .update_pending      (steer_pending[1:0])
  );

  hrw_steer #(.FIRST_PORT(2)) u_steer_east (
    .core_clk            (core_clk),
    .rst_n               (side_rst_n[1]),
    .test_mode           (test_mode),
    .head_hdr_valid      (head_hdr_valid[3:2]),
    .head_hdr_tdata      (head_hdr_tdata[3:2]),
    .head_hdr_tkeep      (head_hdr_tkeep[3:2]),
    .head_hdr_tlast      (head_hdr_tlast[3:2]),
    .head_hdr_tuser      (head_hdr_tuser[3:2]),
    .head_hdr_other_lane (head_hdr_other_lane[3:2]),
    .head_hdr_pop        (head_hdr_pop[3:2]),
    .head_desc_valid     (head_desc_valid[3:2]),
    .head_desc_data      (head_desc_data[3:2]),
    .head_desc_pop       (head_desc_pop[3:2]),
    .steer_table         (steer_table[3:2]),
    .lane_hdr_tvalid     (lane_hdr_tvalid[3:2]),
    .lane_hdr_tdata      (lane_hdr_tdata[3:2]),
    .lane_hdr_tkeep      (lane_hdr_tkeep[3:2]),
    .lane_hdr_tlast      (lane_hdr_tlast[3:2]),
    .lane_hdr_tuser      (lane_hdr_tuser[3:2]),
    .lane_hdr_tready     (lane_hdr_tready[3:2]),
    .lane_desc_valid     (lane_desc_valid[3:2]),
    .lane_desc_data      (lane_desc_data[3:2]),
    .lane_desc_ready     (lane_desc_ready[3:2]),
    .egress_done         (message_done[3:2]),
    .egress_port         (message_port[3:2]),
    .config_write        (steer_write[1]),
    .config_port         (steer_port),
    .config_half         (steer_half),
    .config_data         (steer_data),
    .config_rdata        (steer_rdata[3:2]),
    .update_pending      (steer_pending[3:2])
  );

  // Lanes
  logic [LANES-1:0][DATA_W-1:0]     lane_out_tdata;
  logic [LANES-1:0][KEEP_W-1:0]     lane_out_tkeep;
  logic [LANES-1:0]                 lane_out_tlast;
  logic [LANES-1:0][OUT_USER_W-1:0] lane_out_tuser;
  logic [LANES-1:0]                 lane_out_tvalid;
  logic [LANES-1:0]                 lane_out_tready;
  logic [LANES-1:0][RL-1:0]         rq_valid;
  logic [LANES-1:0][RL-1:0]         rq_ready;
  logic [LANES-1:0][RL*KEY_W-1:0]   rq_key;
  logic [LANES-1:0][RL*TAG_W-1:0]   rq_tag;
  logic [LANES-1:0][RL-1:0]         rs_valid;
  logic [LANES-1:0][RL*TAG_W-1:0]   rs_tag;
  logic [LANES-1:0][RL-1:0]         rs_hit;
  logic [LANES-1:0][RL*RULE_W-1:0]  rs_rule;
  logic [LANES-1:0][RL*STRING_W-1:0] rs_string;
  logic [LANES-1:0][EVENTS-1:0]     ev_pulse;

  hrw_lane u_lane0 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: LANE_CHAINS]),
    .scan_out      (scan_out[0 +: LANE_CHAINS]),
    .in_hdr_tdata  (lane_hdr_tdata[0]),
    .in_hdr_tkeep  (lane_hdr_tkeep[0]),
    .in_hdr_tlast  (lane_hdr_tlast[0]),
    .in_hdr_tuser  (lane_hdr_tuser[0]),
    .in_hdr_tvalid (lane_hdr_tvalid[0]),
    .in_hdr_tready (lane_hdr_tready[0]),
    .in_desc_data  (lane_desc_data[0]),
    .in_desc_valid (lane_desc_valid[0]),
    .in_desc_ready (lane_desc_ready[0]),
    .out_tdata     (lane_out_tdata[0]),
    .out_tkeep     (lane_out_tkeep[0]),
    .out_tlast     (lane_out_tlast[0]),
    .out_tuser     (lane_out_tuser[0]),
    .out_tvalid    (lane_out_tvalid[0]),
    .out_tready    (lane_out_tready[0]),
    .rq_valid      (rq_valid[0]),
    .rq_ready      (rq_ready[0]),
    .rq_key        (rq_key[0]),
    .rq_tag        (rq_tag[0]),
    .rs_valid      (rs_valid[0]),
    .rs_tag        (rs_tag[0]),
    .rs_hit        (rs_hit[0]),
    .rs_rule       (rs_rule[0]),
    .rs_string     (rs_string[0]),
    .ev_pulse      (ev_pulse[0])
  );

  hrw_lane u_lane1 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4 +: LANE_CHAINS]),
    .scan_out      (scan_out[4 +: LANE_CHAINS]),
    .in_hdr_tdata  (lane_hdr_tdata[1]),
    .in_hdr_tkeep  (lane_hdr_tkeep[1]),
    .in_hdr_tlast  (lane_hdr_tlast[1]),
    .in_hdr_tuser  (lane_hdr_tuser[1]),
    .in_hdr_tvalid (lane_hdr_tvalid[1]),
    .in_hdr_tready (lane_hdr_tready[1]),
    .in_desc_data  (lane_desc_data[1]),
    .in_desc_valid (lane_desc_valid[1]),
    .in_desc_ready (lane_desc_ready[1]),
    .out_tdata     (lane_out_tdata[1]),
    .out_tkeep     (lane_out_tkeep[1]),
    .out_tlast     (lane_out_tlast[1]),
    .out_tuser     (lane_out_tuser[1]),
    .out_tvalid    (lane_out_tvalid[1]),
    .out_tready    (lane_out_tready[1]),
    .rq_valid      (rq_valid[1]),
    .rq_ready      (rq_ready[1]),
    .rq_key        (rq_key[1]),
    .rq_tag        (rq_tag[1]),
    .rs_valid      (rs_valid[1]),
    .rs_tag        (rs_tag[1]),
    .rs_hit        (rs_hit[1]),
    .rs_rule       (rs_rule[1]),
    .rs_string     (rs_string[1]),
    .ev_pulse      (ev_pulse[1])
  );

  hrw_lane u_lane2 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8 +: LANE_CHAINS]),
    .scan_out      (scan_out[8 +: LANE_CHAINS]),
    .in_hdr_tdata  (lane_hdr_tdata[2]),
    .in_hdr_tkeep  (lane_hdr_tkeep[2]),
    .in_hdr_tlast  (lane_hdr_tlast[2]),
    .in_hdr_tuser  (lane_hdr_tuser[2]),
    .in_hdr_tvalid (lane_hdr_tvalid[2]),
    .in_hdr_tready (lane_hdr_tready[2]),
    .in_desc_data  (lane_desc_data[2]),
    .in_desc_valid (lane_desc_valid[2]),
    .in_desc_ready (lane_desc_ready[2]),
    .out_tdata     (lane_out_tdata[2]),
    .out_tkeep     (lane_out_tkeep[2]),
    .out_tlast     (lane_out_tlast[2]),
    .out_tuser     (lane_out_tuser[2]),
    .out_tvalid    (lane_out_tvalid[2]),
    .out_tready    (lane_out_tready[2]),
    .rq_valid      (rq_valid[2]),
    .rq_ready      (rq_ready[2]),
    .rq_key        (rq_key[2]),
    .rq_tag        (rq_tag[2]),
    .rs_valid      (rs_valid[2]),
    .rs_tag        (rs_tag[2]),
    .rs_hit        (rs_hit[2]),
    .rs_rule       (rs_rule[2]),
    .rs_string     (rs_string[2]),
    .ev_pulse      (ev_pulse[2])
  );

  hrw_lane u_lane3 (
    .core_clk      (core_clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[12 +: LANE_CHAINS]),
    .scan_out      (scan_out[12 +: LANE_CHAINS]),
    .in_hdr_tdata  (lane_hdr_tdata[3]),
    .in_hdr_tkeep  (lane_hdr_tkeep[3]),
    .in_hdr_tlast  (lane_hdr_tlast[3]),
    .in_hdr_tuser  (lane_hdr_tuser[3]),
    .in_hdr_tvalid (lane_hdr_tvalid[3]),
    .in_hdr_tready (lane_hdr_tready[3]),
    .in_desc_data  (lane_desc_data[3]),
    .in_desc_valid (lane_desc_valid[3]),
    .in_desc_ready (lane_desc_ready[3]),
    .out_tdata     (lane_out_tdata[3]),
    .out_tkeep     (lane_out_tkeep[3]),
    .out_tlast     (lane_out_tlast[3]),
    .out_tuser     (lane_out_tuser[3]),
    .out_tvalid    (lane_out_tvalid[3]),
    .out_tready    (lane_out_tready[3]),
    .rq_valid      (rq_valid[3]),
    .rq_ready      (rq_ready[3]),
    .rq_key        (rq_key[3]),
    .rq_tag        (rq_tag[3]),
    .rs_valid      (rs_valid[3]),
    .rs_tag        (rs_tag[3]),
    .rs_hit        (rs_hit[3]),
    .rs_rule       (rs_rule[3]),
    .rs_string     (rs_string[3]),
    .ev_pulse      (ev_pulse[3])
  );

  // Rule partition and its table port
  logic                tbl_valid;
  logic                tbl_ready;
  logic [2:0]          tbl_op;
  logic [KEY_W-1:0]    tbl_key;
  logic [SROW_W-1:0]   tbl_row;
  logic [RULE_W-1:0]   tbl_rule;
  logic [STRING_W-1:0] tbl_string;
  logic                tbl_done;
  logic [1:0]          tbl_status;
  logic [STRING_W-1:0] tbl_rdata;
  logic                tbl_busy;

  hrw_rules u_rules (
    .core_clk     (core_clk),
    .rst_n        (rules_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[LANES*LANE_CHAINS +: RULES_CHAINS]),
    .scan_out     (scan_out[LANES*LANE_CHAINS +: RULES_CHAINS]),
    .l0_rq_valid  (rq_valid[0]),
    .l0_rq_ready  (rq_ready[0]),
    .l0_rq_key    (rq_key[0]),
    .l0_rq_tag    (rq_tag[0]),
    .l0_rs_valid  (rs_valid[0]),
    .l0_rs_tag    (rs_tag[0]),
    .l0_rs_hit    (rs_hit[0]),
    .l0_rs_rule   (rs_rule[0]),
    .l0_rs_string (rs_string[0]),
    .l1_rq_valid  (rq_valid[1]),
    .l1_rq_ready  (rq_ready[1]),
    .l1_rq_key    (rq_key[1]),
    .l1_rq_tag    (rq_tag[1]),
    .l1_rs_valid  (rs_valid[1]),
    .l1_rs_tag    (rs_tag[1]),
    .l1_rs_hit    (rs_hit[1]),
    .l1_rs_rule   (rs_rule[1]),
    .l1_rs_string (rs_string[1]),
    .l2_rq_valid  (rq_valid[2]),
    .l2_rq_ready  (rq_ready[2]),
    .l2_rq_key    (rq_key[2]),
    .l2_rq_tag    (rq_tag[2]),
    .l2_rs_valid  (rs_valid[2]),
    .l2_rs_tag    (rs_tag[2]),
    .l2_rs_hit    (rs_hit[2]),
    .l2_rs_rule   (rs_rule[2]),
    .l2_rs_string (rs_string[2]),
    .l3_rq_valid  (rq_valid[3]),
    .l3_rq_ready  (rq_ready[3]),
    .l3_rq_key    (rq_key[3]),
    .l3_rq_tag    (rq_tag[3]),
    .l3_rs_valid  (rs_valid[3]),
    .l3_rs_tag    (rs_tag[3]),
    .l3_rs_hit    (rs_hit[3]),
    .l3_rs_rule   (rs_rule[3]),
    .l3_rs_string (rs_string[3]),
    .tbl_valid    (tbl_valid),
    .tbl_ready    (tbl_ready),
    .tbl_op       (tbl_op),
    .tbl_key      (tbl_key),
    .tbl_row      (tbl_row),
    .tbl_rule     (tbl_rule),
    .tbl_string   (tbl_string),
    .tbl_done     (tbl_done),
    .tbl_status   (tbl_status),
    .tbl_rdata    (tbl_rdata),
    .tbl_busy     (tbl_busy)
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:PARTITION_CHAINS] = '0;

  // Egress buffers
  for (genvar n = 0; n < LANES; n++) begin : g_egress
    hrw_top_egress u_egress (
      .core_clk     (core_clk),
      .rst_n        (side_rst_n[n / 2]),
      .test_mode    (test_mode),
      .lane_tdata   (lane_out_tdata[n]),
      .lane_tkeep   (lane_out_tkeep[n]),
      .lane_tlast   (lane_out_tlast[n]),
      .lane_tuser   (lane_out_tuser[n]),
      .lane_tvalid  (lane_out_tvalid[n]),
      .lane_tready  (lane_out_tready[n]),
      .egr_tdata    (egr_tdata[n]),
      .egr_tkeep    (egr_tkeep[n]),
      .egr_tlast    (egr_tlast[n]),
      .egr_tuser    (egr_tuser[n]),
      .egr_tvalid   (egr_tvalid[n]),
      .egr_tready   (egr_tready[n]),
      .message_done (message_done[n]),
      .message_port (message_port[n])
    );
  end

  // Event counters
  // The lanes' event pulses are registered beside their lanes in the side strips and then travel to the
  // counters in the north strip for a whole cycle, so an event is counted one cycle later. A message
  // is counted out when its last word leaves the egress port, not when the lane hands it to the
  // egress buffer, which can hold two words while the scheduler stalls.
  logic [LANES-1:0][EVENTS-1:0] lane_events;
  logic                         counter_capture;
  logic [4:0]                   counter_index;
  logic [31:0]                  counter_value;

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (!side_rst_n[n / 2]) begin
        lane_events[n] <= '0;
      end else begin
        lane_events[n] <= ev_pulse[n];
        lane_events[n][EV_MSG_OUT] <= message_done[n];
      end
    end
  end

  hrw_counters u_counters (
    .core_clk     (core_clk),
    .rst_n        (core_rst_q_n),
    .test_mode    (test_mode),
    .ev_pulse     (lane_events),
    .read_capture (counter_capture),
    .read_index   (counter_index),
    .read_value   (counter_value)
  );

  // Core in reset or clearing its tables
  logic core_busy;
  logic core_busy_hclk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= tbl_busy;
    end
  end

  hrw_sync2 #(.RESET_VALUE(1'b1)) u_core_busy_sync (
    .clk      (hclk),
    .rst_n    (hclk_rst_n),
    .async_in (core_busy),
    .sync_out (core_busy_hclk)
  );

  // Steering updates pending, for STATUS
  logic [LANES-1:0] steer_pending_hclk;

  for (genvar n = 0; n < LANES; n++) begin : g_pending_sync
    hrw_sync2 #(.RESET_VALUE(1'b0)) u_pending_sync (
      .clk      (hclk),
      .rst_n    (hclk_rst_n),
      .async_in (steer_pending[n]),
      .sync_out (steer_pending_hclk[n])
    );
  end

  // Register block
  logic                table_start;
  logic [2:0]          table_op;
  logic [KEY_W-1:0]    table_key;
  logic [SROW_W-1:0]   table_row;
  logic [RULE_W-1:0]   table_rule;
  logic [STRING_W-1:0] table_string;
  logic                table_busy;
  logic                table_done;
  logic                table_abort;
  logic [1:0]          table_status;
  logic [STRING_W-1:0] table_rdata;
  logic                access_start;
  logic                access_write;
  logic                access_counter;
  logic [4:0]          access_index;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic                access_abort;
  logic                access_error;
  logic [31:0]         access_rdata;

  hrw_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .rst_n          (hclk_rst_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .core_busy      (core_busy_hclk),
    .steer_pending  (steer_pending_hclk),
    .table_start    (table_start),
    .table_op       (table_op),
    .table_key      (table_key),
    .table_row      (table_row),
    .table_rule     (table_rule),
    .table_string   (table_string),
    .table_busy     (table_busy),
    .table_done     (table_done),
    .table_abort    (table_abort),
    .table_status   (table_status),
    .table_rdata    (table_rdata),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_counter (access_counter),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_abort   (access_abort),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // Table handshake
  logic                        table_core_rst_n;
  logic                        table_request_valid;
  logic [TABLE_REQUEST_W-1:0]  table_request;
  logic                        table_request_ack;

  hrw_cdc_word #(
    .REQUEST_W  (TABLE_REQUEST_W),
    .RESPONSE_W (TABLE_RESPONSE_W)
  ) u_cdc_table (
    .src_clk        (hclk),
    .src_rst_n      (hclk_rst_n),
    .src_start      (table_start),
    .src_word       ({table_op, table_key, table_row, table_rule, table_string}),
    .src_busy       (table_busy),
    .src_done       (table_done),
    .src_abort      (table_abort),
    .src_response   ({table_status, table_rdata}),
    .dst_clk        (core_clk),
    .dst_rst_n      (core_rst_q_n),
    .test_mode      (test_mode),
    .dst_half_rst_n (table_core_rst_n),
    .dst_valid      (table_request_valid),
    .dst_word       (table_request),
    .dst_ack        (table_request_ack),
    .dst_response   ({tbl_status, tbl_rdata})
  );

  hrw_top_table u_table (
    .core_clk       (core_clk),
    .rst_n          (table_core_rst_n),
    .request_valid  (table_request_valid),
    .request_op     (table_request[TABLE_REQUEST_W-1 -: 3]),
    .request_key    (table_request[SROW_W+RULE_W+STRING_W +: KEY_W]),
    .request_row    (table_request[RULE_W+STRING_W +: SROW_W]),
    .request_rule   (table_request[STRING_W +: RULE_W]),
    .request_string (table_request[STRING_W-1:0]),
    .request_ack    (table_request_ack),
    .tbl_valid      (tbl_valid),
    .tbl_ready      (tbl_ready),
    .tbl_op         (tbl_op),
    .tbl_key        (tbl_key),
    .tbl_row        (tbl_row),
    .tbl_rule       (tbl_rule),
    .tbl_string     (tbl_string),
    .tbl_done       (tbl_done)
  );

  // Steering and counter handshake
  logic                         access_core_rst_n;
  logic                         access_request_valid;
  logic [ACCESS_REQUEST_W-1:0]  access_request;
  logic                         access_request_ack;
  logic                         access_response_error;
  logic [31:0]                  access_response_data;

  hrw_cdc_word #(
    .REQUEST_W  (ACCESS_REQUEST_W),
    .RESPONSE_W (ACCESS_RESPONSE_W)
  ) u_cdc_access (
    .src_clk        (hclk),
    .src_rst_n      (hclk_rst_n),
    .src_start      (access_start),
    .src_word       ({access_write, access_counter, access_index, access_wdata}),
    .src_busy       (),
    .src_done       (access_done),
    .src_abort      (access_abort),
    .src_response   ({access_error, access_rdata}),
    .dst_clk        (core_clk),
    .dst_rst_n      (core_rst_q_n),
    .test_mode      (test_mode),
    .dst_half_rst_n (access_core_rst_n),
    .dst_valid      (access_request_valid),
    .dst_word       (access_request),
    .dst_ack        (access_request_ack),
    .dst_response   ({access_response_error, access_response_data})
  );

  hrw_top_access u_access (
    .core_clk        (core_clk),
    .rst_n           (access_core_rst_n),
    .request_valid   (access_request_valid),
    .request_write   (access_request[ACCESS_REQUEST_W-1]),
    .request_counter (access_request[ACCESS_REQUEST_W-2]),
    .request_index   (access_request[32 +: 5]),
    .request_data    (access_request[31:0]),
    .request_ack     (access_request_ack),
    .response_error  (access_response_error),
    .response_data   (access_response_data),
    .steer_write     (steer_write),
    .steer_port      (steer_port),
    .steer_half      (steer_half),
    .steer_data      (steer_data),
    .steer_rdata     (steer_rdata),
    .steer_pending   (steer_pending),
    .counter_capture (counter_capture),
    .counter_index   (counter_index),
    .counter_value   (counter_value)
  );

endmodule
