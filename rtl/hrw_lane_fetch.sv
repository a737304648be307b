// Lane fetch: turns descriptors into rule lookups and hands the edit one field at a time, in order.
// Descriptors come straight from the ingress while the fetch keeps up; the ones it fell behind on are
// read back from the descriptor RAM in order, each once, with priority over new writes so that a backlog
// clears.
// A lookup is issued only while the 12-entry result buffer has room; the tag is the entry, responses
// may return in any order, and fields leave the buffer in issue order.
module hrw_lane_fetch import hrw_pkg::*; (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // descriptors from the ingress
  input  logic direct_valid,
  input  logic [DESC_W-1:0] direct_descriptor,
  input  logic [STAGED_W-1:0] direct_message,
  output logic direct_ready,
  output logic spill_ready,
  input  logic desc_wr_valid,
  input  logic [7:0] desc_wr_address,
  input  logic [STAGED_W-1:0] desc_wr_message,
  output logic desc_rd_valid,
  output logic [7:0] desc_rd_address,
  input  logic [DESC_W-1:0] desc_rd_data,
  input  logic [STAGED-1:0][CLASS_W-1:0] message_class,

  // rule lookups
  output logic [RULE_LOOKUPS-1:0] rq_valid,
  input  logic [RULE_LOOKUPS-1:0] rq_ready,
  output logic [RULE_LOOKUPS*KEY_W-1:0] rq_key,
  output logic [RULE_LOOKUPS*TAG_W-1:0] rq_tag,
  input  logic [RULE_LOOKUPS-1:0] rs_valid,
  input  logic [RULE_LOOKUPS*TAG_W-1:0] rs_tag,
  input  logic [RULE_LOOKUPS-1:0] rs_hit,
  input  logic [RULE_LOOKUPS*RULE_W-1:0] rs_rule,
  input  logic [RULE_LOOKUPS*STRING_W-1:0] rs_string,

  // fields to the edit
  output logic fld_valid,
  input  logic fld_ready,
  output logic fld_first,
  output logic fld_last,
  output logic fld_null,
  output logic [POS_W-1:0] fld_offset,
  output logic [POS_W-1:0] fld_length,
  output logic fld_hit,
  output logic [RULE_W-1:0] fld_rule,
  output logic [STRING_W-1:0] fld_string,
  output logic fld_size_error,

  output logic hit_event,
  output logic miss_event
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = STAGED_W + DESC_W;
  localparam int RL = RULE_LOOKUPS;
  localparam int KEPT_RULE_W = RULE_W - 32;
  localparam logic [TAG_W-1:0] LAST_TAG = TAG_W'(RESULT_ENTRIES - 1);

  // Descriptor RAM backlog. The run of descriptors written to the RAM is contiguous in message order,
  // so one read address follows it, and the message of the data read is counted on at each last mark.
  logic [8:0] unread;
  logic [7:0] read_address;
  logic [STAGED_W-1:0] read_message;
  logic read_in_flight;
  logic [2:0] queue_count;
  logic read_now;

  assign read_now = unread != '0 && ({1'b0, queue_count} + {3'b0, read_in_flight}) < 4'(QUEUE_DEPTH);
  assign direct_ready = unread == '0 && !read_in_flight && queue_count < 3'(QUEUE_DEPTH);

  // A descriptor waits out the cycle in which the last backlog read is in flight rather than going to
  // the RAM, or every descriptor would go through the RAM at half rate for good.
  assign spill_ready = !read_now && unread != 9'(RING_DESCS) && (unread != '0 || queue_count == 3'(QUEUE_DEPTH));
  assign desc_rd_valid = read_now;
  assign desc_rd_address = read_address;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unread <= '0;
      read_address <= '0;
      read_message <= '0;
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_now;
      unread <= unread + 9'(desc_wr_valid) - 9'(read_now);
      if (desc_wr_valid && unread == '0) begin
        read_address <= desc_wr_address;
        read_message <= desc_wr_message;
      end else begin
        if (read_now) begin
          read_address <= read_address + 1'b1;
        end
        if (read_in_flight && desc_rd_data[D_LAST]) begin
          read_message <= read_message + 1'b1;
        end
      end
    end
  end

  // descriptor queue in front of the lookup issue
  // Each entry is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][QUEUE_W-1:0] queue_entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic queue_push;
  logic [QUEUE_W-1:0] queue_push_data;
  logic queue_pop;
  logic [QUEUE_W-1:0] queue_head;
  logic queue_head_valid;

  // RAM read data is good only in the cycle after the read and goes straight into the queue
  assign queue_push = read_in_flight || direct_valid;
  assign queue_push_data = read_in_flight ? {read_message, desc_rd_data} : {direct_message, direct_descriptor};
  assign queue_head = queue_entries[queue_read];
  assign queue_head_valid = queue_count != '0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  logic [QUEUE_DEPTH-1:0] queue_clk;

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_queue_entry
    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (queue_push && queue_write == 2'(j)),
      .test_mode (test_mode),
      .gated_clk (queue_clk[j])
    );

    always_ff @(posedge queue_clk[j]) begin
      queue_entries[j] <= queue_push_data;
    end
  end

  // head descriptor
  logic [STAGED_W-1:0] head_message;
  logic [DESC_W-1:0] head_descriptor;
  logic head_null;
  logic [CLASS_W-1:0] head_class;
  logic [KEY_W-1:0] head_key;

  assign {head_message, head_descriptor} = queue_head;
  assign head_null = head_descriptor[D_LENGTH_LSB +: POS_W] == '0;
  assign head_class = message_class[head_message];
  assign head_key = {head_class, head_descriptor[D_FIELD_LSB +: FIELD_W]};

  // rule port choice, from the registered copy of each port's ready
  logic [RL-1:0] ready_seen;
  logic [RL-1:0] port_choice;
  logic port_free;

  if (RL == 1) begin : g_one_port
    assign port_choice = 1'b1;
    assign port_free = ready_seen[0];
  end else begin : g_bank_ports
    // Every lookup to one bank goes out on the same port set, picked by the low bits of the bank. The
    // rule partition serves the sets independently, so two sets would let a later lookup to a bank
    // overtake an earlier one and see an older rule.
    localparam int PORT_W = $clog2(RL);
    logic [PORT_W-1:0] head_port;

    assign head_port = head_key[PORT_W-1:0] ^ head_key[FIELD_W +: PORT_W];

    always_comb begin
      port_choice = '0;
      port_choice[head_port] = 1'b1;
    end

    assign port_free = ready_seen[head_port];
  end

  // result buffer
  logic [3:0] ring_count;
  logic [TAG_W-1:0] allocate_tag;
  logic [TAG_W-1:0] output_tag;
  logic ring_free;
  logic issue;
  logic issue_lookup;
  logic [RESULT_ENTRIES-1:0] outstanding;
  logic [RESULT_ENTRIES-1:0] entry_done;
  logic [RESULT_ENTRIES-1:0] entry_hit;
  // Each entry is written on its own gated clocks, one for the descriptor and one for the response.
  /* verilator lint_off MULTIDRIVEN */
  logic [RESULT_ENTRIES-1:0] entry_first;
  logic [RESULT_ENTRIES-1:0] entry_last;
  logic [RESULT_ENTRIES-1:0] entry_null;
  logic [RESULT_ENTRIES-1:0] entry_size_error;
  logic [RESULT_ENTRIES-1:0][POS_W-1:0] entry_offset;
  logic [RESULT_ENTRIES-1:0][POS_W-1:0] entry_length;
  logic [RESULT_ENTRIES-1:0][KEPT_RULE_W-1:0] entry_rule;
  logic [RESULT_ENTRIES-1:0][STRING_W-1:0] entry_string;
  /* verilator lint_on MULTIDRIVEN */

  assign ring_free = ring_count < 4'(RESULT_ENTRIES);
  assign issue = queue_head_valid && ring_free && (head_null || port_free);
  assign issue_lookup = issue && !head_null;
  assign queue_pop = issue;

  // request port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rq_valid <= '0;
      ready_seen <= '0;
    end else begin
      rq_valid <= issue_lookup ? port_choice : '0;
      ready_seen <= rq_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < RL; p++) begin
      if (issue_lookup && port_choice[p]) begin
        rq_key[p*KEY_W +: KEY_W] <= head_key;
        rq_tag[p*TAG_W +: TAG_W] <= allocate_tag;
      end
    end
  end

  // response port registers
  logic [RL-1:0] response_valid;
  logic [RL-1:0][TAG_W-1:0] response_tag;
  logic [RL-1:0] response_hit;
  logic [RL-1:0][KEPT_RULE_W-1:0] response_rule;
  logic [RL-1:0][STRING_W-1:0] response_string;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= rs_valid;
    end
  end

  // Captured in every cycle to keep rs_valid off the enables of the wide register.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < RL; p++) begin
      response_tag[p] <= rs_tag[p*TAG_W +: TAG_W];
      response_hit[p] <= rs_hit[p];
      response_rule[p] <= rs_rule[p*RULE_W + 32 +: KEPT_RULE_W];
      response_string[p] <= rs_string[p*STRING_W +: STRING_W];
    end
  end

  // output to the edit, taking a response for the oldest entry as it arrives
  logic [RL-1:0] response_for_output;
  logic output_done;
  logic output_ready;
  logic output_load;
  logic output_first;
  logic output_last;
  logic output_null;
  logic output_size_error;
  logic [POS_W-1:0] output_offset;
  logic [POS_W-1:0] output_length;
  logic output_hit;
  logic [KEPT_RULE_W-1:0] output_rule;
  logic [STRING_W-1:0] output_string;

  // The entry is picked by comparison because tags stop at 11 and an index could read past the array.
  always_comb begin
    output_done = 1'b0;
    output_first = 1'b0;
    output_last = 1'b0;
    output_null = 1'b0;
    output_size_error = 1'b0;
    output_offset = '0;
    output_length = '0;
    output_hit = 1'b0;
    output_rule = '0;
    output_string = '0;
    for (int i = 0; i < RESULT_ENTRIES; i++) begin
      if (output_tag == TAG_W'(i)) begin
        output_done = entry_done[i];
        output_first = entry_first[i];
        output_last = entry_last[i];
        output_null = entry_null[i];
        output_size_error = entry_size_error[i];
        output_offset = entry_offset[i];
        output_length = entry_length[i];
        output_hit = entry_hit[i];
        output_rule = entry_rule[i];
        output_string = entry_string[i];
      end
    end
    for (int p = 0; p < RL; p++) begin
      response_for_output[p] = response_valid[p] && response_tag[p] == output_tag;
      if (response_for_output[p]) begin
        output_hit = response_hit[p];
        output_rule = response_rule[p];
        output_string = response_string[p];
      end
    end
  end

  assign output_ready = ring_count != '0 && (output_done || |response_for_output);
  assign output_load = output_ready && (!fld_valid || fld_ready);

  // result buffer control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_count <= '0;
      allocate_tag <= '0;
      output_tag <= '0;
      outstanding <= '0;
      entry_done <= '0;
    end else begin
      if (issue && !output_load) begin
        ring_count <= ring_count + 1'b1;
      end else if (output_load && !issue) begin
        ring_count <= ring_count - 1'b1;
      end
      if (issue) begin
        allocate_tag <= (allocate_tag == LAST_TAG) ? '0 : allocate_tag + 1'b1;
        entry_done[allocate_tag] <= head_null;
        outstanding[allocate_tag] <= !head_null;
      end
      if (output_load) begin
        output_tag <= (output_tag == LAST_TAG) ? '0 : output_tag + 1'b1;
      end
      for (int p = 0; p < RL; p++) begin
        if (response_valid[p]) begin
          entry_done[response_tag[p]] <= 1'b1;
          outstanding[response_tag[p]] <= 1'b0;
        end
      end
    end
  end

  // result buffer contents
  always_ff @(posedge core_clk) begin
    if (issue) begin
      entry_hit[allocate_tag] <= 1'b0;
    end
    for (int p = 0; p < RL; p++) begin
      if (response_valid[p]) begin
        entry_hit[response_tag[p]] <= response_hit[p];
      end
    end
  end

  for (genvar i = 0; i < RESULT_ENTRIES; i++) begin : g_result_entry
    logic issue_clk;
    logic response_clk;
    logic response_write;
    logic [KEPT_RULE_W-1:0] landing_rule;
    logic [STRING_W-1:0] landing_string;

    // descriptor fields
    hrw_clock_gate u_issue_gate (
      .clk       (core_clk),
      .enable    (issue && allocate_tag == TAG_W'(i)),
      .test_mode (test_mode),
      .gated_clk (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      entry_first[i] <= head_descriptor[D_FIRST];
      entry_last[i] <= head_descriptor[D_LAST];
      entry_null[i] <= head_null;
      entry_size_error[i] <= head_descriptor[D_MSGNUM_LSB+1];
      entry_offset[i] <= head_descriptor[D_OFFSET_LSB +: POS_W];
      entry_length[i] <= head_descriptor[D_LENGTH_LSB +: POS_W];
    end

    // Rule and string words. Port 0 is the default so that a single lookup port needs no multiplexer here.
    always_comb begin
      response_write = 1'b0;
      landing_rule = response_rule[0];
      landing_string = response_string[0];
      for (int p = 0; p < RL; p++) begin
        if (response_valid[p] && response_tag[p] == TAG_W'(i)) begin
          response_write = 1'b1;
          landing_rule = response_rule[p];
          landing_string = response_string[p];
        end
      end
    end

    hrw_clock_gate u_response_gate (
      .clk       (core_clk),
      .enable    (response_write),
      .test_mode (test_mode),
      .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
      entry_rule[i] <= landing_rule;
      entry_string[i] <= landing_string;
    end
  end

  // field register
  logic [KEPT_RULE_W-1:0] field_rule;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fld_valid <= 1'b0;
    end else if (output_load) begin
      fld_valid <= 1'b1;
    end else if (fld_ready) begin
      fld_valid <= 1'b0;
    end
  end

  logic field_clk;

  hrw_clock_gate u_field_gate (
    .clk       (core_clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    fld_first <= output_first;
    fld_last <= output_last;
    fld_null <= output_null;
    fld_size_error <= output_size_error;
    fld_offset <= output_offset;
    fld_length <= output_length;
    fld_hit <= output_hit;
    field_rule <= output_rule;
    fld_string <= output_string;
  end

  // Reserved rule bits are not kept in the result buffer.
  assign fld_rule = {field_rule, 32'd0};

  // hit and miss events
  if (RL == 1) begin : g_single_events
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        hit_event <= 1'b0;
        miss_event <= 1'b0;
      end else begin
        hit_event <= response_valid[0] && response_hit[0];
        miss_event <= response_valid[0] && !response_hit[0];
      end
    end
  end else begin : g_counted_events
    // Two responses can arrive together and each event bit pulses once a cycle. The surplus waits here.
    logic [TAG_W:0] hits_waiting;
    logic [TAG_W:0] misses_waiting;
    logic [TAG_W:0] hits_total;
    logic [TAG_W:0] misses_total;

    always_comb begin
      hits_total = hits_waiting;
      misses_total = misses_waiting;
      for (int p = 0; p < RL; p++) begin
        if (response_valid[p] && response_hit[p]) begin
          hits_total = hits_total + 1'b1;
        end
        if (response_valid[p] && !response_hit[p]) begin
          misses_total = misses_total + 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        hits_waiting <= '0;
        misses_waiting <= '0;
        hit_event <= 1'b0;
        miss_event <= 1'b0;
      end else begin
        hit_event <= hits_total != '0;
        miss_event <= misses_total != '0;
        hits_waiting <= (hits_total != '0) ? hits_total - 1'b1 : '0;
        misses_waiting <= (misses_total != '0) ? misses_total - 1'b1 : '0;
      end
    end
  end

  // internal rules
  logic field_in_message;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      field_in_message <= 1'b0;
    end else if (fld_valid && fld_ready) begin
      field_in_message <= !fld_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH) && !queue_pop))
        else $error("hrw_lane_fetch: descriptor queue overflow");
      assert (!(read_in_flight && direct_valid))
        else $error("hrw_lane_fetch: direct descriptor during a RAM read");
      assert (!(direct_valid && !direct_ready)) else $error("hrw_lane_fetch: direct descriptor while not ready");
      assert (!(desc_wr_valid && read_now)) else $error("hrw_lane_fetch: descriptor RAM write during a read");
      assert (!(desc_wr_valid && !spill_ready))
        else $error("hrw_lane_fetch: descriptor RAM write while not allowed");
      assert (!(desc_wr_valid && unread == 9'(RING_DESCS)))
        else $error("hrw_lane_fetch: descriptor RAM backlog overflow");
      assert (!(issue && !ring_free)) else $error("hrw_lane_fetch: result buffer overflow");
      assert (!(issue && outstanding[allocate_tag])) else $error("hrw_lane_fetch: tag reused while outstanding");
      assert (!(fld_valid && fld_ready && fld_first == field_in_message))
        else $error("hrw_lane_fetch: field out of message order");
    end
  end

  for (genvar p = 0; p < RL; p++) begin : g_tag_checks
    always_ff @(posedge core_clk) begin
      if (rst_n) begin
        assert (!(response_valid[p] && !outstanding[response_tag[p]]))
          else $error("hrw_lane_fetch: response for a tag that is not outstanding");
        assert (!(response_valid[p] && response_tag[p] > LAST_TAG))
          else $error("hrw_lane_fetch: response tag out of range");
        for (int q = 0; q < p; q++) begin
          assert (!(response_valid[p] && response_valid[q] && response_tag[p] == response_tag[q]))
            else $error("hrw_lane_fetch: two responses for one tag");
        end
      end
    end
  end

endmodule
