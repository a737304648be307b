// Event counters, one 32-bit wrapping counter for each lane and event.
// Each counter is kept in two 16-bit halves: the low half counts the events, and its wrap is registered and added
// to the high half in the next cycle, so that no increment is wider than 16 bits. A read takes a snapshot of both
// halves and of a carry still on its way, and adds that carry to the high half of the snapshot.
module hrw_counters import hrw_pkg::*; (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [LANES-1:0][EVENTS-1:0]    ev_pulse,
  input  logic                            read_capture,
  input  logic [$clog2(LANES*EVENTS)-1:0] read_index,
  output logic [31:0]                     read_value
);

  localparam int COUNTERS = LANES * EVENTS;

  logic [COUNTERS-1:0]       event_seen;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       carry;

  // Event pulses arrive from registers beside the lanes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= ev_pulse;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      carry <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i]) begin
          count_low[i] <= count_low[i] + 16'd1;
        end
        carry[i] <= event_seen[i] & (count_low[i] == '1);
        if (carry[i]) begin
          count_high[i] <= count_high[i] + 16'd1;
        end
      end
    end
  end

  // A read captures the addressed counter as it stands before this cycle's increment
  logic        read_clk;
  logic [15:0] read_low;
  logic [15:0] read_high;
  logic        read_carry;

  hrw_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_capture),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_low <= count_low[read_index];
    read_high <= count_high[read_index];
    read_carry <= carry[read_index];
  end

  assign read_value = {read_high + 16'(read_carry), read_low};

endmodule
