// Core side of the register handshake: steering table and counter accesses, answered in the cycle they arrive
module hrw_top_access import hrw_pkg::*; (
  input  logic              request_valid,
  input  logic              request_write,
  input  logic              request_counter,
  input  logic [4:0]        request_index,
  input  logic [31:0]       request_data,
  output logic              request_ack,
  output logic              response_error,
  output logic [31:0]       response_data,

  output logic [1:0]        steer_write,
  output logic              steer_port,
  output logic              steer_half,
  output logic [31:0]       steer_data,
  input  logic [1:0][31:0]  steer_rdata,
  input  logic [LANES-1:0]  steer_pending,

  output logic [4:0]        counter_index,
  input  logic [31:0]       counter_value
);

  logic [1:0] port;

  // Steering index is {port, half}, counter index is {lane, event}
  assign port = request_index[2:1];
  assign steer_port = port[0];
  assign steer_half = request_index[0];
  assign steer_data = request_data;
  assign counter_index = request_index;

  assign steer_write[0] = request_valid & !request_counter & request_write & !port[1];
  assign steer_write[1] = request_valid & !request_counter & request_write & port[1];

  assign request_ack = request_valid;
  assign response_error = !request_counter & request_write & steer_pending[port];

  always_comb begin
    if (request_counter) begin
      response_data = counter_value;
    end else if (request_write) begin
      response_data = '0;
    end else begin
      response_data = steer_rdata[port[1]];
    end
  end

endmodule
