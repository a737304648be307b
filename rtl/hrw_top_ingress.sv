// Die-edge buffers of one ingress port and the steering choice of the word at the head
module hrw_top_ingress import hrw_pkg::*; (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [DATA_W-1:0]     hdr_tdata,
  input  logic [KEEP_W-1:0]     hdr_tkeep,
  input  logic                  hdr_tlast,
  input  logic [HDR_USER_W-1:0] hdr_tuser,
  input  logic                  hdr_tvalid,
  output logic                  hdr_tready,
  input  logic [DESC_W-1:0]     desc_data,
  input  logic                  desc_valid,
  output logic                  desc_ready,

  input  logic [63:0]           steer_table,
  output logic                  head_hdr_valid,
  output logic [DATA_W-1:0]     head_hdr_tdata,
  output logic [KEEP_W-1:0]     head_hdr_tkeep,
  output logic                  head_hdr_tlast,
  output logic [HDR_USER_W-1:0] head_hdr_tuser,
  output logic                  head_hdr_other_lane,
  input  logic                  head_hdr_pop,
  output logic                  head_desc_valid,
  output logic [DESC_W-1:0]     head_desc_data,
  input  logic                  head_desc_pop
);

  localparam int HDR_W = HDR_USER_W + 1 + KEEP_W + DATA_W;

  logic [HDR_W-1:0] head_word;
  logic             word_refill;
  // Only the flow hash of the refill word is read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HDR_W-1:0] refill_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]       head_hash;
  logic [5:0]       refill_hash;

  // Header words
  hrw_top_skid #(.WIDTH(HDR_W)) u_hdr_skid (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (hdr_tvalid),
    .in_ready    (hdr_tready),
    .in_data     ({hdr_tuser, hdr_tlast, hdr_tkeep, hdr_tdata}),
    .head_valid  (head_hdr_valid),
    .head_data   (head_word),
    .pop         (head_hdr_pop),
    .head_refill (word_refill),
    .refill_data (refill_word)
  );

  assign {head_hdr_tuser, head_hdr_tlast, head_hdr_tkeep, head_hdr_tdata} = head_word;

  // Descriptors
  hrw_top_skid #(.WIDTH(DESC_W)) u_desc_skid (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (desc_valid),
    .in_ready    (desc_ready),
    .in_data     (desc_data),
    .head_valid  (head_desc_valid),
    .head_data   (head_desc_data),
    .pop         (head_desc_pop),
    .head_refill (),
    .refill_data ()
  );

  // Steering entry of the next head word, looked up a cycle early to keep the table read off the grant path.
  // The table changes only while the port is between messages, and the steering starts no message in the cycle
  // after a change, so a held head has followed the new table by the time it can start.
  assign head_hash = head_word[HDR_W-HDR_USER_W+HU_HASH_LSB +: 6];
  assign refill_hash = refill_word[HDR_W-HDR_USER_W+HU_HASH_LSB +: 6];

  always_ff @(posedge core_clk) begin
    if (word_refill) begin
      head_hdr_other_lane <= steer_table[refill_hash];
    end else begin
      head_hdr_other_lane <= steer_table[head_hash];
    end
  end

endmodule
