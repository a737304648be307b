// Lane ingress: stages header words and descriptors into two message slots.
// The two streams are paired by message at every message start, which also realigns them by message
// number after a reset. Words alternate between the two byte RAMs, continuing across messages, and each
// RAM has a one-word write buffer so that edit reads always win. Descriptors go straight to the fetch
// while it keeps up and into the descriptor RAM otherwise.
module hrw_lane_ingress import hrw_pkg::*; (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // header words
  input  logic [DATA_W-1:0] in_hdr_tdata,
  input  logic [KEEP_W-1:0] in_hdr_tkeep,
  input  logic in_hdr_tlast,
  input  logic [LANE_USER_W-1:0] in_hdr_tuser,
  input  logic in_hdr_tvalid,
  output logic in_hdr_tready,

  // descriptors
  input  logic [DESC_W-1:0] in_desc_data,
  input  logic in_desc_valid,
  output logic in_desc_ready,

  // byte RAMs 0 and 1
  output logic [1:0] byte_ram_enable,
  output logic [1:0] byte_ram_write,
  output logic [1:0][5:0] byte_ram_address,
  output logic [1:0][DATA_W-1:0] byte_ram_write_data,
  input  logic [1:0][DATA_W-1:0] byte_ram_read_data,

  // descriptor RAM
  output logic desc_ram_enable,
  output logic desc_ram_write,
  output logic [7:0] desc_ram_address,
  output logic [DESC_W-1:0] desc_ram_write_data,

  // word reads from the edit
  input  logic word_rd_valid,
  input  logic word_rd_slot,
  input  logic [5:0] word_rd_index,
  output logic [DATA_W-1:0] word_rd_data,

  // slot status
  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0] slot_done,
  output logic [SLOTS-1:0] slot_size_error,
  output logic [SLOTS-1:0][6:0] slot_words,
  output logic [SLOTS-1:0][5:0] slot_last_bytes,
  // Each slot's user word is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  output logic [SLOTS-1:0][LANE_USER_W-1:0] slot_user,
  /* verilator lint_on MULTIDRIVEN */
  input  logic slot_release,
  input  logic slot_release_slot,

  // descriptors to the fetch
  output logic direct_valid,
  output logic [DESC_W-1:0] direct_descriptor,
  output logic direct_slot,
  input  logic direct_ready,
  input  logic spill_ready,
  input  logic desc_rd_valid,
  input  logic [7:0] desc_rd_address,
  output logic desc_wr_valid,
  output logic [7:0] desc_wr_address,
  output logic desc_wr_last,

  output logic size_error_event
);

  localparam int HDR_ENTRY_W = LANE_USER_W + 1 + KEEP_W + DATA_W;

  typedef enum logic [1:0] {
    STREAM_HUNT,
    STREAM_STORE,
    STREAM_DROP
  } stream_state_e;

  // Bytes in a last word whose keep mask is contiguous from bit 0
  function automatic logic [5:0] keep_bytes(input logic [KEEP_W-1:0] keep);
    logic [KEEP_W:0] extended;
    logic [5:0] bytes;
    extended = {1'b0, keep};
    bytes = '0;
    for (int i = 0; i < KEEP_W; i++) begin
      if (extended[i] && !extended[i+1]) begin
        bytes = bytes | 6'(i + 1);
      end
    end
    return bytes;
  endfunction

  // receive buffers
  logic hdr_valid;
  logic hdr_pop;
  logic [HDR_ENTRY_W-1:0] hdr_entry;
  logic [DATA_W-1:0] hdr_data;
  logic [KEEP_W-1:0] hdr_keep;
  logic hdr_last;
  logic [LANE_USER_W-1:0] hdr_user;
  logic desc_valid;
  logic desc_pop;
  logic [DESC_W-1:0] desc_head;

  hrw_fifo #(
    .WIDTH      (HDR_ENTRY_W),
    .DEPTH      (4),
    .READY_FREE (2)
  ) u_hdr_buffer (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (in_hdr_tvalid),
    .push_data  ({in_hdr_tuser, in_hdr_tlast, in_hdr_tkeep, in_hdr_tdata}),
    .pop        (hdr_pop),
    .head_valid (hdr_valid),
    .head       (hdr_entry),
    .ready      (in_hdr_tready)
  );

  hrw_fifo #(
    .WIDTH      (DESC_W),
    .DEPTH      (4),
    .READY_FREE (2)
  ) u_desc_buffer (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (in_desc_valid),
    .push_data  (in_desc_data),
    .pop        (desc_pop),
    .head_valid (desc_valid),
    .head       (desc_head),
    .ready      (in_desc_ready)
  );

  assign {hdr_user, hdr_last, hdr_keep, hdr_data} = hdr_entry;

  // stream and slot state
  stream_state_e word_state;
  stream_state_e desc_state;
  logic word_slot;
  logic [5:0] word_index;
  logic word_parity;
  logic desc_slot;
  logic [6:0] desc_index;
  logic next_slot;
  logic last_ram;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_parity;
  logic [SLOTS-1:0] desc_overflow;

  // message start
  logic hdr_first;
  logic desc_first;
  logic [1:0] hdr_number;
  logic [1:0] desc_number;
  logic [1:0] number_gap;
  logic heads_at_start;
  logic start;
  logic drop_word_message;
  logic drop_desc_message;

  assign hdr_first = hdr_user[HU_FIRST];
  assign desc_first = desc_head[D_FIRST];
  assign hdr_number = hdr_user[HU_MSGNUM_LSB +: 2];
  assign desc_number = desc_head[D_MSGNUM_LSB +: 2];
  assign number_gap = desc_number - hdr_number;

  assign heads_at_start = hdr_valid && desc_valid && hdr_first && desc_first
                       && word_state == STREAM_HUNT && desc_state == STREAM_HUNT;
  assign start = heads_at_start && number_gap == 2'd0 && !slot_taken[next_slot];

  // The stream that is behind loses its first item and hunts for the next first mark. The streams
  // can be two messages apart only when one of them was cut in mid-message, and that one is ahead.
  logic word_skipped;
  logic desc_skipped;
  logic desc_ahead_by_two;

  assign desc_ahead_by_two = number_gap == 2'd2 && !(word_skipped && !desc_skipped);
  assign drop_word_message = heads_at_start && (number_gap == 2'd1 || desc_ahead_by_two);
  assign drop_desc_message = heads_at_start
                          && (number_gap == 2'd3 || (number_gap == 2'd2 && !desc_ahead_by_two));

  // word placement
  logic word_active;
  logic word_slot_now;
  logic [5:0] word_index_now;
  logic word_parity_now;
  logic word_ram;
  logic [5:0] word_row;
  logic word_final;
  logic word_store;
  logic word_drop;

  assign word_active = word_state == STREAM_STORE || start;
  assign word_slot_now = (word_state == STREAM_STORE) ? word_slot : next_slot;
  assign word_index_now = (word_state == STREAM_STORE) ? word_index : 6'd0;
  assign word_parity_now = (word_state == STREAM_STORE) ? word_parity : !last_ram;
  assign word_ram = word_parity_now ^ word_index_now[0];
  assign word_row = {word_slot_now, word_index_now[5:1]};
  assign word_final = hdr_last || word_index_now == 6'(SLOT_WORDS - 1);

  // edit reads
  logic read_ram;
  logic [5:0] read_row;
  logic [1:0] ram_read;

  assign read_ram = slot_parity[word_rd_slot] ^ word_rd_index[0];
  assign read_row = {word_rd_slot, word_rd_index[5:1]};
  assign ram_read[0] = word_rd_valid && !read_ram;
  assign ram_read[1] = word_rd_valid && read_ram;

  // write buffers
  logic [1:0] buffer_valid;
  // Each buffer is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][5:0] buffer_row;
  logic [1:0][DATA_W-1:0] buffer_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] buffer_drain;
  logic [1:0] buffer_free;

  for (genvar k = 0; k < 2; k++) begin : g_byte_ram_port
    assign buffer_drain[k] = buffer_valid[k] && !ram_read[k];
    assign buffer_free[k] = !buffer_valid[k] || buffer_drain[k];
    assign byte_ram_enable[k] = ram_read[k] || buffer_drain[k];
    assign byte_ram_write[k] = buffer_drain[k];
    assign byte_ram_address[k] = ram_read[k] ? read_row : buffer_row[k];
    assign byte_ram_write_data[k] = buffer_data[k];
  end

  assign word_store = word_active && hdr_valid && buffer_free[word_ram];
  assign word_drop = hdr_valid && (word_state == STREAM_DROP
                                   || (word_state == STREAM_HUNT && !hdr_first)
                                   || drop_word_message);
  assign hdr_pop = word_store || word_drop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (word_store && word_ram == 1'(k)) begin
          buffer_valid[k] <= 1'b1;
        end else if (buffer_drain[k]) begin
          buffer_valid[k] <= 1'b0;
        end
      end
    end
  end

  logic [1:0] buffer_clk;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (word_store && word_ram == 1'(k)),
      .test_mode (test_mode),
      .gated_clk (buffer_clk[k])
    );

    always_ff @(posedge buffer_clk[k]) begin
      buffer_row[k] <= word_row;
      buffer_data[k] <= hdr_data;
    end
  end

  // Read data returns two cycles after the request. A word still in its write buffer cannot leave
  // while its RAM is being read, so the buffer holds it through the cycle after the request.
  logic read_pending;
  logic read_ram_delayed;
  logic read_bypass;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= word_rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_rd_valid) begin
      read_ram_delayed <= read_ram;
      read_bypass <= buffer_valid[read_ram] && buffer_row[read_ram] == read_row;
    end
  end

  logic read_data_clk;

  hrw_clock_gate u_read_data_gate (
    .clk       (core_clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    word_rd_data <= read_bypass ? buffer_data[read_ram_delayed] : byte_ram_read_data[read_ram_delayed];
  end

  // word stream
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_state <= STREAM_HUNT;
      word_slot <= 1'b0;
      word_index <= '0;
      word_parity <= 1'b0;
      last_ram <= 1'b1;
    end else begin
      if (start) begin
        word_state <= STREAM_STORE;
        word_slot <= next_slot;
        word_index <= '0;
        word_parity <= !last_ram;
      end
      if (word_store) begin
        word_index <= word_index_now + 1'b1;
        if (word_final) begin
          word_state <= hdr_last ? STREAM_HUNT : STREAM_DROP;
          last_ram <= word_ram;
        end
      end
      if (word_state == STREAM_DROP && hdr_valid && hdr_last) begin
        word_state <= STREAM_HUNT;
      end
    end
  end

  // streams cut in mid-message since the last start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_skipped <= 1'b0;
      desc_skipped <= 1'b0;
    end else begin
      if (start) begin
        word_skipped <= 1'b0;
        desc_skipped <= 1'b0;
      end
      if (hdr_valid && word_state == STREAM_HUNT && !hdr_first) begin
        word_skipped <= 1'b1;
      end
      if (desc_valid && desc_state == STREAM_HUNT && !desc_first) begin
        desc_skipped <= 1'b1;
      end
    end
  end

  // descriptor placement
  logic desc_active;
  logic desc_slot_now;
  logic [6:0] desc_index_now;
  logic desc_final;
  logic desc_limit;
  logic [DESC_W-1:0] desc_staged;
  logic desc_take;
  logic desc_to_ram;
  logic desc_drop;

  assign desc_active = desc_state == STREAM_STORE || start;
  assign desc_slot_now = (desc_state == STREAM_STORE) ? desc_slot : next_slot;
  assign desc_index_now = (desc_state == STREAM_STORE) ? desc_index : 7'd0;
  assign desc_limit = desc_index_now == 7'(SLOT_DESCS - 1) && !desc_head[D_LAST];
  assign desc_final = desc_head[D_LAST] || desc_limit;

  // Marks are rewritten from the position in the message, and the message number bits carry the
  // size error on the last descriptor kept.
  always_comb begin
    desc_staged = desc_head;
    desc_staged[D_FIRST] = desc_index_now == 7'd0;
    desc_staged[D_LAST] = desc_final;
    desc_staged[D_MSGNUM_LSB+1] = desc_limit;
    desc_staged[D_MSGNUM_LSB] = 1'b0;
  end

  assign desc_take = desc_active && desc_valid && (direct_ready || spill_ready);
  assign desc_to_ram = desc_take && !direct_ready;
  assign desc_drop = desc_valid && (desc_state == STREAM_DROP
                                    || (desc_state == STREAM_HUNT && !desc_first)
                                    || drop_desc_message);
  assign desc_pop = desc_take || desc_drop;

  assign direct_valid = desc_take && direct_ready;
  assign direct_descriptor = desc_staged;
  assign direct_slot = desc_slot_now;
  assign desc_wr_valid = desc_to_ram;
  assign desc_wr_address = {desc_slot_now, desc_index_now};
  assign desc_wr_last = desc_final;

  // Fetch reads always win the single port, and the staged descriptor waits meanwhile.
  assign desc_ram_enable = desc_rd_valid || desc_to_ram;
  assign desc_ram_write = desc_to_ram;
  assign desc_ram_address = desc_rd_valid ? desc_rd_address : desc_wr_address;
  assign desc_ram_write_data = desc_staged;

  // descriptor stream
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_state <= STREAM_HUNT;
      desc_slot <= 1'b0;
      desc_index <= '0;
    end else begin
      if (start) begin
        desc_state <= STREAM_STORE;
        desc_slot <= next_slot;
        desc_index <= '0;
      end
      if (desc_take) begin
        desc_index <= desc_index_now + 1'b1;
        if (desc_final) begin
          desc_state <= desc_head[D_LAST] ? STREAM_HUNT : STREAM_DROP;
        end
      end
      if (desc_state == STREAM_DROP && desc_valid && desc_head[D_LAST]) begin
        desc_state <= STREAM_HUNT;
      end
    end
  end

  // slot status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
      slot_taken <= '0;
      slot_parity <= '0;
      slot_valid <= '0;
      slot_done <= '0;
      slot_size_error <= '0;
      desc_overflow <= '0;
      slot_words <= '0;
    end else begin
      if (start) begin
        next_slot <= !next_slot;
        slot_taken[next_slot] <= 1'b1;
        slot_parity[next_slot] <= !last_ram;
      end
      if (word_store) begin
        slot_valid[word_slot_now] <= 1'b1;
        slot_words[word_slot_now] <= {1'b0, word_index_now} + 1'b1;
        if (word_final) begin
          slot_done[word_slot_now] <= 1'b1;
          slot_size_error[word_slot_now] <= !hdr_last;
        end
      end
      if (desc_take && desc_limit) begin
        desc_overflow[desc_slot_now] <= 1'b1;
      end
      if (slot_release) begin
        slot_taken[slot_release_slot] <= 1'b0;
        slot_valid[slot_release_slot] <= 1'b0;
        slot_done[slot_release_slot] <= 1'b0;
        slot_size_error[slot_release_slot] <= 1'b0;
        desc_overflow[slot_release_slot] <= 1'b0;
        slot_words[slot_release_slot] <= '0;
      end
    end
  end

  logic [SLOTS-1:0] user_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_user
    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (start && next_slot == 1'(s)),
      .test_mode (test_mode),
      .gated_clk (user_clk[s])
    );

    always_ff @(posedge user_clk[s]) begin
      slot_user[s] <= hdr_user;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_store && word_final) begin
      slot_last_bytes[word_slot_now] <= hdr_last ? keep_bytes(hdr_keep) : 6'(DATA_BYTES);
    end
  end

  // one size error event per message, whichever limit it broke
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      size_error_event <= 1'b0;
    end else begin
      size_error_event <= slot_release && (slot_size_error[slot_release_slot] || desc_overflow[slot_release_slot]);
    end
  end

  // internal rules
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(word_store && !buffer_free[word_ram])) else $error("hrw_lane_ingress: write buffer overrun");
      assert (!(desc_to_ram && desc_rd_valid))
        else $error("hrw_lane_ingress: descriptor RAM write during a read");
      assert (!(slot_release && !slot_valid[slot_release_slot]))
        else $error("hrw_lane_ingress: release of an empty slot");
      assert (!(word_rd_valid && !slot_valid[word_rd_slot])) else $error("hrw_lane_ingress: read of an empty slot");
      assert (!(word_rd_valid && {1'b0, word_rd_index} >= slot_words[word_rd_slot]))
        else $error("hrw_lane_ingress: read of a word not yet stored");
      assert (!(word_store && slot_done[word_slot_now]))
        else $error("hrw_lane_ingress: word after the last one of its slot");
      assert (!(start && slot_release && slot_release_slot == next_slot))
        else $error("hrw_lane_ingress: slot started while released");
    end
  end

endmodule
