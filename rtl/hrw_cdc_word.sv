// Toggle handshake that carries a request word from a source clock to a serving clock and a response word back.
// The source flips its request toggle and holds the word; the serving half sees the toggle through hrw_sync2,
// captures the word, and answers by copying the toggle into its acknowledge with the response held beside it.
// Each half is cleared by its own reset and by the other domain's reset through a synchronizer, so both halves
// restart from the same toggle state, and a request caught by a reset of the serving side ends as aborted.
module hrw_cdc_word #(
  parameter int REQUEST_W = 1,
  parameter int RESPONSE_W = 1
) (
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  src_start,
  input  logic [REQUEST_W-1:0]  src_word,
  output logic                  src_busy,
  output logic                  src_done,
  output logic                  src_abort,
  output logic [RESPONSE_W-1:0] src_response,

  input  logic                  dst_clk,
  input  logic                  dst_rst_n,
  input  logic                  test_mode,
  output logic                  dst_half_rst_n,
  output logic                  dst_valid,
  output logic [REQUEST_W-1:0]  dst_word,
  input  logic                  dst_ack,
  input  logic [RESPONSE_W-1:0] dst_response
);

  logic dst_up;
  logic src_up;
  logic src_half_rst_n;
  logic request_toggle;
  logic request_busy;
  logic ack_toggle;
  logic ack_seen;
  logic request_seen;
  logic request_taken;
  logic new_request;
  logic serving;
  logic [RESPONSE_W-1:0] response_held;

  // Source half

  hrw_sync2 #(.RESET_VALUE(1'b0)) u_dst_up (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (dst_rst_n),
    .sync_out (dst_up)
  );

  assign src_half_rst_n = src_rst_n & dst_up;

  hrw_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk      (src_clk),
    .rst_n    (src_half_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_seen)
  );

  assign src_done = request_busy & (ack_seen == request_toggle);

  always_ff @(posedge src_clk) begin
    if (!src_half_rst_n) begin
      request_toggle <= 1'b0;
      request_busy <= 1'b0;
    end else if (src_start & !request_busy) begin
      request_toggle <= ~request_toggle;
      request_busy <= 1'b1;
    end else if (src_done) begin
      request_busy <= 1'b0;
    end
  end

  assign src_busy = request_busy;
  assign src_abort = src_rst_n & !dst_up & (request_busy | src_start);
  assign src_response = response_held;

  // Serving half

  hrw_sync2 #(.RESET_VALUE(1'b0)) u_src_up (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (src_rst_n),
    .sync_out (src_up)
  );

  assign dst_half_rst_n = dst_rst_n & src_up;

  hrw_sync2 #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_half_rst_n),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign new_request = request_seen != request_taken;

  always_ff @(posedge dst_clk) begin
    if (!dst_half_rst_n) begin
      request_taken <= 1'b0;
      ack_toggle <= 1'b0;
      dst_valid <= 1'b0;
      serving <= 1'b0;
    end else begin
      dst_valid <= new_request;
      request_taken <= request_seen;
      if (new_request) begin
        serving <= 1'b1;
      end else if (dst_ack) begin
        serving <= 1'b0;
      end
      if (dst_ack) begin
        ack_toggle <= request_taken;
      end
    end
  end

  // The source holds its word from the toggle onwards, so it is settled by the time the toggle is seen here.
  logic word_clk;
  logic response_clk;

  hrw_clock_gate u_word_gate (
    .clk       (dst_clk),
    .enable    (new_request),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    dst_word <= src_word;
  end

  hrw_clock_gate u_response_gate (
    .clk       (dst_clk),
    .enable    (dst_ack),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_held <= dst_response;
  end

  // Handshake rules
  always_ff @(posedge src_clk) begin
    if (src_half_rst_n) begin
      assert (!(src_start && request_busy))
        else $error("hrw_cdc_word: start while a request is outstanding");
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_half_rst_n) begin
      assert (!dst_ack || serving)
        else $error("hrw_cdc_word: acknowledge without a request");
      assert (!(new_request && serving && !dst_ack))
        else $error("hrw_cdc_word: new request while the previous one is unanswered");
    end
  end

endmodule
