// Flow steering for one side: two ingress ports onto the side's two lanes.
// A port starts a message when its word and descriptor heads are both first-marked with equal message numbers;
// its table entry (indexed by flow hash[5:0]) picks its own lane or the other one, and the lane is granted for
// the whole message, alternating between the ports when both wait. A table write waits as pending until its port
// is between messages and every message the port sent has left egress, so no flow is ever reordered.
module hrw_steer import hrw_pkg::*; #(
  parameter int FIRST_PORT = 0
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [1:0]                   head_hdr_valid,
  input  logic [1:0][DATA_W-1:0]       head_hdr_tdata,
  input  logic [1:0][KEEP_W-1:0]       head_hdr_tkeep,
  input  logic [1:0]                   head_hdr_tlast,
  input  logic [1:0][HDR_USER_W-1:0]   head_hdr_tuser,
  input  logic [1:0]                   head_hdr_other_lane,
  output logic [1:0]                   head_hdr_pop,
  input  logic [1:0]                   head_desc_valid,
  input  logic [1:0][DESC_W-1:0]       head_desc_data,
  output logic [1:0]                   head_desc_pop,
  output logic [1:0][63:0]             steer_table,

  output logic [1:0]                   lane_hdr_tvalid,
  // Each lane's input registers are written on their own gated clocks.
  /* verilator lint_off MULTIDRIVEN */
  output logic [1:0][DATA_W-1:0]       lane_hdr_tdata,
  output logic [1:0][KEEP_W-1:0]       lane_hdr_tkeep,
  output logic [1:0]                   lane_hdr_tlast,
  output logic [1:0][LANE_USER_W-1:0]  lane_hdr_tuser,
  /* verilator lint_on MULTIDRIVEN */
  input  logic [1:0]                   lane_hdr_tready,
  output logic [1:0]                   lane_desc_valid,
  /* verilator lint_off MULTIDRIVEN */
  output logic [1:0][DESC_W-1:0]       lane_desc_data,
  /* verilator lint_on MULTIDRIVEN */
  input  logic [1:0]                   lane_desc_ready,

  input  logic [1:0]                   egress_done,
  input  logic [1:0][1:0]              egress_port,

  input  logic                         config_write,
  input  logic                         config_port,
  input  logic                         config_half,
  input  logic [31:0]                  config_data,
  output logic [1:0][1:0][31:0]        config_rdata,
  output logic [1:0]                   update_pending
);

  localparam int COUNT_W = 6;

  // Port state
  logic [1:0] word_active;
  logic [1:0] desc_active;
  logic [1:0] port_lane;
  logic [1:0][1:0][COUNT_W-1:0] outstanding;
  logic [1:0][1:0][COUNT_W-1:0] outstanding_next;
  logic [1:0][1:0] message_left;
  logic [1:0] drained;
  logic [1:0] pending;
  logic [1:0] pending_status;
  logic [1:0] pending_half;
  // Each port's pending half is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][31:0] pending_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0][63:0] applied;
  logic [1:0][63:0] table_next;
  logic [1:0] just_applied;

  // Table writes
  logic             write_q;
  logic             write_port_q;
  logic             write_half_q;
  logic [31:0]      write_data_q;
  logic [1:0]       pending_before;
  logic [1:0]       store;

  // Lane state
  logic [1:0] last_granted;
  logic [1:0] lane_hdr_ready_seen;
  logic [1:0] lane_desc_ready_seen;

  // Head fields and message starts
  logic [1:0] hdr_first;
  logic [1:0][1:0] hdr_number;
  logic [1:0] desc_first;
  logic [1:0] desc_last;
  logic [1:0][1:0] desc_number;
  logic [1:0] target;
  logic [1:0] idle;
  logic [1:0] heads_first;
  logic [1:0] numbers_match;
  logic [1:0] words_behind;
  logic [1:0] start_ready;
  logic [1:0] hdr_drop;
  logic [1:0] desc_drop;

  // Grants and routing
  logic [1:0] lane_busy;
  logic [1:0][1:0] want;
  logic [1:0][1:0] grant;
  logic [1:0] granted;
  logic [1:0] word_on;
  logic [1:0] desc_on;
  logic [1:0] lane_of;
  logic [1:0] hdr_source;
  logic [1:0] desc_source;
  logic [1:0] hdr_offer;
  logic [1:0] desc_offer;
  logic [1:0] hdr_load;
  logic [1:0] desc_load;
  logic [1:0] hdr_move;
  logic [1:0] desc_move;
  logic [1:0] apply;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hdr_first[i] = head_hdr_tuser[i][HU_FIRST];
      hdr_number[i] = head_hdr_tuser[i][HU_MSGNUM_LSB +: 2];
      desc_first[i] = head_desc_data[i][D_FIRST];
      desc_last[i] = head_desc_data[i][D_LAST];
      desc_number[i] = head_desc_data[i][D_MSGNUM_LSB +: 2];
      target[i] = head_hdr_other_lane[i] ^ i[0];

      idle[i] = !word_active[i] & !desc_active[i];
      heads_first[i] = head_hdr_valid[i] & hdr_first[i] & head_desc_valid[i] & desc_first[i];
      numbers_match[i] = hdr_number[i] == desc_number[i];
      words_behind[i] = desc_number[i] == hdr_number[i] + 2'd1;
      start_ready[i] = idle[i] & heads_first[i] & numbers_match[i] & !pending[i] & !just_applied[i];

      // Between messages a stream is dropped to its next first mark; of two first-marked heads with different
      // message numbers, the one that is behind is dropped as well.
      hdr_drop[i] = !word_active[i] & head_hdr_valid[i]
                  & (!hdr_first[i] | (idle[i] & heads_first[i] & !numbers_match[i] & words_behind[i]));
      desc_drop[i] = !desc_active[i] & head_desc_valid[i]
                   & (!desc_first[i] | (idle[i] & heads_first[i] & !numbers_match[i] & !words_behind[i]));
    end
  end

  // Lane arbitration
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_busy[l] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if ((word_active[i] | desc_active[i]) & (port_lane[i] == l[0])) begin
          lane_busy[l] = 1'b1;
        end
        want[l][i] = start_ready[i] & (target[i] == l[0]);
      end
      grant[l] = 2'b00;
      if (!lane_busy[l]) begin
        if (want[l][0] & want[l][1]) begin
          grant[l][0] = last_granted[l];
          grant[l][1] = !last_granted[l];
        end else begin
          grant[l] = want[l];
        end
      end
    end
  end

  // Routing of the granted messages
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      granted[i] = grant[0][i] | grant[1][i];
      word_on[i] = word_active[i] | granted[i];
      desc_on[i] = desc_active[i] | granted[i];
      lane_of[i] = granted[i] ? target[i] : port_lane[i];
    end

    for (int l = 0; l < 2; l++) begin
      hdr_source[l] = word_on[1] & (lane_of[1] == l[0]);
      desc_source[l] = desc_on[1] & (lane_of[1] == l[0]);
      hdr_offer[l] = 1'b0;
      desc_offer[l] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if (word_on[i] & (lane_of[i] == l[0]) & head_hdr_valid[i]) begin
          hdr_offer[l] = 1'b1;
        end
        if (desc_on[i] & (lane_of[i] == l[0]) & head_desc_valid[i]) begin
          desc_offer[l] = 1'b1;
        end
      end
      hdr_load[l] = hdr_offer[l] & lane_hdr_ready_seen[l];
      desc_load[l] = desc_offer[l] & lane_desc_ready_seen[l];
    end

    for (int i = 0; i < 2; i++) begin
      hdr_move[i] = word_on[i] & head_hdr_valid[i] & lane_hdr_ready_seen[lane_of[i]];
      desc_move[i] = desc_on[i] & head_desc_valid[i] & lane_desc_ready_seen[lane_of[i]];
      head_hdr_pop[i] = hdr_move[i] | hdr_drop[i];
      head_desc_pop[i] = desc_move[i] | desc_drop[i];
    end
  end

  // Message state per port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_active <= '0;
      desc_active <= '0;
      port_lane <= '0;
      last_granted <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        word_active[i] <= word_on[i] & !(hdr_move[i] & head_hdr_tlast[i]);
        desc_active[i] <= desc_on[i] & !(desc_move[i] & desc_last[i]);
        if (granted[i]) begin
          port_lane[i] <= target[i];
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (grant[l][1]) begin
          last_granted[l] <= 1'b1;
        end else if (grant[l][0]) begin
          last_granted[l] <= 1'b0;
        end
      end
    end
  end

  // Lane input registers. The lane takes every valid cycle into its receive buffer, so an item is offered for
  // one cycle and only while the captured ready is high. Ready then acts after three edges, which the two
  // entries that the buffer keeps free absorb.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_hdr_ready_seen <= '0;
      lane_desc_ready_seen <= '0;
      lane_hdr_tvalid <= '0;
      lane_desc_valid <= '0;
    end else begin
      lane_hdr_ready_seen <= lane_hdr_tready;
      lane_desc_ready_seen <= lane_desc_ready;
      lane_hdr_tvalid <= hdr_load;
      lane_desc_valid <= desc_load;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_input
    logic hdr_clk;
    logic desc_clk;

    hrw_clock_gate u_hdr_gate (
      .clk       (core_clk),
      .enable    (hdr_load[l]),
      .test_mode (test_mode),
      .gated_clk (hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
      lane_hdr_tdata[l] <= head_hdr_tdata[hdr_source[l]];
      lane_hdr_tkeep[l] <= head_hdr_tkeep[hdr_source[l]];
      lane_hdr_tlast[l] <= head_hdr_tlast[hdr_source[l]];
      lane_hdr_tuser[l] <= {2'(FIRST_PORT) + {1'b0, hdr_source[l]}, head_hdr_tuser[hdr_source[l]]};
    end

    hrw_clock_gate u_desc_gate (
      .clk       (core_clk),
      .enable    (desc_load[l]),
      .test_mode (test_mode),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      lane_desc_data[l] <= head_desc_data[desc_source[l]];
    end
  end

  // Messages sent and not yet out of egress, per port and lane. Whether both counts of a port are zero is
  // registered beside them, which keeps the compare off the path from the counts to the table update.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int l = 0; l < 2; l++) begin
        message_left[i][l] = egress_done[l] & (egress_port[l] == 2'(FIRST_PORT + i));
        outstanding_next[i][l] = outstanding[i][l];
        if (grant[l][i] & !message_left[i][l]) begin
          outstanding_next[i][l] = outstanding[i][l] + 1'b1;
        end else if (!grant[l][i] & message_left[i][l]) begin
          outstanding_next[i][l] = outstanding[i][l] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      drained <= '1;
    end else begin
      outstanding <= outstanding_next;
      for (int i = 0; i < 2; i++) begin
        drained[i] <= (outstanding_next[i][0] == '0) & (outstanding_next[i][1] == '0);
      end
    end
  end

  // Table writes arrive from the register block in the north strip and are registered here first, which gives the
  // long wires a cycle of their own. The register block has already answered the write from pending as it was in
  // the write's cycle, so the write is stored only if pending was clear then. It cannot have been set since,
  // because a second write follows a whole handshake later.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      pending_before <= '0;
    end else begin
      write_q <= config_write;
      pending_before <= pending;
    end
  end

  always_ff @(posedge core_clk) begin
    write_port_q <= config_port;
    write_half_q <= config_half;
  end

  logic write_clk;

  hrw_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (config_write),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= config_data;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      store[i] = write_q & (write_port_q == i[0]) & !pending_before[i];
    end
  end

  // Table updates
  // The ingress buffers look up the registered table, so a port starts no message in the cycle after its table
  // changed, while the lookup of its held head catches up.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      apply[i] = pending[i] & idle[i] & drained[i];
      table_next[i] = applied[i];
      if (apply[i]) begin
        if (pending_half[i]) begin
          table_next[i][63:32] = pending_data[i];
        end else begin
          table_next[i][31:0] = pending_data[i];
        end
      end
    end
  end

  assign steer_table = applied;

  // pending_status is a copy of pending for the register block in the north strip, so that its long wire is
  // not a load on the grant logic.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      applied <= '0;
      just_applied <= '0;
      pending <= '0;
      pending_status <= '0;
      pending_half <= '0;
    end else begin
      applied <= table_next;
      just_applied <= apply;
      for (int i = 0; i < 2; i++) begin
        if (apply[i]) begin
          pending[i] <= 1'b0;
          pending_status[i] <= 1'b0;
        end else if (store[i]) begin
          pending[i] <= 1'b1;
          pending_status[i] <= 1'b1;
          pending_half[i] <= write_half_q;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pending_data
    logic pending_clk;

    hrw_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (store[i]),
      .test_mode (test_mode),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_data[i] <= write_data_q;
    end
  end

  // The stored table reads back with a pending half in place of the applied one. Every port and half is offered
  // here and the access picks one in the north strip, so a read does not travel to the side strip and back.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int h = 0; h < 2; h++) begin
        if (pending[i] & (pending_half[i] == h[0])) begin
          config_rdata[i][h] = pending_data[i];
        end else begin
          config_rdata[i][h] = applied[i][32 * h +: 32];
        end
      end
    end
  end

  assign update_pending = pending_status;

  // Invariants
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!((word_active[0] | desc_active[0]) & (word_active[1] | desc_active[1]) & (port_lane[0] == port_lane[1])))
        else $error("hrw_steer: two ports hold one lane");
      for (int i = 0; i < 2; i++) begin
        for (int l = 0; l < 2; l++) begin
          assert (!(grant[l][i] & (outstanding[i][l] == '1)))
            else $error("hrw_steer: outstanding message count overflow");
          assert (!(!grant[l][i] & message_left[i][l] & (outstanding[i][l] == '0)))
            else $error("hrw_steer: message left egress that was never sent");
        end
        assert (!(apply[i] & granted[i]))
          else $error("hrw_steer: table applied while a message starts");
        assert (!(store[i] & pending[i]))
          else $error("hrw_steer: table write stored while an update is pending");
      end
    end
  end

endmodule
