// Two-entry skid buffer for a die-edge input stream, ready driven from a flop
module hrw_top_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             head_refill,
  output logic [WIDTH-1:0] refill_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;

  assign take = in_valid & in_ready;
  assign head_refill = !head_valid | pop;
  assign refill_data = spare_valid ? spare_data : in_data;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (head_refill) begin
      head_valid <= spare_valid | take;
      spare_valid <= spare_valid & take;
      in_ready <= !(spare_valid & take);
    end else begin
      spare_valid <= spare_valid | take;
      in_ready <= !(spare_valid | take);
    end
  end

  // Data
  logic head_clk;
  logic spare_clk;

  hrw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_refill),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= refill_data;
  end

  hrw_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (take & !(head_refill & !spare_valid)),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && spare_valid && !head_refill))
        else $error("hrw_top_skid: push into a full buffer");
      assert (!(pop && !head_valid))
        else $error("hrw_top_skid: pop from an empty buffer");
    end
  end

endmodule
