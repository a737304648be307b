// Table port. One operation at a time: the operands are registered on acceptance and checked against the
// string allocation count of the key's bank in the next cycle. A passing operation then takes that bank's
// slot for one cycle, ahead of every lane, and its result is registered at the edge where a lane's response
// from that slot would be. After reset and for the clear operation the table takes every bank for 256 slots
// and writes one cleared rule row in each.
module hrw_rules_table
  import hrw_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                tbl_valid,
  output logic                                tbl_ready,
  input  logic [2:0]                          tbl_op,
  input  logic [KEY_W-1:0]                    tbl_key,
  input  logic [SROW_W-1:0]                   tbl_row,
  input  logic [RULE_W-1:0]                   tbl_rule,
  input  logic [STRING_W-1:0]                 tbl_string,
  output logic                                tbl_done,
  output logic [1:0]                          tbl_status,
  output logic [STRING_W-1:0]                 tbl_rdata,
  output logic                                tbl_busy,

  output logic                                hold_off,
  output logic [BANKS-1:0]                    take,
  output logic                                rule_write,
  output logic                                rule_clear,
  output logic                                rule_read,
  output logic                                string_write,
  output logic                                string_read,
  output logic [7:0]                          rule_row,
  output logic [SROW_W-1:0]                   string_row,
  output logic [RULE_W-1:0]                   rule_data,
  output logic [STRING_W-1:0]                 string_data,
  input  logic [BANKS-1:0][RULE_W-1:0]        response_rule,
  input  logic [BANKS-1:0][STRING_W-1:0]      response_string
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int COUNT_W = SROW_W + 1;
  localparam int STEPS = 5;
  localparam logic [7:0] LAST_ROW = 8'(RULE_ROWS - 1);

  logic accept;
  logic [STEPS-1:0] step;
  logic [2:0] op;
  logic [KEY_W-1:0] key;
  logic [SROW_W-1:0] row;
  logic [RULE_W-1:0] rule;
  logic [STRING_W-1:0] text;

  logic [BANKS-1:0][COUNT_W-1:0] allocated;
  logic [BANK_W-1:0] bank;
  logic [BANKS-1:0] bank_hot;
  logic [COUNT_W-1:0] count;
  logic rule_uses_string;
  logic [1:0] status;
  logic issue;

  logic [BANKS-1:0] slot;
  logic [1:0] result_status;
  logic [SROW_W-1:0] result_row;
  logic [STRING_W-1:0] read_data;

  logic clearing;
  logic clear_reply;
  logic [7:0] clear_row;
  logic clear_start;
  logic clear_last;

  assign accept = tbl_valid && tbl_ready;

  // operands
  logic operand_clk;

  hrw_clock_gate u_operand_gate (
    .clk       (core_clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op <= tbl_op;
    key <= tbl_key;
    row <= tbl_row;
    rule <= tbl_rule;
    text <= tbl_string;
  end

  // operation steps
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (accept) begin
      step <= STEPS'(1);
    end else if (clear_start) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], 1'b0};
    end
  end

  // key's bank and its allocation count
  assign bank = key[BANK_W-1:0] ^ key[FIELD_W +: BANK_W];

  always_comb begin
    bank_hot = '0;
    bank_hot[bank] = 1'b1;
  end

  assign count = allocated[bank];
  assign rule_uses_string = (rule[R_ACTION_LSB +: 3] == ACT_REPLACE)
                         || (rule[R_ACTION_LSB +: 3] == ACT_INSERT_BEFORE)
                         || (rule[R_ACTION_LSB +: 3] == ACT_INSERT_AFTER);

  // checks
  // Codes 6 and 7 are accepted as no operation with status ok.
  always_comb begin
    status = TBL_OK;
    case (op)
      TBL_WRITE_NEW: begin
        if (count[SROW_W]) begin
          status = TBL_FULL;
        end
      end
      TBL_WRITE_AT, TBL_READ_STRING: begin
        if ({1'b0, row} >= count) begin
          status = TBL_BAD_ROW;
        end
      end
      TBL_WRITE_RULE: begin
        if (rule_uses_string && ({1'b0, rule[R_SROW_LSB +: SROW_W]} >= count)) begin
          status = TBL_BAD_ROW;
        end
      end
      default: begin
      end
    endcase
  end

  assign issue = step[0] && (status == TBL_OK) && (op <= TBL_READ_STRING);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= issue ? bank_hot : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step[0]) begin
      result_status <= status;
      result_row <= count[SROW_W-1:0];
    end
  end

  // string row allocation counts
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_start) begin
      allocated <= '0;
    end else if (issue && (op == TBL_WRITE_NEW)) begin
      allocated[bank] <= count + 1'b1;
    end
  end

  // slot request to the banks
  // Op 0 and op 1 store the rule with its string row field set to the row they write.
  always_comb begin
    take = clearing ? '1 : slot;
    rule_clear = clearing;
    rule_write = clearing || (op == TBL_WRITE_NEW) || (op == TBL_WRITE_AT) || (op == TBL_WRITE_RULE);
    rule_read = !clearing && (op == TBL_READ_RULE);
    string_write = !clearing && ((op == TBL_WRITE_NEW) || (op == TBL_WRITE_AT));
    string_read = !clearing && (op == TBL_READ_STRING);
    rule_row = clearing ? clear_row : key[KEY_W-1 -: 8];
    string_row = (op == TBL_WRITE_NEW) ? result_row : row;
    rule_data = rule;
    if ((op == TBL_WRITE_NEW) || (op == TBL_WRITE_AT)) begin
      rule_data[R_SROW_LSB +: SROW_W] = string_row;
    end
    string_data = text;
  end

  // clear
  assign clear_start = step[0] && (op == TBL_CLEAR);
  assign clear_last = clearing && (clear_row == LAST_ROW);
  assign hold_off = clear_start || (clearing && !clear_last);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_reply <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_reply <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_last) begin
        clearing <= 1'b0;
        clear_reply <= 1'b0;
      end
    end
  end

  assign tbl_busy = clearing;

  // result
  always_comb begin
    read_data = '0;
    if (result_status == TBL_OK) begin
      case (op)
        TBL_WRITE_NEW: read_data[SROW_W-1:0] = result_row;
        TBL_READ_RULE: read_data[RULE_W-1:0] = response_rule[bank];
        TBL_READ_STRING: read_data = response_string[bank];
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tbl_ready <= 1'b0;
      tbl_done <= 1'b0;
      tbl_status <= TBL_OK;
    end else begin
      tbl_done <= step[STEPS-1] || (clear_last && clear_reply);
      if (accept) begin
        tbl_ready <= 1'b0;
      end else if (step[STEPS-1] || clear_last) begin
        tbl_ready <= 1'b1;
      end
      if (step[STEPS-1]) begin
        tbl_status <= result_status;
      end else if (clear_last && clear_reply) begin
        tbl_status <= TBL_OK;
      end
    end
  end

  logic rdata_clk;

  hrw_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (step[STEPS-1] || (clear_last && clear_reply)),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tbl_rdata <= step[STEPS-1] ? read_data : '0;
  end

  // operation checks
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(accept && (step != '0 || clearing))) else $error("hrw_rules_table: operation accepted while busy");
      for (int b = 0; b < BANKS; b++) begin
        assert (allocated[b] <= COUNT_W'(STRING_ROWS)) else $error("hrw_rules_table: bank %0d over-allocated", b);
      end
    end
  end

endmodule
