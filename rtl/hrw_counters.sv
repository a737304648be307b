// Event counters, one 32-bit wrapping counter for each lane and event
module hrw_counters import hrw_pkg::*; (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0][EVENTS-1:0]   ev_pulse,
  input  logic [$clog2(LANES*EVENTS)-1:0] read_index,
  output logic [31:0]                    read_value
);

  localparam int COUNTERS = LANES * EVENTS;

  logic [COUNTERS-1:0] event_seen;
  logic [COUNTERS-1:0][31:0] count;

  // Event pulses arrive from the lanes' port flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= ev_pulse;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i]) begin
          count[i] <= count[i] + 32'd1;
        end
      end
    end
  end

  // A read sees the value before this cycle's increment
  assign read_value = count[read_index];

endmodule
