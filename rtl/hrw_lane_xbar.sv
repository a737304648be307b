// Byte crossbar of the edit: packs the kept lanes of a step and adds them to the output window.
// The compaction moves every kept lane down by its drop count in stages of 1, 2, 4, 8 and 16 lanes;
// the counts never decrease from lane to lane, so no two lanes meet, and the stage selects are
// worked out a cycle ahead while the word is captured. The packed step is rotated by the running
// offset, and the lower window word leaves when it is full or the message ends, the bytes that
// spill past it becoming the new lower word. Lanes past a step's bytes are zero, so a last word
// leaves with zeros outside its TKEEP.
module hrw_lane_xbar import hrw_pkg::*; #(
  parameter int USER_W = 22
) (
  input  logic core_clk,
  input  logic rst_n,

  // step with its word arriving
  input  logic step_valid,
  input  logic step_read,
  input  logic step_last,
  input  logic step_error,
  input  logic [USER_W-1:0] step_user,
  input  logic [DATA_W-1:0] read_data,
  input  logic [31:0] lane_word,
  input  logic [31:0] lane_keep,
  input  logic [31:0][4:0] lane_drop,
  input  logic [5:0] step_bytes,

  // inserted text of the step one cycle later
  input  logic [DATA_W-1:0] insert_data,

  // window output
  output logic emit_valid,
  output logic [DATA_W-1:0] emit_data,
  output logic [5:0] emit_bytes,
  output logic emit_last,
  output logic emit_first,
  output logic emit_error,
  output logic [USER_W-1:0] emit_user,
  output logic credit_return
);

  // stage selects
  logic [5:0][31:0][4:0] route_drop;
  logic [5:0][31:0] route_valid;
  logic [4:0][31:0] take;

  assign route_drop[0] = lane_drop;
  assign route_valid[0] = lane_keep;

  for (genvar k = 0; k < 5; k++) begin : g_route
    for (genvar j = 0; j < 32; j++) begin : g_lane
      if (j + (1 << k) < 32) begin : g_reach
        assign take[k][j] = route_valid[k][j + (1 << k)] && route_drop[k][j + (1 << k)][k];
        assign route_drop[k+1][j] = take[k][j] ? route_drop[k][j + (1 << k)] : route_drop[k][j];
      end else begin : g_edge
        assign take[k][j] = 1'b0;
        assign route_drop[k+1][j] = route_drop[k][j];
      end
      assign route_valid[k+1][j] = take[k][j] || (route_valid[k][j] && !route_drop[k][j][k]);
    end
  end

  // control stage register; the word register also holds the word for later steps on it
  logic select_valid;
  logic select_last;
  logic select_error;
  logic [USER_W-1:0] select_user;
  logic [4:0][31:0] select_take;
  logic [31:0] select_word;
  logic [31:0] select_keep;
  logic [5:0] select_bytes;
  logic [DATA_W-1:0] word_hold;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= step_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    select_last <= step_last;
    select_error <= step_error;
    select_user <= step_user;
    select_take <= take;
    select_word <= lane_word;
    select_keep <= route_valid[5];
    select_bytes <= step_bytes;
    if (step_valid && step_read) begin
      word_hold <= read_data;
    end
  end

  // compaction
  logic [5:0][31:0][7:0] stage_data;

  for (genvar j = 0; j < 32; j++) begin : g_source
    assign stage_data[0][j] = select_word[j] ? word_hold[8*j +: 8] : insert_data[8*j +: 8];
  end

  for (genvar k = 0; k < 5; k++) begin : g_compact
    for (genvar j = 0; j < 32; j++) begin : g_lane
      if (j + (1 << k) < 32) begin : g_reach
        assign stage_data[k+1][j] = select_take[k][j] ? stage_data[k][j + (1 << k)] : stage_data[k][j];
      end else begin : g_edge
        assign stage_data[k+1][j] = stage_data[k][j];
      end
    end
  end

  // packed step register
  logic packed_valid;
  logic packed_last;
  logic packed_error;
  logic [USER_W-1:0] packed_user;
  logic [31:0][7:0] packed_data;
  logic [5:0] packed_bytes;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    packed_last <= select_last;
    packed_error <= select_error;
    packed_user <= select_user;
    for (int j = 0; j < 32; j++) begin
      packed_data[j] <= select_keep[j] ? stage_data[5][j] : 8'h00;
    end
    packed_bytes <= select_bytes;
  end

  // Offset loop. The rotation has its own copy of the offset so that the adder and the window
  // merge do not share the 256-load select nets.
  logic [4:0] offset;
  logic [4:0] offset_select;
  logic flush;
  logic [5:0] flush_bytes;
  logic [31:0] below_flush;
  logic held;
  logic started;
  logic held_error;
  logic [USER_W-1:0] held_user;
  logic [31:0][7:0] window;

  logic [5:0] offset_sum;
  logic word_full;
  logic exact_full;
  logic hold;
  logic hold_again;
  logic overflow;
  logic [5:0][31:0][7:0] rotate_level;
  logic [31:0][7:0] rotated;
  logic [31:0] below_offset;
  logic [31:0][7:0] merged;
  logic [4:0] offset_next;

  assign offset_sum = {1'b0, offset} + packed_bytes;
  assign word_full = offset_sum[5];
  assign exact_full = offset_sum == 6'd32;
  assign overflow = offset_sum > 6'd32;

  // A word that fills exactly is held back until a step brings bytes or ends the message, because
  // steps without bytes (deleted fields) may follow it and the last of them must send it with TLAST.
  assign hold = packed_valid && exact_full && !packed_last;
  assign hold_again = packed_valid && held && packed_bytes == 6'd0 && !packed_last;

  assign rotate_level[0] = packed_data;

  for (genvar b = 0; b < 5; b++) begin : g_rotate
    for (genvar j = 0; j < 32; j++) begin : g_lane
      assign rotate_level[b+1][j] = offset_select[b] ? rotate_level[b][(j - (1 << b)) & 31] : rotate_level[b][j];
    end
  end

  assign rotated = rotate_level[5];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      below_offset[j] = 5'(j) < offset;
      below_flush[j] = 6'(j) < flush_bytes;
      merged[j] = below_offset[j] ? window[j] : rotated[j];
    end
  end

  // window output
  always_comb begin
    emit_valid = 1'b0;
    emit_data = merged;
    emit_bytes = word_full ? 6'd32 : offset_sum;
    emit_last = 1'b0;
    emit_first = !started;
    emit_error = 1'b0;
    emit_user = packed_user;
    credit_return = 1'b0;
    if (flush) begin
      emit_valid = 1'b1;
      for (int j = 0; j < 32; j++) begin
        emit_data[8*j +: 8] = below_flush[j] ? window[j] : 8'h00;
      end
      emit_bytes = flush_bytes;
      emit_last = 1'b1;
      emit_error = held_error;
      emit_user = held_user;
    end else if (hold_again) begin
      credit_return = 1'b1;
    end else if (packed_valid && held) begin
      // The held word leaves on this step's credit; the step's own bytes start a new word.
      emit_valid = 1'b1;
      emit_data = window;
      emit_bytes = 6'd32;
      emit_last = packed_last && packed_bytes == 6'd0;
      emit_error = packed_last && packed_bytes == 6'd0 && packed_error;
      credit_return = packed_last && packed_bytes == 6'd0;
    end else if (packed_valid) begin
      emit_valid = (word_full && !hold) || packed_last;
      emit_last = packed_last && !overflow;
      emit_error = packed_last && !overflow && packed_error;
      credit_return = packed_last ? !overflow : !(word_full && !hold);
    end
  end

  // A last step that overflows leaves its tail in the window, and the cycle after it, which the
  // planner keeps empty, sends the tail out.
  always_comb begin
    offset_next = offset;
    if (flush) begin
      offset_next = 5'd0;
    end else if (packed_valid) begin
      offset_next = (packed_last && !word_full) ? 5'd0 : offset_sum[4:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
      offset_select <= 5'd0;
      flush <= 1'b0;
      held <= 1'b0;
      started <= 1'b0;
    end else begin
      offset <= offset_next;
      offset_select <= offset_next;
      flush <= !flush && packed_valid && packed_last && (overflow || (held && packed_bytes != 6'd0));
      if (flush) begin
        held <= 1'b0;
      end else if (packed_valid) begin
        held <= hold || hold_again;
      end
      if (emit_valid) begin
        started <= !emit_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (packed_valid && !hold_again) begin
      held_error <= packed_error;
      held_user <= packed_user;
      flush_bytes <= overflow ? {1'b0, offset_sum[4:0]} : packed_bytes;
      for (int j = 0; j < 32; j++) begin
        if ((word_full && !hold) || !below_offset[j]) begin
          window[j] <= rotated[j];
        end
      end
    end
  end

  // window invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(flush && packed_valid)) else $error("hrw_lane_xbar: step arrived during a window flush");
      assert (!packed_valid || packed_bytes <= 6'd32) else $error("hrw_lane_xbar: step wider than a word");
      assert (!(flush && flush_bytes == 6'd0)) else $error("hrw_lane_xbar: flush of an empty window");
      assert (!(held && packed_valid && offset != 5'd0)) else $error("hrw_lane_xbar: held word with a partial window");
    end
  end

endmodule
