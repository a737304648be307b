// Egress skid buffer of one lane: two entries that shift towards the port, so the port is driven from entry 0
module hrw_top_egress import hrw_pkg::*; (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [DATA_W-1:0]     lane_tdata,
  input  logic [KEEP_W-1:0]     lane_tkeep,
  input  logic                  lane_tlast,
  input  logic [OUT_USER_W-1:0] lane_tuser,
  input  logic                  lane_tvalid,
  output logic                  lane_tready,

  output logic [DATA_W-1:0]     egr_tdata,
  output logic [KEEP_W-1:0]     egr_tkeep,
  output logic                  egr_tlast,
  output logic [OUT_USER_W-1:0] egr_tuser,
  output logic                  egr_tvalid,
  input  logic                  egr_tready,

  output logic                  message_done,
  output logic [1:0]            message_port
);

  // The lane loads its output register from out_tready directly, so our ready acts at the next edge and two
  // entries never overflow. A sender that captured ready first would need four.
  localparam int DEPTH = 2;
  localparam int WORD_W = OUT_USER_W + 1 + KEEP_W + DATA_W;

  logic [DEPTH-1:0]             full;
  // Each entry is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WORD_W-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]                   marks;
  logic                         pop;
  logic                         push;
  logic [DEPTH-1:0]             kept;
  logic [DEPTH-1:0]             write_here;
  logic [DEPTH-1:0]             full_next;

  // The lane holds a word until it sees ready, so a word is taken only with ready high
  assign pop = full[0] & egr_tready;
  assign push = lane_tvalid & lane_tready;

  // Occupancy after the pop, and the entry that takes the pushed word
  always_comb begin
    kept = '0;
    for (int k = 0; k < DEPTH; k++) begin
      kept[k] = pop ? ((k + 1 < DEPTH) ? full[k + 1] : 1'b0) : full[k];
    end
    for (int k = 0; k < DEPTH; k++) begin
      write_here[k] = push & !kept[k] & ((k == 0) ? 1'b1 : kept[k - 1]);
      full_next[k] = kept[k] | write_here[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      full <= '0;
      lane_tready <= 1'b0;
    end else begin
      full <= full_next;
      lane_tready <= !full_next[DEPTH-1];
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_load;
    logic [WORD_W-1:0] entry_next;
    logic entry_clk;

    if (k + 1 < DEPTH) begin : g_shift
      assign entry_load = write_here[k] | pop;
      assign entry_next = write_here[k] ? {lane_tuser, lane_tlast, lane_tkeep, lane_tdata} : entry[k + 1];
    end else begin : g_tail
      assign entry_load = write_here[k];
      assign entry_next = {lane_tuser, lane_tlast, lane_tkeep, lane_tdata};
    end

    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[k] <= entry_next;
    end
  end

  // The marks of entry 0 are reset, so the port's last, first and error outputs are known from reset
  // on, like the lane's own. The gated entry clock may not run during reset, so they use core_clk.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      marks <= '0;
    end else if (write_here[0]) begin
      marks <= {lane_tuser[OU_FIRST], lane_tuser[OU_ERROR], lane_tlast};
    end else if (pop) begin
      marks <= full[1] ? {entry[1][WORD_W-1 -: 2], entry[1][WORD_W-OUT_USER_W-1]} : 3'b000;
    end
  end

  always_comb begin
    {egr_tuser, egr_tlast, egr_tkeep, egr_tdata} = entry[0];
    egr_tuser[OU_FIRST] = marks[2];
    egr_tuser[OU_ERROR] = marks[1];
    egr_tlast = marks[0];
  end

  assign egr_tvalid = full[0];

  // Messages out of the die, one cycle late, for the steering's outstanding counts
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      message_done <= 1'b0;
    end else begin
      message_done <= pop & egr_tlast;
    end
  end

  always_ff @(posedge core_clk) begin
    message_port <= egr_tuser[OU_PORT_LSB +: 2];
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push && full[DEPTH-1] && !pop))
        else $error("hrw_top_egress: push into a full buffer");
    end
  end

endmodule
