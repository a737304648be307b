// Receive buffer for a boundary whose ready is registered on both sides
module hrw_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter int READY_FREE = 2
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             ready
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] READY_LIMIT = COUNT_W'(DEPTH - READY_FREE);

  // Each entry is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic do_push;
  logic do_pop;

  assign head_valid = count != '0;
  assign head = entries[read_pointer];
  assign do_push = push;
  assign do_pop = pop && head_valid;

  always_comb begin
    count_next = count;
    if (do_push && !do_pop) begin
      count_next = count + 1'b1;
    end else if (do_pop && !do_push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and occupancy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      ready <= count_next < READY_LIMIT;
    end
  end

  // The free entry at the write pointer takes the input in every cycle. Push then drives only the
  // pointers, and each input pin sees one load per entry.
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (count != COUNT_W'(DEPTH) && write_pointer == POINTER_W'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entries[i] <= push_data;
    end
  end

  // overflow and underflow
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push && count == COUNT_W'(DEPTH))) else $error("hrw_fifo: push while full");
      assert (!(pop && !head_valid)) else $error("hrw_fifo: pop while empty");
    end
  end

endmodule
