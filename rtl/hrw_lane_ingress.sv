// Lane ingress: stages the header words and descriptors of up to four messages.
// The two streams are paired by message at every message start, which also realigns them by message
// number after a reset. Words fill a ring of 128 places that alternates between the two byte RAMs, and
// each RAM has a one-word write buffer so that edit reads always win. Descriptors go straight to the fetch
// while it keeps up and into the descriptor RAM, also used as a ring, otherwise. The edit sees the two
// oldest messages as its slots, the slot being the parity of the message's place in the order.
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
  output logic [SLOTS-1:0][LANE_USER_W-1:0] slot_user,
  input  logic slot_release,
  input  logic slot_release_slot,

  // descriptors to the fetch
  output logic direct_valid,
  output logic [DESC_W-1:0] direct_descriptor,
  output logic [STAGED_W-1:0] direct_message,
  input  logic direct_ready,
  input  logic spill_ready,
  input  logic desc_rd_valid,
  input  logic [7:0] desc_rd_address,
  output logic desc_wr_valid,
  output logic [7:0] desc_wr_address,
  output logic [STAGED_W-1:0] desc_wr_message,
  output logic [STAGED-1:0][CLASS_W-1:0] message_class,

  output logic size_error_event
);

  localparam int HDR_ENTRY_W = LANE_USER_W + 1 + KEEP_W + DATA_W;
  localparam int PLACE_W = $clog2(RING_WORDS);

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

  // stream and message state
  stream_state_e word_state;
  stream_state_e desc_state;
  logic [STAGED_W-1:0] word_message;
  logic [5:0] word_index;
  logic [STAGED_W-1:0] desc_message;
  logic [6:0] desc_index;
  logic [STAGED_W-1:0] next_message;
  logic [STAGED_W-1:0] oldest;
  logic [STAGED_W:0] staged;
  logic [PLACE_W-1:0] write_place;
  logic [PLACE_W:0] ring_used;
  logic [7:0] desc_write_place;
  logic [STAGED-1:0] message_valid;
  logic [STAGED-1:0] message_done;
  logic [STAGED-1:0] message_size_error;
  logic [STAGED-1:0] desc_overflow;
  logic [STAGED-1:0][6:0] message_words;
  logic [STAGED-1:0][5:0] message_last_bytes;
  logic [STAGED-1:0][PLACE_W-1:0] message_base;
  // Each message's user word is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [STAGED-1:0][LANE_USER_W-1:0] message_user;
  /* verilator lint_on MULTIDRIVEN */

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
  assign start = heads_at_start && number_gap == 2'd0 && staged != (STAGED_W + 1)'(STAGED);

  // The stream that is behind loses its first item and hunts for the next first mark. The streams
  // can be two messages apart only when one of them was cut in mid-message, and that one is ahead.
  logic word_skipped;
  logic desc_skipped;
  logic desc_ahead_by_two;

  assign desc_ahead_by_two = number_gap == 2'd2 && !(word_skipped && !desc_skipped);
  assign drop_word_message = heads_at_start && (number_gap == 2'd1 || desc_ahead_by_two);
  assign drop_desc_message = heads_at_start
                          && (number_gap == 2'd3 || (number_gap == 2'd2 && !desc_ahead_by_two));

  // The edit's slot s is the older of the two oldest messages when that one's parity is s.
  function automatic logic [STAGED_W-1:0] slot_message(input logic [STAGED_W-1:0] first, input logic s);
    return first + STAGED_W'(s ^ first[0]);
  endfunction

  // word placement
  logic word_active;
  logic [STAGED_W-1:0] word_message_now;
  logic [5:0] word_index_now;
  logic word_ram;
  logic [5:0] word_row;
  logic word_final;
  logic ring_room;
  logic word_store;
  logic word_drop;

  assign word_active = word_state == STREAM_STORE || start;
  assign word_message_now = (word_state == STREAM_STORE) ? word_message : next_message;
  assign word_index_now = (word_state == STREAM_STORE) ? word_index : 6'd0;
  assign word_ram = write_place[0];
  assign word_row = write_place[PLACE_W-1:1];
  assign word_final = hdr_last || word_index_now == 6'(SLOT_WORDS - 1);
  assign ring_room = ring_used != (PLACE_W + 1)'(RING_WORDS);

  // edit reads
  // The slots' first places are copied a cycle late. A message's place is set when it starts and the edit
  // reads it only after its view of the slot has shown a stored word, which is later still.
  logic [SLOTS-1:0][PLACE_W-1:0] slot_base;
  logic [PLACE_W-1:0] read_place;
  logic read_ram;
  logic [5:0] read_row;
  logic [1:0] ram_read;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_base[s] <= message_base[slot_message(oldest, 1'(s))];
    end
  end

  assign read_place = slot_base[word_rd_slot] + PLACE_W'(word_rd_index);
  assign read_ram = read_place[0];
  assign read_row = read_place[PLACE_W-1:1];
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

  assign word_store = word_active && hdr_valid && ring_room && buffer_free[word_ram];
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
      word_message <= '0;
      word_index <= '0;
      write_place <= '0;
    end else begin
      if (start) begin
        word_state <= STREAM_STORE;
        word_message <= next_message;
        word_index <= '0;
      end
      if (word_store) begin
        word_index <= word_index_now + 1'b1;
        write_place <= write_place + 1'b1;
        if (word_final) begin
          word_state <= hdr_last ? STREAM_HUNT : STREAM_DROP;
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
  logic [STAGED_W-1:0] desc_message_now;
  logic [6:0] desc_index_now;
  logic desc_final;
  logic desc_limit;
  logic [DESC_W-1:0] desc_staged;
  logic desc_take;
  logic desc_to_ram;
  logic desc_drop;

  assign desc_active = desc_state == STREAM_STORE || start;
  assign desc_message_now = (desc_state == STREAM_STORE) ? desc_message : next_message;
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
  assign direct_message = desc_message_now;
  assign desc_wr_valid = desc_to_ram;
  assign desc_wr_address = desc_write_place;
  assign desc_wr_message = desc_message_now;

  // Fetch reads always win the single port, and the staged descriptor waits meanwhile.
  assign desc_ram_enable = desc_rd_valid || desc_to_ram;
  assign desc_ram_write = desc_to_ram;
  assign desc_ram_address = desc_rd_valid ? desc_rd_address : desc_wr_address;
  assign desc_ram_write_data = desc_staged;

  // descriptor stream
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_state <= STREAM_HUNT;
      desc_message <= '0;
      desc_index <= '0;
      desc_write_place <= '0;
    end else begin
      if (start) begin
        desc_state <= STREAM_STORE;
        desc_message <= next_message;
        desc_index <= '0;
      end
      if (desc_to_ram) begin
        desc_write_place <= desc_write_place + 1'b1;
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

  // message status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_message <= '0;
      oldest <= '0;
      staged <= '0;
      ring_used <= '0;
      message_valid <= '0;
      message_done <= '0;
      message_size_error <= '0;
      desc_overflow <= '0;
      message_words <= '0;
    end else begin
      staged <= staged + (STAGED_W + 1)'(start) - (STAGED_W + 1)'(slot_release);
      ring_used <= ring_used + (PLACE_W + 1)'(word_store)
                 - (slot_release ? (PLACE_W + 1)'(message_words[oldest]) : '0);
      if (start) begin
        next_message <= next_message + 1'b1;
      end
      if (word_store) begin
        message_valid[word_message_now] <= 1'b1;
        message_words[word_message_now] <= {1'b0, word_index_now} + 1'b1;
        if (word_final) begin
          message_done[word_message_now] <= 1'b1;
          message_size_error[word_message_now] <= !hdr_last;
        end
      end
      if (desc_take && desc_limit) begin
        desc_overflow[desc_message_now] <= 1'b1;
      end
      if (slot_release) begin
        oldest <= oldest + 1'b1;
        message_valid[oldest] <= 1'b0;
        message_done[oldest] <= 1'b0;
        message_size_error[oldest] <= 1'b0;
        desc_overflow[oldest] <= 1'b0;
        message_words[oldest] <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      message_base[next_message] <= write_place;
    end
  end

  logic [STAGED-1:0] user_clk;

  for (genvar m = 0; m < STAGED; m++) begin : g_message_user
    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (start && next_message == STAGED_W'(m)),
      .test_mode (test_mode),
      .gated_clk (user_clk[m])
    );

    always_ff @(posedge user_clk[m]) begin
      message_user[m] <= hdr_user;
    end

    assign message_class[m] = message_user[m][HU_CLASS_LSB +: CLASS_W];
  end

  always_ff @(posedge core_clk) begin
    if (word_store && word_final) begin
      message_last_bytes[word_message_now] <= hdr_last ? keep_bytes(hdr_keep) : 6'(DATA_BYTES);
    end
  end

  // the edit's two slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [STAGED_W-1:0] message;

    assign message = slot_message(oldest, 1'(s));
    assign slot_valid[s] = message_valid[message];
    assign slot_done[s] = message_done[message];
    assign slot_size_error[s] = message_size_error[message];
    assign slot_words[s] = message_words[message];
    assign slot_last_bytes[s] = message_last_bytes[message];
    assign slot_user[s] = message_user[message];
  end

  // one size error event per message, whichever limit it broke
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      size_error_event <= 1'b0;
    end else begin
      size_error_event <= slot_release && (message_size_error[oldest] || desc_overflow[oldest]);
    end
  end

  // internal rules
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(word_store && !buffer_free[word_ram])) else $error("hrw_lane_ingress: write buffer overrun");
      assert (!(desc_to_ram && desc_rd_valid))
        else $error("hrw_lane_ingress: descriptor RAM write during a read");
      assert (!(slot_release && !message_done[oldest]))
        else $error("hrw_lane_ingress: release of a message not stored whole");
      assert (!(slot_release && slot_release_slot != oldest[0]))
        else $error("hrw_lane_ingress: release out of message order");
      assert (!(slot_release && staged == '0)) else $error("hrw_lane_ingress: release with no message staged");
      assert (!(word_store && !ring_room)) else $error("hrw_lane_ingress: word ring overrun");
      assert (!(word_rd_valid && slot_base[word_rd_slot] != message_base[slot_message(oldest, word_rd_slot)]))
        else $error("hrw_lane_ingress: read from a stale slot place");
      assert (!(word_rd_valid && !slot_valid[word_rd_slot])) else $error("hrw_lane_ingress: read of an empty slot");
      assert (!(word_rd_valid && {1'b0, word_rd_index} >= slot_words[word_rd_slot]))
        else $error("hrw_lane_ingress: read of a word not yet stored");
      assert (!(word_store && message_done[word_message_now]))
        else $error("hrw_lane_ingress: word after the last one of its message");
    end
  end

endmodule
