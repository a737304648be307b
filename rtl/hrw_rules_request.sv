// Request intake for one lane port. A four-entry receive buffer takes every request and feeds one two-entry
// queue per bank, so a request that waits for a busy bank does not hold back later ones to other banks. The
// allocator sees the head of every bank queue, and the buffer head itself when its bank queue is empty, which
// lets an uncontended request be granted in the cycle after it arrives. The buffer head leaves whenever its
// bank queue is not full, granted or not, so only the queue valid flags wait for the grant.
module hrw_rules_request
  import hrw_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                rq_valid,
  input  logic [KEY_W-1:0]                    rq_key,
  input  logic [TAG_W-1:0]                    rq_tag,
  output logic                                rq_ready,
  input  logic                                hold_off,
  input  logic [BANKS-1:0]                    grant,
  output logic [BANKS-1:0]                    candidate,
  output logic [BANKS-1:0][TAG_W+KEY_W-1:0]   head,
  output logic [BANKS-1:0]                    fresh_bank
);

  localparam int LOOKUP_W = TAG_W + KEY_W;
  localparam int BANK_W = $clog2(BANKS);
  localparam int BUFFER_DEPTH = 4;

  logic [BANKS-1:0] arriving_bank;
  logic [BANK_W-1:0] arriving_index;

  logic buffer_push;
  logic buffer_pop;
  // The last entry's flag is not needed here, because ready is decided by the first three.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BUFFER_DEPTH-1:0] buffer_filled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic crowded_next;
  logic [BANKS+LOOKUP_W-1:0] buffer_head;
  logic [BANKS-1:0] buffer_bank;
  logic [LOOKUP_W-1:0] buffer_lookup;

  // each bank queue is two slots and a pointer to the older one
  logic [BANKS-1:0][1:0] slot_valid;
  logic [BANKS-1:0][1:0][LOOKUP_W-1:0] slot_lookup;
  logic [BANKS-1:0] older;
  logic [BANKS-1:0] queue_empty;
  logic [BANKS-1:0] queue_full;
  logic [BANKS-1:0] free_slot;
  logic [BANKS-1:0] enter;
  logic [BANKS-1:0] direct;
  logic [BANKS-1:0] commit;
  logic [BANKS-1:0] leave;

  logic fresh;

  // bank of the arriving key, kept one-hot in the buffer
  assign arriving_index = rq_key[BANK_W-1:0] ^ rq_key[FIELD_W +: BANK_W];

  always_comb begin
    arriving_bank = '0;
    arriving_bank[arriving_index] = 1'b1;
  end

  // receive buffer
  assign buffer_push = rq_valid;

  hrw_rules_fifo #(
    .DEPTH (BUFFER_DEPTH),
    .WIDTH (BANKS + LOOKUP_W)
  ) u_buffer (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (buffer_push),
    .push_data ({arriving_bank, rq_tag, rq_key}),
    .pop       (buffer_pop),
    .filled    (buffer_filled),
    .head      (buffer_head)
  );

  assign buffer_bank = buffer_head[LOOKUP_W +: BANKS] & {BANKS{buffer_filled[0]}};
  assign buffer_lookup = buffer_head[LOOKUP_W-1:0];

  // bank queue state
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_empty[b] = !slot_valid[b][0] && !slot_valid[b][1];
      queue_full[b] = slot_valid[b][0] && slot_valid[b][1];
      free_slot[b] = slot_valid[b][older[b]] ? !older[b] : older[b];
      candidate[b] = !queue_empty[b] || buffer_bank[b];
      head[b] = queue_empty[b] ? buffer_lookup : slot_lookup[b][older[b]];
    end
  end

  // moves
  // A full queue refuses the buffer head even in a cycle where its own head leaves, which keeps the grant off
  // the buffer and the slot data; the head then moves one cycle later.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enter[b] = buffer_bank[b] && !queue_full[b];
      direct[b] = grant[b] && queue_empty[b];
      commit[b] = enter[b] && !direct[b];
      leave[b] = grant[b] && !queue_empty[b];
    end
    buffer_pop = |enter;
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (enter[b]) begin
        slot_lookup[b][free_slot[b]] <= buffer_lookup;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      older <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (leave[b]) begin
          slot_valid[b][older[b]] <= 1'b0;
          older[b] <= !older[b];
        end
        if (commit[b]) begin
          slot_valid[b][free_slot[b]] <= 1'b1;
        end
      end
    end
  end

  // ready, registered
  // Ready drops while two or fewer entries are free, since two more requests can arrive before the lane sees it.
  always_comb begin
    if (buffer_push && !buffer_pop) begin
      crowded_next = buffer_filled[0];
    end else if (buffer_pop && !buffer_push) begin
      crowded_next = buffer_filled[2];
    end else begin
      crowded_next = buffer_filled[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rq_ready <= 1'b0;
      fresh <= 1'b0;
    end else begin
      rq_ready <= !crowded_next && !hold_off;
      fresh <= buffer_push && !crowded_next;
    end
  end

  // a head that arrived at the last edge and finds its bank queue empty
  assign fresh_bank = {BANKS{fresh}} & buffer_bank & queue_empty;

  // grant and queue checks
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert ((grant & ~candidate) == '0) else $error("hrw_rules_request: grant without a candidate");
      assert ((grant & (grant - 1'b1)) == '0) else $error("hrw_rules_request: more than one grant in a cycle");
      assert ((enter & queue_full) == '0) else $error("hrw_rules_request: bank queue pushed while full");
    end
  end

endmodule
