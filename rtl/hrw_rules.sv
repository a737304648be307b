// Rule partition: the rule and string tables in BANKS bank pairs, shared by the four lanes. Each lane port's
// requests are buffered and queued per bank; one allocation per cycle gives each bank to the table port or to
// at most one lane port. An uncontended lookup is registered at the request buffer, granted, read from the rule
// RAM, compared, read from the string RAM and registered at the port, four edges after its arrival.
module hrw_rules
  import hrw_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             scan_en,
  input  logic [RULES_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RULES_CHAINS-1:0]          scan_out,

  input  logic [RULE_LOOKUPS-1:0]          l0_rq_valid,
  output logic [RULE_LOOKUPS-1:0]          l0_rq_ready,
  input  logic [RULE_LOOKUPS*KEY_W-1:0]    l0_rq_key,
  input  logic [RULE_LOOKUPS*TAG_W-1:0]    l0_rq_tag,
  output logic [RULE_LOOKUPS-1:0]          l0_rs_valid,
  output logic [RULE_LOOKUPS*TAG_W-1:0]    l0_rs_tag,
  output logic [RULE_LOOKUPS-1:0]          l0_rs_hit,
  output logic [RULE_LOOKUPS*RULE_W-1:0]   l0_rs_rule,
  output logic [RULE_LOOKUPS*STRING_W-1:0] l0_rs_string,

  input  logic [RULE_LOOKUPS-1:0]          l1_rq_valid,
  output logic [RULE_LOOKUPS-1:0]          l1_rq_ready,
  input  logic [RULE_LOOKUPS*KEY_W-1:0]    l1_rq_key,
  input  logic [RULE_LOOKUPS*TAG_W-1:0]    l1_rq_tag,
  output logic [RULE_LOOKUPS-1:0]          l1_rs_valid,
  output logic [RULE_LOOKUPS*TAG_W-1:0]    l1_rs_tag,
  output logic [RULE_LOOKUPS-1:0]          l1_rs_hit,
  output logic [RULE_LOOKUPS*RULE_W-1:0]   l1_rs_rule,
  output logic [RULE_LOOKUPS*STRING_W-1:0] l1_rs_string,

  input  logic [RULE_LOOKUPS-1:0]          l2_rq_valid,
  output logic [RULE_LOOKUPS-1:0]          l2_rq_ready,
  input  logic [RULE_LOOKUPS*KEY_W-1:0]    l2_rq_key,
  input  logic [RULE_LOOKUPS*TAG_W-1:0]    l2_rq_tag,
  output logic [RULE_LOOKUPS-1:0]          l2_rs_valid,
  output logic [RULE_LOOKUPS*TAG_W-1:0]    l2_rs_tag,
  output logic [RULE_LOOKUPS-1:0]          l2_rs_hit,
  output logic [RULE_LOOKUPS*RULE_W-1:0]   l2_rs_rule,
  output logic [RULE_LOOKUPS*STRING_W-1:0] l2_rs_string,

  input  logic [RULE_LOOKUPS-1:0]          l3_rq_valid,
  output logic [RULE_LOOKUPS-1:0]          l3_rq_ready,
  input  logic [RULE_LOOKUPS*KEY_W-1:0]    l3_rq_key,
  input  logic [RULE_LOOKUPS*TAG_W-1:0]    l3_rq_tag,
  output logic [RULE_LOOKUPS-1:0]          l3_rs_valid,
  output logic [RULE_LOOKUPS*TAG_W-1:0]    l3_rs_tag,
  output logic [RULE_LOOKUPS-1:0]          l3_rs_hit,
  output logic [RULE_LOOKUPS*RULE_W-1:0]   l3_rs_rule,
  output logic [RULE_LOOKUPS*STRING_W-1:0] l3_rs_string,

  input  logic                             tbl_valid,
  output logic                             tbl_ready,
  input  logic [2:0]                       tbl_op,
  input  logic [KEY_W-1:0]                 tbl_key,
  input  logic [SROW_W-1:0]                tbl_row,
  input  logic [RULE_W-1:0]                tbl_rule,
  input  logic [STRING_W-1:0]              tbl_string,
  output logic                             tbl_done,
  output logic [1:0]                       tbl_status,
  output logic [STRING_W-1:0]              tbl_rdata,
  output logic                             tbl_busy
);

  localparam int REQUESTERS = LANES * RULE_LOOKUPS;
  localparam int TAGS = 2 ** TAG_W;
  localparam int RETURN_EDGES = LOOKUP_CYCLES - 2;

  logic [REQUESTERS-1:0] rq_valid;
  logic [REQUESTERS-1:0] rq_ready;
  logic [REQUESTERS-1:0][KEY_W-1:0] rq_key;
  logic [REQUESTERS-1:0][TAG_W-1:0] rq_tag;
  logic [REQUESTERS-1:0] rs_valid;
  logic [REQUESTERS-1:0] rs_hit;
  logic [REQUESTERS-1:0][TAG_W-1:0] rs_tag;
  logic [REQUESTERS-1:0][RULE_W-1:0] rs_rule;
  logic [REQUESTERS-1:0][STRING_W-1:0] rs_string;

  logic [REQUESTERS-1:0][BANKS-1:0] candidate;
  logic [REQUESTERS-1:0][BANKS-1:0] grant;
  logic [REQUESTERS-1:0][BANKS-1:0][TAG_W+KEY_W-1:0] head;
  logic [REQUESTERS-1:0][BANKS-1:0] fresh_bank;

  logic hold_off;
  logic [BANKS-1:0] table_take;
  logic table_rule_write;
  logic table_rule_clear;
  logic table_rule_read;
  logic table_string_write;
  logic table_string_read;
  logic [7:0] table_rule_row;
  logic [SROW_W-1:0] table_string_row;
  logic [RULE_W-1:0] table_rule_data;
  logic [STRING_W-1:0] table_string_data;

  logic [BANKS-1:0][REQUESTERS-1:0] lookup_requester;
  logic [BANKS-1:0][TAG_W-1:0] lookup_tag;
  logic [BANKS-1:0][KEY_W-1:0] lookup_key;

  logic [BANKS-1:0][REQUESTERS-1:0] response_select;
  logic [BANKS-1:0][REQUESTERS-1:0] string_select;
  logic [BANKS-1:0] response_hit;
  logic [BANKS-1:0][TAG_W-1:0] response_tag;
  logic [BANKS-1:0][RULE_W-1:0] response_rule;
  logic [BANKS-1:0][STRING_W-1:0] response_string;

  assign scan_out = '0;

  // lane ports, port j of lane n is requester n * RULE_LOOKUPS + j
  assign rq_valid[0*RULE_LOOKUPS +: RULE_LOOKUPS] = l0_rq_valid;
  assign rq_key[0*RULE_LOOKUPS +: RULE_LOOKUPS] = l0_rq_key;
  assign rq_tag[0*RULE_LOOKUPS +: RULE_LOOKUPS] = l0_rq_tag;
  assign l0_rq_ready = rq_ready[0*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l0_rs_valid = rs_valid[0*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l0_rs_tag = rs_tag[0*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l0_rs_hit = rs_hit[0*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l0_rs_rule = rs_rule[0*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l0_rs_string = rs_string[0*RULE_LOOKUPS +: RULE_LOOKUPS];

  assign rq_valid[1*RULE_LOOKUPS +: RULE_LOOKUPS] = l1_rq_valid;
  assign rq_key[1*RULE_LOOKUPS +: RULE_LOOKUPS] = l1_rq_key;
  assign rq_tag[1*RULE_LOOKUPS +: RULE_LOOKUPS] = l1_rq_tag;
  assign l1_rq_ready = rq_ready[1*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l1_rs_valid = rs_valid[1*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l1_rs_tag = rs_tag[1*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l1_rs_hit = rs_hit[1*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l1_rs_rule = rs_rule[1*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l1_rs_string = rs_string[1*RULE_LOOKUPS +: RULE_LOOKUPS];

  assign rq_valid[2*RULE_LOOKUPS +: RULE_LOOKUPS] = l2_rq_valid;
  assign rq_key[2*RULE_LOOKUPS +: RULE_LOOKUPS] = l2_rq_key;
  assign rq_tag[2*RULE_LOOKUPS +: RULE_LOOKUPS] = l2_rq_tag;
  assign l2_rq_ready = rq_ready[2*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l2_rs_valid = rs_valid[2*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l2_rs_tag = rs_tag[2*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l2_rs_hit = rs_hit[2*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l2_rs_rule = rs_rule[2*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l2_rs_string = rs_string[2*RULE_LOOKUPS +: RULE_LOOKUPS];

  assign rq_valid[3*RULE_LOOKUPS +: RULE_LOOKUPS] = l3_rq_valid;
  assign rq_key[3*RULE_LOOKUPS +: RULE_LOOKUPS] = l3_rq_key;
  assign rq_tag[3*RULE_LOOKUPS +: RULE_LOOKUPS] = l3_rq_tag;
  assign l3_rq_ready = rq_ready[3*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l3_rs_valid = rs_valid[3*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l3_rs_tag = rs_tag[3*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l3_rs_hit = rs_hit[3*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l3_rs_rule = rs_rule[3*RULE_LOOKUPS +: RULE_LOOKUPS];
  assign l3_rs_string = rs_string[3*RULE_LOOKUPS +: RULE_LOOKUPS];

  // request intake
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_request
    hrw_rules_request u_request (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rq_valid   (rq_valid[r]),
      .rq_key     (rq_key[r]),
      .rq_tag     (rq_tag[r]),
      .rq_ready   (rq_ready[r]),
      .hold_off   (hold_off),
      .grant      (grant[r]),
      .candidate  (candidate[r]),
      .head       (head[r]),
      .fresh_bank (fresh_bank[r])
    );
  end

  // allocation
  hrw_rules_grant #(
    .REQUESTERS (REQUESTERS)
  ) u_grant (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .candidate  (candidate),
    .table_take (table_take),
    .grant      (grant)
  );

  // granted lookup per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_tag[b] = '0;
      lookup_key[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        lookup_requester[b][r] = grant[r][b];
        lookup_key[b] = lookup_key[b] | ({KEY_W{grant[r][b]}} & head[r][b][KEY_W-1:0]);
        lookup_tag[b] = lookup_tag[b] | ({TAG_W{grant[r][b]}} & head[r][b][KEY_W +: TAG_W]);
      end
    end
  end

  // bank pairs
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hrw_rules_bank #(
      .REQUESTERS (REQUESTERS)
    ) u_bank (
      .core_clk           (core_clk),
      .rst_n              (rst_n),
      .lookup_requester   (lookup_requester[b]),
      .lookup_tag         (lookup_tag[b]),
      .lookup_key         (lookup_key[b]),
      .table_take         (table_take[b]),
      .table_rule_write   (table_rule_write),
      .table_rule_clear   (table_rule_clear),
      .table_rule_read    (table_rule_read),
      .table_string_write (table_string_write),
      .table_string_read  (table_string_read),
      .table_rule_row     (table_rule_row),
      .table_string_row   (table_string_row),
      .table_rule_data    (table_rule_data),
      .table_string_data  (table_string_data),
      .response_select    (response_select[b]),
      .string_select      (string_select[b]),
      .response_hit       (response_hit[b]),
      .response_tag       (response_tag[b]),
      .response_rule      (response_rule[b]),
      .response_string    (response_string[b])
    );
  end

  // responses
  hrw_rules_return #(
    .REQUESTERS (REQUESTERS)
  ) u_return (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .response_select (response_select),
    .string_select   (string_select),
    .response_hit    (response_hit),
    .response_tag    (response_tag),
    .response_rule   (response_rule),
    .response_string (response_string),
    .rs_valid        (rs_valid),
    .rs_hit          (rs_hit),
    .rs_tag          (rs_tag),
    .rs_rule         (rs_rule),
    .rs_string       (rs_string)
  );

  // table port and clear
  hrw_rules_table u_table (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tbl_valid       (tbl_valid),
    .tbl_ready       (tbl_ready),
    .tbl_op          (tbl_op),
    .tbl_key         (tbl_key),
    .tbl_row         (tbl_row),
    .tbl_rule        (tbl_rule),
    .tbl_string      (tbl_string),
    .tbl_done        (tbl_done),
    .tbl_status      (tbl_status),
    .tbl_rdata       (tbl_rdata),
    .tbl_busy        (tbl_busy),
    .hold_off        (hold_off),
    .take            (table_take),
    .rule_write      (table_rule_write),
    .rule_clear      (table_rule_clear),
    .rule_read       (table_rule_read),
    .string_write    (table_string_write),
    .string_read     (table_string_read),
    .rule_row        (table_rule_row),
    .string_row      (table_string_row),
    .rule_data       (table_rule_data),
    .string_data     (table_string_data),
    .response_rule   (response_rule),
    .response_string (response_string)
  );

  // tag bookkeeping per lane
  // These registers feed only the assertions below, so synthesis removes them.
  logic [LANES-1:0][TAGS-1:0] outstanding;
  logic [LANES-1:0][TAGS-1:0] issued;
  logic [LANES-1:0][TAGS-1:0] returned;
  logic [LANES-1:0] issued_twice;
  logic [LANES-1:0] returned_twice;

  always_comb begin
    issued = '0;
    returned = '0;
    issued_twice = '0;
    returned_twice = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (rq_valid[r]) begin
        issued_twice[r / RULE_LOOKUPS] |= issued[r / RULE_LOOKUPS][rq_tag[r]];
        issued[r / RULE_LOOKUPS][rq_tag[r]] = 1'b1;
      end
      if (rs_valid[r]) begin
        returned_twice[r / RULE_LOOKUPS] |= returned[r / RULE_LOOKUPS][rs_tag[r]];
        returned[r / RULE_LOOKUPS][rs_tag[r]] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        outstanding[n] <= (outstanding[n] & ~returned[n]) | issued[n];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        assert (!issued_twice[n] && (issued[n] & outstanding[n] & ~returned[n]) == '0)
          else $error("hrw_rules: lane %0d issued a tag that is still outstanding", n);
        assert (!returned_twice[n] && (returned[n] & ~outstanding[n]) == '0)
          else $error("hrw_rules: lane %0d got a response for a tag it does not hold", n);
      end
    end
  end

  // uncontended latency
  // A request is uncontended when it reaches the buffer head at its arrival edge, its bank queue is empty, and
  // neither the table nor another port takes that bank while its own port takes no other one. Its response must
  // then be in the port register RETURN_EDGES edges after arrival, six edges after the lane's request register.
  logic [REQUESTERS-1:0] uncontended;
  logic [REQUESTERS-1:0][TAG_W-1:0] uncontended_tag;
  logic [REQUESTERS-1:0][RETURN_EDGES:1] expect_valid;
  logic [REQUESTERS-1:0][RETURN_EDGES:1][TAG_W-1:0] expect_tag;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      logic [BANKS-1:0] others;
      others = table_take;
      for (int q = 0; q < REQUESTERS; q++) begin
        if (q != r) begin
          others = others | grant[q];
        end
      end
      uncontended[r] = |(fresh_bank[r] & ~others) && ((grant[r] & ~fresh_bank[r]) == '0);
      uncontended_tag[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        uncontended_tag[r] = uncontended_tag[r] | ({TAG_W{fresh_bank[r][b]}} & head[r][b][KEY_W +: TAG_W]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      for (int r = 0; r < REQUESTERS; r++) begin
        expect_valid[r] <= {expect_valid[r][RETURN_EDGES-1:1], uncontended[r]};
        expect_tag[r] <= {expect_tag[r][RETURN_EDGES-1:1], uncontended_tag[r]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        assert (!uncontended[r] || grant[r] == fresh_bank[r])
          else $error("hrw_rules: uncontended request of port %0d not granted", r);
        assert (!expect_valid[r][RETURN_EDGES] || (rs_valid[r] && rs_tag[r] == expect_tag[r][RETURN_EDGES]))
          else $error("hrw_rules: uncontended lookup of port %0d not answered six cycles after its request", r);
      end
    end
  end

endmodule
