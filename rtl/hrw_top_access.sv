// Core side of the register handshake: steering accesses are answered in the cycle they arrive, counter reads one
// cycle later from the snapshot that the counters take
module hrw_top_access import hrw_pkg::*; (
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic                         request_valid,
  input  logic                         request_write,
  input  logic                         request_counter,
  input  logic [4:0]                   request_index,
  input  logic [31:0]                  request_data,
  output logic                         request_ack,
  output logic                         response_error,
  output logic [31:0]                  response_data,

  output logic [1:0]                   steer_write,
  output logic                         steer_port,
  output logic                         steer_half,
  output logic [31:0]                  steer_data,
  input  logic [LANES-1:0][1:0][31:0]  steer_rdata,
  input  logic [LANES-1:0]             steer_pending,

  output logic                         counter_capture,
  output logic [4:0]                   counter_index,
  input  logic [31:0]                  counter_value
);

  logic [1:0]                  port;
  logic                        counter_wait;
  logic [LANES-1:0][1:0][31:0] steer_words;

  // Steering index is {port, half}, counter index is {lane, event}
  assign port = request_index[2:1];
  assign steer_port = port[0];
  assign steer_half = request_index[0];
  assign steer_data = request_data;
  assign counter_index = request_index;

  assign steer_write[0] = request_valid & !request_counter & request_write & !port[1];
  assign steer_write[1] = request_valid & !request_counter & request_write & port[1];

  // Counter reads wait one cycle for the snapshot, which gives the read-out mux over all counters a cycle of its own.
  // The request word is held until the acknowledge, so the index and the kind of access stay valid meanwhile.
  assign counter_capture = request_valid & request_counter;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      counter_wait <= 1'b0;
    end else begin
      counter_wait <= counter_capture;
    end
  end

  assign request_ack = (request_valid & !request_counter) | counter_wait;
  assign response_error = !request_counter & request_write & steer_pending[port];

  // The steering tables are copied here every cycle, so that a read picks among flops beside the handshake and not
  // among wires from both side strips. The copy is a cycle behind the tables, which no read can see: a read follows
  // the last steering write by a whole handshake, and applying a pending half leaves the stored value as it was.
  always_ff @(posedge core_clk) begin
    steer_words <= steer_rdata;
  end

  always_comb begin
    if (request_counter) begin
      response_data = counter_value;
    end else if (request_write) begin
      response_data = '0;
    end else begin
      response_data = steer_words[port][steer_half];
    end
  end

endmodule
