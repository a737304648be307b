// Lane partition: ingress staging, rule fetch, edit and egress, with the lane's three RAMs
module hrw_lane import hrw_pkg::*; (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic [DATA_W-1:0] in_hdr_tdata,
  input  logic [KEEP_W-1:0] in_hdr_tkeep,
  input  logic in_hdr_tlast,
  input  logic [LANE_USER_W-1:0] in_hdr_tuser,
  input  logic in_hdr_tvalid,
  output logic in_hdr_tready,

  input  logic [DESC_W-1:0] in_desc_data,
  input  logic in_desc_valid,
  output logic in_desc_ready,

  output logic [DATA_W-1:0] out_tdata,
  output logic [KEEP_W-1:0] out_tkeep,
  output logic out_tlast,
  output logic [OUT_USER_W-1:0] out_tuser,
  output logic out_tvalid,
  input  logic out_tready,

  output logic [RULE_LOOKUPS-1:0] rq_valid,
  input  logic [RULE_LOOKUPS-1:0] rq_ready,
  output logic [RULE_LOOKUPS*KEY_W-1:0] rq_key,
  output logic [RULE_LOOKUPS*TAG_W-1:0] rq_tag,
  input  logic [RULE_LOOKUPS-1:0] rs_valid,
  input  logic [RULE_LOOKUPS*TAG_W-1:0] rs_tag,
  input  logic [RULE_LOOKUPS-1:0] rs_hit,
  input  logic [RULE_LOOKUPS*RULE_W-1:0] rs_rule,
  input  logic [RULE_LOOKUPS*STRING_W-1:0] rs_string,

  output logic [EVENTS-1:0] ev_pulse
);

  // Scan chains are stitched after placement.
  logic scan_unused;

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = '0;

  // byte and descriptor RAMs
  logic [1:0] byte_ram_enable;
  logic [1:0] byte_ram_write;
  logic [1:0][5:0] byte_ram_address;
  logic [1:0][DATA_W-1:0] byte_ram_write_data;
  logic [1:0][DATA_W-1:0] byte_ram_read_data;
  logic desc_ram_enable;
  logic desc_ram_write;
  logic [7:0] desc_ram_address;
  logic [DESC_W-1:0] desc_ram_write_data;
  logic [DESC_W-1:0] desc_ram_read_data;

  hrw_sram_64x256 u_byte_ram0 (
    .clk        (core_clk),
    .enable     (byte_ram_enable[0]),
    .write      (byte_ram_write[0]),
    .address    (byte_ram_address[0]),
    .write_data (byte_ram_write_data[0]),
    .read_data  (byte_ram_read_data[0])
  );

  hrw_sram_64x256 u_byte_ram1 (
    .clk        (core_clk),
    .enable     (byte_ram_enable[1]),
    .write      (byte_ram_write[1]),
    .address    (byte_ram_address[1]),
    .write_data (byte_ram_write_data[1]),
    .read_data  (byte_ram_read_data[1])
  );

  hrw_sram_256x32 u_desc_ram (
    .clk        (core_clk),
    .enable     (desc_ram_enable),
    .write      (desc_ram_write),
    .address    (desc_ram_address),
    .write_data (desc_ram_write_data),
    .read_data  (desc_ram_read_data)
  );

  // staging to edit
  logic word_rd_valid;
  logic word_rd_slot;
  logic [5:0] word_rd_index;
  logic [DATA_W-1:0] word_rd_data;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_size_error;
  logic [SLOTS-1:0][6:0] slot_words;
  logic [SLOTS-1:0][5:0] slot_last_bytes;
  logic [SLOTS-1:0][LANE_USER_W-1:0] slot_user;
  logic [STAGED-1:0][CLASS_W-1:0] message_class;
  logic slot_release;
  logic slot_release_slot;
  logic fld_valid;
  logic fld_ready;
  logic fld_first;
  logic fld_last;
  logic fld_null;
  logic [POS_W-1:0] fld_offset;
  logic [POS_W-1:0] fld_length;
  logic fld_hit;
  logic [RULE_W-1:0] fld_rule;
  logic [STRING_W-1:0] fld_string;
  logic fld_size_error;

  // ingress to fetch
  logic direct_valid;
  logic [DESC_W-1:0] direct_descriptor;
  logic [STAGED_W-1:0] direct_message;
  logic direct_ready;
  logic spill_ready;
  logic desc_rd_valid;
  logic [7:0] desc_rd_address;
  logic desc_wr_valid;
  logic [7:0] desc_wr_address;
  logic [STAGED_W-1:0] desc_wr_message;

  // events
  logic size_error_event;
  logic hit_event;
  logic miss_event;
  logic [EVENTS-1:0] edit_events;
  logic [EVENTS-1:0] staging_events;

  hrw_lane_ingress u_ingress (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .in_hdr_tdata        (in_hdr_tdata),
    .in_hdr_tkeep        (in_hdr_tkeep),
    .in_hdr_tlast        (in_hdr_tlast),
    .in_hdr_tuser        (in_hdr_tuser),
    .in_hdr_tvalid       (in_hdr_tvalid),
    .in_hdr_tready       (in_hdr_tready),
    .in_desc_data        (in_desc_data),
    .in_desc_valid       (in_desc_valid),
    .in_desc_ready       (in_desc_ready),
    .byte_ram_enable     (byte_ram_enable),
    .byte_ram_write      (byte_ram_write),
    .byte_ram_address    (byte_ram_address),
    .byte_ram_write_data (byte_ram_write_data),
    .byte_ram_read_data  (byte_ram_read_data),
    .desc_ram_enable     (desc_ram_enable),
    .desc_ram_write      (desc_ram_write),
    .desc_ram_address    (desc_ram_address),
    .desc_ram_write_data (desc_ram_write_data),
    .word_rd_valid       (word_rd_valid),
    .word_rd_slot        (word_rd_slot),
    .word_rd_index       (word_rd_index),
    .word_rd_data        (word_rd_data),
    .slot_valid          (slot_valid),
    .slot_done           (slot_done),
    .slot_size_error     (slot_size_error),
    .slot_words          (slot_words),
    .slot_last_bytes     (slot_last_bytes),
    .slot_user           (slot_user),
    .slot_release        (slot_release),
    .slot_release_slot   (slot_release_slot),
    .direct_valid        (direct_valid),
    .direct_descriptor   (direct_descriptor),
    .direct_message      (direct_message),
    .direct_ready        (direct_ready),
    .spill_ready         (spill_ready),
    .desc_rd_valid       (desc_rd_valid),
    .desc_rd_address     (desc_rd_address),
    .desc_wr_valid       (desc_wr_valid),
    .desc_wr_address     (desc_wr_address),
    .desc_wr_message     (desc_wr_message),
    .message_class       (message_class),
    .size_error_event    (size_error_event)
  );

  hrw_lane_fetch u_fetch (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .direct_valid      (direct_valid),
    .direct_descriptor (direct_descriptor),
    .direct_message    (direct_message),
    .direct_ready      (direct_ready),
    .spill_ready       (spill_ready),
    .desc_wr_valid     (desc_wr_valid),
    .desc_wr_address   (desc_wr_address),
    .desc_wr_message   (desc_wr_message),
    .desc_rd_valid     (desc_rd_valid),
    .desc_rd_address   (desc_rd_address),
    .desc_rd_data      (desc_ram_read_data),
    .message_class     (message_class),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_key            (rq_key),
    .rq_tag            (rq_tag),
    .rs_valid          (rs_valid),
    .rs_tag            (rs_tag),
    .rs_hit            (rs_hit),
    .rs_rule           (rs_rule),
    .rs_string         (rs_string),
    .fld_valid         (fld_valid),
    .fld_ready         (fld_ready),
    .fld_first         (fld_first),
    .fld_last          (fld_last),
    .fld_null          (fld_null),
    .fld_offset        (fld_offset),
    .fld_length        (fld_length),
    .fld_hit           (fld_hit),
    .fld_rule          (fld_rule),
    .fld_string        (fld_string),
    .fld_size_error    (fld_size_error),
    .hit_event         (hit_event),
    .miss_event        (miss_event)
  );

  hrw_lane_edit u_edit (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .word_rd_valid     (word_rd_valid),
    .word_rd_slot      (word_rd_slot),
    .word_rd_index     (word_rd_index),
    .word_rd_data      (word_rd_data),
    .slot_valid        (slot_valid),
    .slot_done         (slot_done),
    .slot_size_error   (slot_size_error),
    .slot_words        (slot_words),
    .slot_last_bytes   (slot_last_bytes),
    .slot_user         (slot_user),
    .fld_valid         (fld_valid),
    .fld_ready         (fld_ready),
    .fld_first         (fld_first),
    .fld_last          (fld_last),
    .fld_null          (fld_null),
    .fld_offset        (fld_offset),
    .fld_length        (fld_length),
    .fld_hit           (fld_hit),
    .fld_rule          (fld_rule),
    .fld_string        (fld_string),
    .fld_size_error    (fld_size_error),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .out_tdata         (out_tdata),
    .out_tkeep         (out_tkeep),
    .out_tlast         (out_tlast),
    .out_tuser         (out_tuser),
    .out_tvalid        (out_tvalid),
    .out_tready        (out_tready),
    .edit_events       (edit_events)
  );

  // event pulses
  always_comb begin
    staging_events = '0;
    staging_events[EV_HIT] = hit_event;
    staging_events[EV_MISS] = miss_event;
    staging_events[EV_SIZE_ERROR] = size_error_event;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_pulse <= '0;
    end else begin
      ev_pulse <= staging_events | edit_events;
    end
  end

endmodule
