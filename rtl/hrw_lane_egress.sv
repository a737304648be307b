// Lane egress: output register with a small FIFO behind it.
// out_tready reaches only the output register's load, the FIFO read pointer and count, and the
// planner's credit counter and the message-out event, each a flop within a few gates. The FIFO is
// written from the window without looking at it, and the planner holds one credit per word of
// room here, so a word that leaves the window always finds a place.
module hrw_lane_egress import hrw_pkg::*; #(
  parameter int DEPTH = 7,
  parameter int USER_W = 22
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // words from the window
  input  logic emit_valid,
  input  logic [DATA_W-1:0] emit_data,
  input  logic [5:0] emit_bytes,
  input  logic emit_last,
  input  logic emit_first,
  input  logic emit_error,
  input  logic [USER_W-1:0] emit_user,

  // lane output
  output logic [DATA_W-1:0] out_tdata,
  output logic [KEEP_W-1:0] out_tkeep,
  output logic out_tlast,
  output logic [OUT_USER_W-1:0] out_tuser,
  output logic out_tvalid,
  input  logic out_tready,

  output logic word_taken,
  output logic message_out
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(DEPTH - 1);

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [KEEP_W-1:0] keep;
    logic last;
    logic first;
    logic error;
    logic [USER_W-1:0] user;
  } entry_t;

  entry_t emit_entry;
  // Each entry is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  entry_t [DEPTH-1:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  entry_t source;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic stored;
  logic load;
  logic bypass;
  logic push;
  logic pop;

  assign emit_entry.data = emit_data;
  assign emit_entry.last = emit_last;
  assign emit_entry.first = emit_first;
  assign emit_entry.error = emit_error;
  assign emit_entry.user = emit_user;

  always_comb begin
    for (int j = 0; j < KEEP_W; j++) begin
      emit_entry.keep[j] = 6'(j) < emit_bytes;
    end
  end

  // handshake
  assign stored = count != '0;
  assign load = !out_tvalid || out_tready;
  assign bypass = load && !stored;
  assign push = emit_valid && !bypass;
  assign pop = load && stored;
  assign word_taken = out_tvalid && out_tready;
  assign message_out = word_taken && out_tlast;

  // The entry under the write pointer is free whenever a word can arrive, so it is written
  // without regard to the bypass.
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (emit_valid && write_pointer == POINTER_W'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entries[i] <= emit_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // output register
  always_comb begin
    source = emit_entry;
    for (int i = 0; i < DEPTH; i++) begin
      if (stored && read_pointer == POINTER_W'(i)) begin
        source = entries[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tkeep <= '0;
      out_tlast <= 1'b0;
      out_tuser <= '0;
    end else if (load) begin
      out_tvalid <= stored || emit_valid;
      out_tkeep <= source.keep;
      out_tlast <= source.last;
      out_tuser <= {source.first, source.error, source.user};
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      out_tdata <= source.data;
    end
  end

  // FIFO invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push && count == COUNT_W'(DEPTH) && !pop)) else $error("hrw_lane_egress: FIFO overflow");
      assert (!(emit_valid && count == COUNT_W'(DEPTH))) else $error("hrw_lane_egress: word arrived with the FIFO full");
    end
  end

endmodule
