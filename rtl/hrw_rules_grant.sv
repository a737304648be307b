// Bank allocation for all lane ports in one pass per cycle. Banks taken by the table port are removed first;
// then each port in rotating priority order takes the first bank it offers that is still free, so a port never
// gets more than one grant and a lane never more than RULE_LOOKUPS. The bank search also starts at a rotating
// bank, advanced each time the port order wraps, so over BANKS rounds every port leads with every bank.
module hrw_rules_grant
  import hrw_pkg::*;
#(
  parameter int REQUESTERS = LANES * RULE_LOOKUPS
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [REQUESTERS-1:0][BANKS-1:0]    candidate,
  input  logic [BANKS-1:0]                    table_take,
  output logic [REQUESTERS-1:0][BANKS-1:0]    grant
);

  localparam int FIRST_W = $clog2(REQUESTERS);
  localparam int BANK_W = $clog2(BANKS);

  logic [FIRST_W-1:0] first_requester;
  logic [BANK_W-1:0] first_bank;
  logic [FIRST_W-1:0] next_first_requester;
  logic [BANK_W-1:0] next_first_bank;

  // order_select[k][r]: port r is k-th in priority; bank_select[j][b]: bank b is j-th in preference
  logic [REQUESTERS-1:0][REQUESTERS-1:0] order_select;
  logic [BANKS-1:0][BANKS-1:0] bank_select;

  logic [REQUESTERS-1:0][BANKS-1:0] by_order;
  logic [REQUESTERS-1:0][BANKS-1:0] ordered;
  logic [REQUESTERS-1:0][BANKS-1:0] ordered_grant;
  logic [REQUESTERS-1:0][BANKS-1:0] unordered_grant;
  logic [BANKS-1:0] ordered_taken;
  logic [BANKS-1:0] available;
  logic [BANKS-1:0][REQUESTERS-1:0] bank_grants;
  logic [BANKS-1:0] granted_banks;

  // priority pointers, kept decoded
  // The selects are registered one-hot so that the rotations below start from flops, not from a decoder.
  assign next_first_requester = first_requester + 1'b1;
  assign next_first_bank = (&first_requester) ? first_bank + 1'b1 : first_bank;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_requester <= '0;
      first_bank <= '0;
      for (int k = 0; k < REQUESTERS; k++) begin
        order_select[k] <= REQUESTERS'(1) << k;
      end
      for (int j = 0; j < BANKS; j++) begin
        bank_select[j] <= BANKS'(1) << j;
      end
    end else begin
      first_requester <= next_first_requester;
      first_bank <= next_first_bank;
      for (int k = 0; k < REQUESTERS; k++) begin
        order_select[k] <= REQUESTERS'(1) << (FIRST_W'(k) + next_first_requester);
      end
      for (int j = 0; j < BANKS; j++) begin
        bank_select[j] <= BANKS'(1) << (BANK_W'(j) + next_first_bank);
      end
    end
  end

  // rotate into priority order
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      by_order[k] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        by_order[k] = by_order[k] | ({BANKS{order_select[k][r]}} & candidate[r]);
      end
    end
    for (int k = 0; k < REQUESTERS; k++) begin
      for (int j = 0; j < BANKS; j++) begin
        ordered[k][j] = |(bank_select[j] & by_order[k]);
      end
    end
  end

  // greedy pass
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      ordered_taken[j] = |(bank_select[j] & table_take);
    end
    for (int k = 0; k < REQUESTERS; k++) begin
      available = ordered[k] & ~ordered_taken;
      ordered_grant[k] = available & (~available + 1'b1);
      ordered_taken = ordered_taken | ordered_grant[k];
    end
  end

  // rotate back
  always_comb begin
    for (int k = 0; k < REQUESTERS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        unordered_grant[k][b] = '0;
        for (int j = 0; j < BANKS; j++) begin
          unordered_grant[k][b] = unordered_grant[k][b] | (bank_select[j][b] & ordered_grant[k][j]);
        end
      end
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      grant[r] = '0;
      for (int k = 0; k < REQUESTERS; k++) begin
        grant[r] = grant[r] | ({BANKS{order_select[k][r]}} & unordered_grant[k]);
      end
    end
  end

  // one grant per bank, none on a bank the table holds
  always_comb begin
    granted_banks = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      granted_banks = granted_banks | grant[r];
      for (int b = 0; b < BANKS; b++) begin
        bank_grants[b][r] = grant[r][b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ((bank_grants[b] & (bank_grants[b] - 1'b1)) == '0) else $error("hrw_rules_grant: bank %0d granted twice", b);
      end
      assert ((granted_banks & table_take) == '0) else $error("hrw_rules_grant: lane granted a table bank");
    end
  end

endmodule
