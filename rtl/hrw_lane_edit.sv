// Lane edit engine. Every field from the fetch is checked against its message and turned into an
// edit: a byte range to delete followed by bytes to insert, either a replacement value or a whole
// new line. A planner walks the message word by word and issues one step per cycle, a word's kept
// bytes with at most one insertion, taking two steps (the lanes below and above the insertion
// point) when it carries one. The prefix sum masks and counts each step, the crossbar packs it into
// the output window, and the egress returns a planner credit for every word that leaves.
module hrw_lane_edit import hrw_pkg::*; (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,

  // word reads
  output logic word_rd_valid,
  output logic word_rd_slot,
  output logic [5:0] word_rd_index,
  input  logic [DATA_W-1:0] word_rd_data,

  // slot status
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0] slot_done,
  input  logic [SLOTS-1:0] slot_size_error,
  input  logic [SLOTS-1:0][6:0] slot_words,
  input  logic [SLOTS-1:0][5:0] slot_last_bytes,
  input  logic [SLOTS-1:0][LANE_USER_W-1:0] slot_user,

  // fields
  input  logic fld_valid,
  output logic fld_ready,
  input  logic fld_first,
  input  logic fld_last,
  input  logic fld_null,
  input  logic [10:0] fld_offset,
  input  logic [10:0] fld_length,
  input  logic fld_hit,
  input  logic [RULE_W-1:0] fld_rule,
  input  logic [STRING_W-1:0] fld_string,
  input  logic fld_size_error,

  // release
  output logic slot_release,
  output logic slot_release_slot,

  // lane output
  output logic [DATA_W-1:0] out_tdata,
  output logic [KEEP_W-1:0] out_tkeep,
  output logic out_tlast,
  output logic [OUT_USER_W-1:0] out_tuser,
  output logic out_tvalid,
  input  logic out_tready,

  output logic [EVENTS-1:0] edit_events
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_FREE_DELAY = 3;
  localparam int EGRESS_WORDS = 8;
  localparam int USER_W = OUT_USER_W - 2;

  localparam logic [1:0] KIND_KEEP = 2'd0;
  localparam logic [1:0] KIND_DELETE = 2'd1;
  localparam logic [1:0] KIND_REPLACE = 2'd2;
  localparam logic [1:0] KIND_INSERT = 2'd3;

  // An edit deletes [start, end) and inserts `length` bytes at end. Positions are kept in the
  // planner's terms: the word of the first affected byte, the word holding the insertion point and
  // the point within it (1 to 32, so an insertion at a word boundary closes the word before it).
  // fits_low says the insertion ends within the word's lanes, and cut_within that the edit starts at
  // or below the insertion point of the edit queued before it.
  typedef struct packed {
    logic slot;
    logic has_delete;
    logic [5:0] start_word;
    logic [4:0] start_offset;
    logic [5:0] first_word;
    logic [5:0] last_word;
    logic [5:0] split;
    logic [5:0] cut;
    logic [5:0] length;
    logic [6:0] insert_end;
    logic fits_low;
    logic cut_within;
    logic [1:0] text;
  } edit_t;

  // ---------------------------------------------------------------------------------------------
  // Slot status, one cycle late
  //
  // The field checks and the planner each keep a copy of the status of the slot they work on. A
  // copy only ever lags the staging side, which is safe for both, and a released slot reads as
  // empty from the same edge as there. The planner's copy follows its slot change at once; the
  // field checks wait out the cycle after theirs.

  typedef struct packed {
    logic valid;
    logic done;
    logic size_error;
    logic [6:0] words;
    logic [5:0] last_index;
    logic [5:0] last_bytes;
    logic [11:0] length;
    logic [USER_W-1:0] user;
  } slot_view_t;

  logic filter_slot;
  logic filter_view_stale;
  logic plan_slot;
  logic plan_slot_next;
  slot_view_t filter_view;
  slot_view_t plan_view;

  function automatic slot_view_t slot_view(input logic s);
    slot_view_t view;
    view.valid = slot_valid[s] && !(slot_release && slot_release_slot == s);
    view.done = slot_done[s] && !(slot_release && slot_release_slot == s);
    view.size_error = slot_size_error[s];
    view.words = slot_words[s];
    view.last_index = slot_words[s][5:0] - 6'd1;
    view.last_bytes = slot_last_bytes[s];
    view.length = {slot_words[s] - 7'd1, 5'd0} + {6'd0, slot_last_bytes[s]};
    view.user = {slot_user[s][HU_PORT_LSB +: 2], slot_user[s][HU_CLASS_LSB +: CLASS_W], slot_user[s][HU_HASH_LSB +: 16]};
    return view;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filter_view <= '0;
      plan_view <= '0;
    end else begin
      filter_view <= slot_view(filter_slot);
      plan_view <= slot_view(plan_slot_next);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Field decode

  logic [2:0] rule_action;
  logic [5:0] name_length;
  logic [5:0] value_length;
  logic [11:0] field_end;
  logic field_empty;
  logic rule_delete;
  logic rule_replace;
  logic rule_before;
  logic rule_insert;
  logic rule_bad;
  logic [1:0] field_kind;

  assign rule_action = fld_rule[R_ACTION_LSB +: 3];
  assign name_length = fld_rule[R_NLEN_LSB +: LEN_W];
  assign value_length = fld_rule[R_VLEN_LSB +: LEN_W];
  assign field_end = {1'b0, fld_offset} + {1'b0, fld_length};
  assign field_empty = fld_null || fld_length == 11'd0;
  assign rule_delete = fld_hit && rule_action == ACT_DELETE;
  assign rule_replace = fld_hit && rule_action == ACT_REPLACE;
  assign rule_before = fld_hit && rule_action == ACT_INSERT_BEFORE;
  assign rule_insert = rule_before || (fld_hit && rule_action == ACT_INSERT_AFTER);

  // A rule that cannot be applied as written leaves the field as it is and counts as a
  // descriptor error.
  assign rule_bad = (rule_replace && ({5'd0, name_length} + 11'd2 > fld_length || value_length > 6'd32))
                 || (rule_insert && {1'b0, name_length} + {1'b0, value_length} > 7'd28);

  always_comb begin
    if (rule_delete) begin
      field_kind = KIND_DELETE;
    end else if (rule_replace) begin
      field_kind = KIND_REPLACE;
    end else if (rule_insert) begin
      field_kind = KIND_INSERT;
    end else begin
      field_kind = KIND_KEEP;
    end
  end

  // edit position
  //
  // Only what the field checks and the text rotation need is formed here; the word positions of
  // the edit follow from the field register, in the cycle that writes the queue.
  logic [4:0] edit_end_low;
  logic edit_at_zero;
  logic [5:0] insert_length;
  logic edit_has_delete;
  logic [5:0] edit_split;

  assign edit_end_low = fld_offset[4:0] + (rule_before ? 5'd0 : fld_length[4:0]) - (rule_replace ? 5'd3 : 5'd1);
  assign edit_at_zero = rule_before ? fld_offset == 11'd0 : rule_replace && field_end == 12'd2;
  assign insert_length = rule_replace ? value_length : (rule_insert ? name_length + value_length + 6'd4 : 6'd0);
  assign edit_has_delete = rule_delete || (rule_replace && {5'd0, name_length} + 11'd2 < fld_length);
  assign edit_split = edit_at_zero ? 6'd0 : {1'b0, edit_end_low} + 6'd1;

  // Inserted line: name, colon, space, value, CR, LF. Every boundary is a thermometer of the name
  // length or of the name and value lengths together, shifted by a constant.
  logic [6:0] text_length;
  logic [31:0] below_name;
  logic [31:0] below_text;
  logic [31:0] name_mask;
  logic [31:0] colon_mask;
  logic [31:0] space_mask;
  logic [31:0] value_mask;
  logic [31:0] cr_mask;
  logic [31:0] lf_mask;
  logic [DATA_W-1:0] field_text;

  assign text_length = {1'b0, name_length} + {1'b0, value_length};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      below_name[k] = 7'(k) < {1'b0, name_length};
      below_text[k] = 7'(k) < text_length;
    end
  end

  assign name_mask = below_name;
  assign colon_mask = {below_name[30:0], 1'b1} & ~below_name;
  assign space_mask = {below_name[29:0], 2'b11} & ~{below_name[30:0], 1'b1};
  assign value_mask = {below_text[29:0], 2'b11} & ~{below_name[29:0], 2'b11};
  assign cr_mask = {below_text[28:0], 3'b111} & ~{below_text[29:0], 2'b11};
  assign lf_mask = {below_text[27:0], 4'b1111} & ~{below_text[28:0], 3'b111};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (rule_insert) begin
        field_text[8*k +: 8] = ({8{name_mask[k]}} & fld_string[8*k +: 8])
                             | ({8{value_mask[k]}} & fld_string[8*((k + 30) % 32) +: 8])
                             | ({8{colon_mask[k]}} & 8'h3a)
                             | ({8{space_mask[k]}} & 8'h20)
                             | ({8{cr_mask[k]}} & 8'h0d)
                             | ({8{lf_mask[k]}} & 8'h0a);
      end else begin
        field_text[8*k +: 8] = fld_string[8*k +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Field register

  logic f1_valid;
  logic f1_first;
  logic f1_last;
  logic f1_empty;
  logic f1_size_error;
  logic [1:0] f1_kind;
  logic f1_bad;
  logic [10:0] f1_offset;
  logic [11:0] f1_end;
  logic [5:0] f1_name_length;
  logic f1_replace;
  logic f1_before;
  logic f1_at_zero;
  logic f1_has_delete;
  logic [5:0] f1_split;
  logic [5:0] f1_insert_length;
  logic [DATA_W-1:0] f1_text;
  logic f1_consume;

  assign fld_ready = !f1_valid || f1_consume;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (fld_ready) begin
      f1_valid <= fld_valid;
    end
  end

  logic field_clk;

  hrw_clock_gate u_field_gate (
    .clk       (core_clk),
    .enable    (fld_valid && fld_ready),
    .test_mode (test_mode),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    f1_first <= fld_first;
    f1_last <= fld_last;
    f1_empty <= field_empty;
    f1_size_error <= fld_size_error;
    f1_kind <= field_kind;
    f1_bad <= rule_bad;
    f1_offset <= fld_offset;
    f1_end <= field_end;
    f1_name_length <= name_length;
    f1_replace <= rule_replace;
    f1_before <= rule_before;
    f1_at_zero <= edit_at_zero;
    f1_has_delete <= edit_has_delete;
    f1_split <= edit_split;
    f1_insert_length <= insert_length;
    f1_text <= field_text;
  end

  // word positions of the registered field
  logic [11:0] f1_end_less;
  logic [5:0] f1_end_word;
  logic [11:0] f1_edit_start;
  logic [11:0] f1_edit_end_less;
  logic [5:0] f1_start_word;
  logic [4:0] f1_start_offset;
  logic [5:0] f1_last_word;

  assign f1_end_less = f1_end - 12'd1;
  assign f1_end_word = f1_end_less[10:5];

  always_comb begin
    f1_edit_start = {1'b0, f1_offset};
    if (f1_replace) begin
      f1_edit_start = {1'b0, f1_offset} + {6'd0, f1_name_length};
    end else if (f1_kind == KIND_INSERT && !f1_before) begin
      f1_edit_start = f1_end;
    end
  end

  assign f1_edit_end_less = (f1_before ? {1'b0, f1_offset} : f1_end) - (f1_replace ? 12'd3 : 12'd1);
  assign f1_start_word = f1_edit_start[10:5];
  assign f1_start_offset = f1_edit_start[4:0];
  assign f1_last_word = f1_at_zero ? 6'd0 : f1_edit_end_less[10:5];

  // ---------------------------------------------------------------------------------------------
  // Field checks
  //
  // The fields of a message are checked in order, each once the bytes up to its end are stored or
  // the message length is known. `lead` counts the messages whose fields are all in but whose
  // steps are not; at two the fields of a third message would land on the planner's own slot.

  logic [1:0] lead;
  logic [11:0] previous_end;
  logic horizon_valid;
  logic [5:0] horizon_word;
  logic filter_closed;
  logic filter_fresh;
  logic [SLOTS-1:0] message_error;

  logic [6:0] filter_words;
  logic filter_done;
  logic [11:0] filter_stored;
  logic [11:0] filter_length;
  logic filter_known;
  logic filter_skip;
  logic filter_error;
  logic filter_apply;
  logic filter_edit;
  logic filter_flag;
  logic filter_push;
  logic filter_finish;
  logic filter_mark;
  logic queue_room;

  assign filter_words = filter_view.words;
  assign filter_done = filter_view.done;
  assign filter_stored = {filter_words, 5'd0};
  assign filter_length = filter_view.length;
  assign filter_known = filter_view.valid && !filter_view_stale && (filter_done || f1_end <= filter_stored);
  assign filter_skip = f1_empty || filter_closed;
  assign filter_error = !filter_skip && ((filter_done && f1_end > filter_length) || {1'b0, f1_offset} < previous_end);
  assign filter_apply = !filter_skip && !filter_error && f1_kind != KIND_KEEP && !f1_bad;
  assign filter_edit = filter_apply && (f1_has_delete || f1_insert_length != 6'd0);
  assign filter_flag = !filter_skip && !filter_error && f1_kind != KIND_KEEP && f1_bad;

  assign f1_consume = f1_valid && lead != 2'd2 && (filter_skip || (filter_known && (!filter_edit || queue_room)));
  assign filter_push = f1_consume && filter_edit;
  assign filter_finish = f1_consume && f1_last;
  assign filter_mark = filter_error || filter_flag || f1_size_error;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filter_slot <= 1'b0;
      filter_view_stale <= 1'b0;
      lead <= 2'd0;
      previous_end <= 12'd0;
      horizon_valid <= 1'b0;
      horizon_word <= 6'd0;
      filter_closed <= 1'b0;
      filter_fresh <= 1'b1;
      message_error <= '0;
    end else begin
      filter_slot <= filter_slot ^ filter_finish;
      filter_view_stale <= filter_finish;
      lead <= lead + 2'(filter_finish) - 2'(slot_release);
      if (f1_consume) begin
        message_error[filter_slot] <= (message_error[filter_slot] && !filter_fresh) || filter_mark;
        filter_fresh <= 1'b0;
        if (filter_error) begin
          filter_closed <= 1'b1;
        end else if (!filter_skip) begin
          previous_end <= f1_end;
          horizon_valid <= 1'b1;
          horizon_word <= f1_end_word;
        end
      end
      if (filter_finish) begin
        previous_end <= 12'd0;
        horizon_valid <= 1'b0;
        filter_closed <= 1'b0;
        filter_fresh <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Edit queue
  //
  // The positions shift towards the head a cycle after the planner pops, and the planner sits out
  // that cycle, so its next two edits come straight from flops. The texts stay where they were
  // written and are read by the crossbar's select stage four cycles after their step is issued. A
  // place is counted free three cycles after its last step, so its next text is written at the edge
  // that ends that read. Any later and a segment with an insertion in every word waits for room.

  // Each place is written on its own gated clocks.
  /* verilator lint_off MULTIDRIVEN */
  edit_t [QUEUE_DEPTH-1:0] queue_edit;
  logic [QUEUE_DEPTH-1:0][DATA_W-1:0] queue_text;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0] queued;
  logic [2:0] allocated;
  logic [1:0] text_write;
  logic [QUEUE_FREE_DELAY-1:0] pop_history;
  logic queue_pop;
  logic text_done;
  logic pop_pending;
  logic [2:0] queue_next;
  logic [QUEUE_DEPTH-1:0] write_place;
  logic [5:0] last_split;
  logic head_mine;
  logic next_mine;
  edit_t push_edit;
  logic [5:0][31:0][7:0] text_level;

  assign queue_room = allocated != 3'(QUEUE_DEPTH);
  assign queue_next = queued + 3'(filter_push) - 3'(pop_pending);

  assign push_edit.slot = filter_slot;
  assign push_edit.has_delete = f1_has_delete;
  assign push_edit.start_word = f1_start_word;
  assign push_edit.start_offset = f1_start_offset;
  assign push_edit.first_word = f1_has_delete ? f1_start_word : f1_last_word;
  assign push_edit.last_word = f1_last_word;
  assign push_edit.split = f1_split;
  assign push_edit.cut = f1_has_delete ? {1'b0, f1_start_offset} : f1_split;
  assign push_edit.length = f1_insert_length;
  assign push_edit.insert_end = {1'b0, f1_split} + {1'b0, f1_insert_length};
  assign push_edit.fits_low = {1'b0, f1_split} + {1'b0, f1_insert_length} <= 7'd32;
  assign push_edit.cut_within = (f1_has_delete ? {1'b0, f1_start_offset} : f1_split) <= last_split;
  assign push_edit.text = text_write;

  // text rotated so that its first byte sits at the insertion point
  assign text_level[0] = f1_text;

  for (genvar b = 0; b < 5; b++) begin : g_text_rotate
    for (genvar j = 0; j < 32; j++) begin : g_lane
      assign text_level[b+1][j] = f1_split[b] ? text_level[b][(j - (1 << b)) & 31] : text_level[b][j];
    end
  end

  // The field register's edit is written into the first free place every cycle, and a push only
  // counts it in, so no entry's load waits for the field checks. The place after the next shift
  // is kept one-hot in flops.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_place
    logic edit_load;
    edit_t edit_next;
    logic edit_clk;
    logic text_clk;

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign edit_load = write_place[i] || pop_pending;
      assign edit_next = write_place[i] ? push_edit : queue_edit[i + 1];
    end else begin : g_tail
      assign edit_load = write_place[i];
      assign edit_next = push_edit;
    end

    hrw_clock_gate u_edit_gate (
      .clk       (core_clk),
      .enable    (edit_load),
      .test_mode (test_mode),
      .gated_clk (edit_clk)
    );

    always_ff @(posedge edit_clk) begin
      queue_edit[i] <= edit_next;
    end

    hrw_clock_gate u_text_gate (
      .clk       (core_clk),
      .enable    (queue_room && text_write == 2'(i)),
      .test_mode (test_mode),
      .gated_clk (text_clk)
    );

    always_ff @(posedge text_clk) begin
      queue_text[i] <= text_level[5];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queued <= 3'd0;
      write_place <= QUEUE_DEPTH'(1);
      allocated <= 3'd0;
      text_write <= 2'd0;
      pop_pending <= 1'b0;
      pop_history <= '0;
    end else begin
      queued <= queue_next;
      allocated <= allocated + 3'(filter_push) - 3'(pop_history[QUEUE_FREE_DELAY-1]);
      text_write <= text_write + 2'(filter_push);
      pop_pending <= queue_pop;
      pop_history <= {pop_history[QUEUE_FREE_DELAY-2:0], text_done};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        write_place[i] <= queue_next - 3'(queue_pop) == 3'(i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_split <= 6'd0;
    end else if (filter_push) begin
      last_split <= f1_split;
    end
  end

  // Whether the first two edits after the edge belong to the planner's message, kept in flops so
  // that the planner's slot does not fan out into its decision.
  logic [2:0] kept;
  edit_t head_after;
  edit_t next_after;

  assign kept = queued - 3'(pop_pending);
  assign head_after = (kept == 3'd0) ? push_edit : (pop_pending ? queue_edit[1] : queue_edit[0]);
  assign next_after = (kept <= 3'd1) ? push_edit : (pop_pending ? queue_edit[2] : queue_edit[1]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_mine <= 1'b0;
      next_mine <= 1'b0;
    end else begin
      head_mine <= (kept != 3'd0 || filter_push) && head_after.slot == plan_slot_next;
      next_mine <= (kept > 3'd1 || (kept == 3'd1 && filter_push)) && next_after.slot == plan_slot_next;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Planner

  logic [5:0] plan_word;
  logic [5:0] plan_low;
  logic plan_loaded;
  logic plan_pending;
  logic plan_pending_last;
  logic plan_bubble;
  logic [3:0] credits;

  logic [6:0] plan_words;
  logic plan_readable;
  logic plan_last_word;
  logic [5:0] plan_end;
  logic plan_error;
  logic [USER_W-1:0] plan_user;
  edit_t head;
  edit_t next;
  logic head_touch;
  logic head_through;
  logic next_here;
  logic word_settled;

  assign plan_words = plan_view.words;
  assign plan_readable = plan_view.valid && {1'b0, plan_word} < plan_words;
  assign plan_last_word = plan_view.done && plan_word == plan_view.last_index;
  assign plan_end = plan_last_word ? plan_view.last_bytes : 6'd32;
  assign plan_error = message_error[plan_slot] || plan_view.size_error;
  assign plan_user = plan_view.user;

  assign head = queue_edit[0];
  assign next = queue_edit[1];
  assign head_touch = head_mine && head.first_word <= plan_word;
  assign head_through = head_touch && head.last_word != plan_word;
  assign next_here = next_mine && next.first_word == plan_word;

  // No field still to come can reach into the current word.
  assign word_settled = lead != 2'd0
                     || (!plan_last_word && (filter_closed || (horizon_valid && horizon_word > plan_word)));

  // segment of the current word
  logic segment_ready;
  logic segment_jump;
  logic [5:0] segment_high;
  logic [5:0] segment_delete_low;
  logic [5:0] segment_delete_high;
  logic [5:0] segment_split;
  logic [5:0] segment_length;
  logic [6:0] segment_insert_end;
  logic segment_pop;
  logic segment_stay;
  logic segment_last;
  logic [5:0] segment_next_word;

  always_comb begin
    segment_ready = 1'b0;
    segment_jump = 1'b0;
    segment_high = plan_end;
    segment_delete_low = 6'd0;
    segment_delete_high = 6'd0;
    segment_split = 6'd32;
    segment_length = 6'd0;
    segment_insert_end = 7'd32;
    segment_pop = 1'b0;
    segment_stay = 1'b0;
    segment_last = 1'b0;
    segment_next_word = plan_word + 6'd1;
    if (head_through) begin
      // A deletion runs past this word, and the words up to its last one carry nothing.
      segment_jump = head.start_word < plan_word || {1'b0, head.start_offset} <= plan_low;
      segment_ready = plan_readable && !segment_jump;
      segment_delete_low = {1'b0, head.start_offset};
      segment_delete_high = 6'd32;
      segment_next_word = head.last_word;
    end else if (head_touch) begin
      segment_ready = plan_readable && (next_mine || word_settled);
      if (next_here) begin
        segment_high = next.cut;
      end
      if (head.has_delete) begin
        segment_delete_low = (head.start_word == plan_word) ? {1'b0, head.start_offset} : 6'd0;
        segment_delete_high = head.split;
      end
      if (head.length != 6'd0) begin
        segment_split = head.split;
      end
      segment_length = head.length;
      segment_insert_end = head.insert_end;
      segment_pop = 1'b1;
      segment_stay = next_here;
      segment_last = plan_last_word && !next_here;
    end else begin
      segment_ready = plan_readable && (head_mine || word_settled);
      segment_last = plan_last_word;
    end
  end

  // halves
  logic segment_upper_only;
  logic segment_upper_empty;
  logic segment_two;

  assign segment_upper_only = plan_low == 6'd32;
  always_comb begin
    if (next_here) begin
      segment_upper_empty = head.fits_low && next.cut_within;
    end else if (plan_last_word) begin
      segment_upper_empty = head.fits_low && plan_view.last_bytes <= head.split;
    end else begin
      segment_upper_empty = head.fits_low && head.split[5];
    end
  end
  assign segment_two = segment_length != 6'd0 && !segment_upper_only && !segment_upper_empty;

  // issue
  logic plan_idle;
  logic issue_last;
  logic credit_ok;
  logic [3:0] credits_free;
  logic [1:0] credits_taken;
  logic issue_upper;
  logic issue_segment;
  logic issue;
  logic plan_jump;
  logic credit_return;
  logic word_taken;

  assign issue_last = plan_pending ? plan_pending_last : segment_last && !segment_two;
  assign issue_upper = plan_pending && credit_ok;
  assign plan_idle = plan_pending || plan_bubble || pop_pending;
  assign issue_segment = !plan_idle && segment_ready && credit_ok;
  assign issue = issue_upper || issue_segment;
  assign plan_jump = !plan_idle && head_through && segment_jump;
  assign queue_pop = issue_segment && segment_pop;
  assign text_done = (issue_segment && segment_pop && !segment_two) || issue_upper;

  // A message's last step holds a second credit for the word that its tail may spill into. The
  // credits that a step takes are charged to the counter one cycle later, and the check allows for
  // them meanwhile.
  assign credits_free = credits - {2'b00, credits_taken};
  assign credit_ok = credits_free >= 4'd2 || (credits_free == 4'd1 && !issue_last);

  assign plan_slot_next = plan_slot ^ plan_bubble;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      plan_slot <= 1'b0;
      plan_word <= 6'd0;
      plan_low <= 6'd0;
      plan_loaded <= 1'b0;
      plan_pending <= 1'b0;
      plan_pending_last <= 1'b0;
      plan_bubble <= 1'b0;
      credits <= 4'(EGRESS_WORDS);
      credits_taken <= 2'd0;
    end else begin
      credits <= credits_free + 4'(credit_return) + 4'(word_taken);
      credits_taken <= issue ? (issue_last ? 2'd2 : 2'd1) : 2'd0;
      plan_slot <= plan_slot_next;
      if (plan_bubble) begin
        plan_bubble <= 1'b0;
        plan_word <= 6'd0;
        plan_low <= 6'd0;
        plan_loaded <= 1'b0;
      end else if (issue_upper) begin
        plan_pending <= 1'b0;
        plan_bubble <= plan_pending_last;
      end else if (issue_segment) begin
        plan_loaded <= 1'b1;
        plan_pending <= segment_two;
        plan_pending_last <= segment_last;
        if (segment_last) begin
          plan_bubble <= !segment_two;
        end else if (segment_stay) begin
          plan_low <= segment_high;
        end else begin
          plan_word <= segment_next_word;
          plan_low <= 6'd0;
          plan_loaded <= 1'b0;
        end
      end else if (plan_jump) begin
        plan_word <= head.last_word;
        plan_low <= 6'd0;
        plan_loaded <= 1'b0;
      end
    end
  end

  // word reads and release
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_rd_valid <= 1'b0;
      word_rd_slot <= 1'b0;
      word_rd_index <= 6'd0;
      slot_release <= 1'b0;
      slot_release_slot <= 1'b0;
    end else begin
      word_rd_valid <= issue_segment && !plan_loaded;
      word_rd_slot <= plan_slot;
      word_rd_index <= plan_word;
      slot_release <= issue && issue_last;
      slot_release_slot <= plan_slot;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Step pipeline

  logic step_valid;
  logic step_half;
  logic step_read;
  logic step_last;
  logic step_error;
  logic [USER_W-1:0] step_user;
  logic [1:0] step_text;
  logic [5:0] step_low;
  logic [5:0] step_high;
  logic [5:0] step_delete_low;
  logic [5:0] step_delete_high;
  logic [5:0] step_split;
  logic [6:0] step_insert_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  // The step fields follow the planner in every cycle except that of an upper half, and only
  // step_valid says whether a step was issued.
  always_ff @(posedge core_clk) begin
    step_last <= issue_last;
    step_error <= plan_error;
    if (plan_pending) begin
      step_half <= 1'b1;
      step_read <= 1'b0;
    end else begin
      step_half <= segment_upper_only;
      step_read <= !plan_loaded;
      step_user <= plan_user;
      step_text <= head.text;
      step_low <= plan_low;
      step_high <= segment_high;
      step_delete_low <= segment_delete_low;
      step_delete_high <= segment_delete_high;
      step_split <= segment_split;
      step_insert_end <= segment_insert_end;
    end
  end

  // lane masks and drop counts, two cycles
  logic [31:0] lane_word;
  logic [31:0] lane_keep;
  logic [31:0][4:0] lane_drop;
  logic [5:0] step_bytes;

  hrw_lane_prefix u_prefix (
    .core_clk      (core_clk),
    .half          (step_half),
    .low           (step_low),
    .high          (step_high),
    .delete_low    (step_delete_low),
    .delete_high   (step_delete_high),
    .split         (step_split),
    .insert_end    (step_insert_end),
    .lane_word     (lane_word),
    .lane_keep     (lane_keep),
    .lane_drop     (lane_drop),
    .step_bytes    (step_bytes)
  );

  logic [1:0] pipe_valid;
  logic [1:0] pipe_read;
  logic [1:0] pipe_last;
  logic [1:0] pipe_error;
  logic [1:0][USER_W-1:0] pipe_user;
  logic [2:0][1:0] pipe_text;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pipe_valid <= 2'b00;
    end else begin
      pipe_valid <= {pipe_valid[0], step_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    pipe_read <= {pipe_read[0], step_read};
    pipe_last <= {pipe_last[0], step_last};
    pipe_error <= {pipe_error[0], step_error};
    pipe_user <= {pipe_user[0], step_user};
    pipe_text <= {pipe_text[1:0], step_text};
  end

  logic emit_valid;
  logic [DATA_W-1:0] emit_data;
  logic [5:0] emit_bytes;
  logic emit_last;
  logic emit_first;
  logic emit_error;
  logic [USER_W-1:0] emit_user;

  hrw_lane_xbar #(
    .USER_W (USER_W)
  ) u_xbar (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .step_valid    (pipe_valid[1]),
    .step_read     (pipe_read[1]),
    .step_last     (pipe_last[1]),
    .step_error    (pipe_error[1]),
    .step_user     (pipe_user[1]),
    .read_data     (word_rd_data),
    .lane_word     (lane_word),
    .lane_keep     (lane_keep),
    .lane_drop     (lane_drop),
    .step_bytes    (step_bytes),
    .insert_data   (queue_text[pipe_text[2]]),
    .emit_valid    (emit_valid),
    .emit_data     (emit_data),
    .emit_bytes    (emit_bytes),
    .emit_last     (emit_last),
    .emit_first    (emit_first),
    .emit_error    (emit_error),
    .emit_user     (emit_user),
    .credit_return (credit_return)
  );

  logic message_out;

  hrw_lane_egress #(
    .DEPTH  (EGRESS_WORDS - 1),
    .USER_W (USER_W)
  ) u_egress (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .emit_valid  (emit_valid),
    .emit_data   (emit_data),
    .emit_bytes  (emit_bytes),
    .emit_last   (emit_last),
    .emit_first  (emit_first),
    .emit_error  (emit_error),
    .emit_user   (emit_user),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .word_taken  (word_taken),
    .message_out (message_out)
  );

  // events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      edit_events <= '0;
    end else begin
      edit_events <= '0;
      edit_events[EV_MSG_OUT] <= message_out;
      edit_events[EV_DELETE] <= f1_consume && filter_apply && f1_kind == KIND_DELETE;
      edit_events[EV_REPLACE] <= f1_consume && filter_apply && f1_kind == KIND_REPLACE;
      edit_events[EV_INSERT] <= f1_consume && filter_apply && f1_kind == KIND_INSERT;
      edit_events[EV_DESC_ERROR] <= f1_consume && (filter_error || filter_flag);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Invariants

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(filter_push && !queue_room)) else $error("hrw_lane_edit: edit queue overflow");
      assert (!(queue_pop && queued == 3'd0)) else $error("hrw_lane_edit: pop of an empty edit queue");
      assert (credits_free + 4'(credit_return) + 4'(word_taken) <= 4'(EGRESS_WORDS))
        else $error("hrw_lane_edit: more credits than egress words");
      assert (lead != 2'd3) else $error("hrw_lane_edit: field stage ran three messages ahead");
      assert (!(slot_release && lead == 2'd0)) else $error("hrw_lane_edit: release before the fields ended");
      assert (!(head_mine && head.last_word < plan_word && !plan_idle))
        else $error("hrw_lane_edit: planner passed an edit");
      assert (!(issue_segment && issue_last && (segment_pop ? next_mine : head_mine)))
        else $error("hrw_lane_edit: message ended with edits left");
      assert (!(issue_upper && plan_pending_last && (pop_pending ? next_mine : head_mine)))
        else $error("hrw_lane_edit: message ended with edits left");
      assert (!(word_rd_valid && {1'b0, word_rd_index} >= slot_words[word_rd_slot]))
        else $error("hrw_lane_edit: read of a word not yet stored");
      assert (!(f1_consume && f1_first != filter_fresh)) else $error("hrw_lane_edit: field out of message order");
    end
  end

endmodule
