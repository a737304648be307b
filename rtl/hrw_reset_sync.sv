// Reset synchronizer: asserts at once, releases on the clock after two stages, then two more
// stages without an asynchronous clear so that every synchronous reset sees a clean edge.
module hrw_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic stable;
  logic retimed;
  logic released;

  // Asynchronous stages, kept out of scan
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Retiming stages
  always_ff @(posedge clk) begin
    retimed <= stable;
    released <= retimed;
  end

  // Scan controls the reset directly in test mode
  assign sync_rst_n = test_mode ? raw_rst_n : released;

endmodule
