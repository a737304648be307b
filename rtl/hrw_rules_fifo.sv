// Shift-register FIFO whose head is always entry 0
module hrw_rules_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] filled,
  output logic [WIDTH-1:0] head
);

  // Each entry is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [DEPTH:1] filled_above;
  logic [DEPTH-1:0] filled_below;

  assign head = entries[0];
  assign filled_above = {1'b0, filled[DEPTH-1:1]};
  assign filled_below = {filled[DEPTH-2:0], 1'b1};

  // occupancy, kept as a thermometer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (push && !pop) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic refill;
    logic append;
    logic entry_load;
    logic [WIDTH-1:0] entry_next;
    logic entry_clk;

    assign refill = push && filled[i] && !filled_above[i+1];
    assign append = push && !filled[i] && filled_below[i];

    if (i < DEPTH - 1) begin : g_shift
      assign entry_load = pop || append;
      assign entry_next = (pop && !refill) ? entries[i + 1] : push_data;
    end else begin : g_tail
      assign entry_load = pop ? refill : append;
      assign entry_next = push_data;
    end

    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[i] <= entry_next;
    end
  end

  // overflow and underflow
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push && !pop && filled[DEPTH-1])) else $error("hrw_rules_fifo: push while full");
      assert (!(pop && !filled[0])) else $error("hrw_rules_fifo: pop while empty");
    end
  end

endmodule
