// Core side of the table handshake: one operation at a time on the rule partition's table port
module hrw_top_table import hrw_pkg::*; (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  request_valid,
  input  logic [2:0]            request_op,
  input  logic [KEY_W-1:0]      request_key,
  input  logic [SROW_W-1:0]     request_row,
  input  logic [RULE_W-1:0]     request_rule,
  input  logic [STRING_W-1:0]   request_string,
  output logic                  request_ack,

  output logic                  tbl_valid,
  input  logic                  tbl_ready,
  output logic [2:0]            tbl_op,
  output logic [KEY_W-1:0]      tbl_key,
  output logic [SROW_W-1:0]     tbl_row,
  output logic [RULE_W-1:0]     tbl_rule,
  output logic [STRING_W-1:0]   tbl_string,
  input  logic                  tbl_done
);

  logic waiting;

  // The request fields are held in the handshake's capture flops until the acknowledge
  assign tbl_op = request_op;
  assign tbl_key = request_key;
  assign tbl_row = request_row;
  assign tbl_rule = request_rule;
  assign tbl_string = request_string;

  // A done pulse counts only after this operation was accepted, so a pulse left over from an operation
  // abandoned by an hclk reset cannot complete the next one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      waiting <= 1'b0;
    end else if (request_valid) begin
      tbl_valid <= 1'b1;
    end else if (tbl_valid & tbl_ready) begin
      tbl_valid <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting & tbl_done) begin
      waiting <= 1'b0;
    end
  end

  assign request_ack = waiting & tbl_done;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(request_valid && (tbl_valid || waiting)))
        else $error("hrw_top_table: new request while an operation is in progress");
    end
  end

endmodule
