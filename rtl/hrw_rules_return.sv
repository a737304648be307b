// Response crossbar from the banks to the lane ports, with the port output registers
module hrw_rules_return
  import hrw_pkg::*;
#(
  parameter int REQUESTERS = LANES * RULE_LOOKUPS
) (
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic [BANKS-1:0][REQUESTERS-1:0]      response_select,
  input  logic [BANKS-1:0][REQUESTERS-1:0]      string_select,
  input  logic [BANKS-1:0]                      response_hit,
  input  logic [BANKS-1:0][TAG_W-1:0]           response_tag,
  input  logic [BANKS-1:0][RULE_W-1:0]          response_rule,
  input  logic [BANKS-1:0][STRING_W-1:0]        response_string,
  output logic [REQUESTERS-1:0]                 rs_valid,
  output logic [REQUESTERS-1:0]                 rs_hit,
  output logic [REQUESTERS-1:0][TAG_W-1:0]      rs_tag,
  output logic [REQUESTERS-1:0][RULE_W-1:0]     rs_rule,
  output logic [REQUESTERS-1:0][STRING_W-1:0]   rs_string
);

  logic [REQUESTERS-1:0] valid_next;
  logic [REQUESTERS-1:0] hit_next;
  logic [REQUESTERS-1:0][TAG_W-1:0] tag_next;
  logic [REQUESTERS-1:0][RULE_W-1:0] rule_next;
  logic [REQUESTERS-1:0][STRING_W-1:0] string_next;
  logic [REQUESTERS-1:0][BANKS-1:0] port_selects;

  // bank select as AND-OR of one-hot selects
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      valid_next[r] = 1'b0;
      hit_next[r] = 1'b0;
      tag_next[r] = '0;
      rule_next[r] = '0;
      string_next[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_selects[r][b] = response_select[b][r];
        valid_next[r] = valid_next[r] | response_select[b][r];
        hit_next[r] = hit_next[r] | (response_select[b][r] & response_hit[b]);
        tag_next[r] = tag_next[r] | ({TAG_W{response_select[b][r]}} & response_tag[b]);
        rule_next[r] = rule_next[r] | ({RULE_W{response_select[b][r]}} & response_rule[b]);
        string_next[r] = string_next[r] | ({STRING_W{string_select[b][r]}} & response_string[b]);
      end
    end
  end

  // port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rs_valid <= '0;
    end else begin
      rs_valid <= valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    rs_hit <= hit_next;
    rs_tag <= tag_next;
    rs_rule <= rule_next;
    rs_string <= string_next;
  end

  // at most one bank answers a port per cycle
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        assert ((port_selects[r] & (port_selects[r] - 1'b1)) == '0) else $error("hrw_rules_return: two responses for port %0d", r);
      end
    end
  end

endmodule
