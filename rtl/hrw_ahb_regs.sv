// AHB-Lite register block in hclk: table staging and command, status, and the steering and counter windows.
// Local registers answer from hclk flops; table commands, steering accesses and counter reads go to the core
// through a handshake and hold HREADYOUT low until it answers. Those accesses end at once with an ERROR
// response while the core is in reset or clearing its tables, and with an ERROR when a reset aborts them.
module hrw_ahb_regs import hrw_pkg::*; (
  input  logic                    hclk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    ahb_hsel,
  input  logic [AHB_ADDR_W-1:0]   ahb_haddr,
  // IDLE and BUSY differ only in bit 0, and neither is a transfer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,

  input  logic                    core_busy,
  input  logic [LANES-1:0]        steer_pending,

  output logic                    table_start,
  output logic [2:0]              table_op,
  output logic [KEY_W-1:0]        table_key,
  output logic [SROW_W-1:0]       table_row,
  // Each staging word is written on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  output logic [RULE_W-1:0]       table_rule,
  output logic [STRING_W-1:0]     table_string,
  /* verilator lint_on MULTIDRIVEN */
  input  logic                    table_busy,
  input  logic                    table_done,
  input  logic                    table_abort,
  input  logic [1:0]              table_status,
  input  logic [STRING_W-1:0]     table_rdata,

  output logic                    access_start,
  output logic                    access_write,
  output logic                    access_counter,
  output logic [4:0]              access_index,
  output logic [31:0]             access_wdata,
  input  logic                    access_done,
  input  logic                    access_abort,
  input  logic                    access_error,
  input  logic [31:0]             access_rdata
);

  // Word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_STATUS = 10'h001;
  localparam logic [9:0] A_TBL_CMD = 10'h004;
  localparam logic [9:0] A_TBL_ADDR = 10'h005;
  localparam logic [9:0] A_TBL_STATUS = 10'h006;
  localparam logic [9:0] A_TBL_RULE0 = 10'h008;
  localparam logic [9:0] A_TBL_RULE1 = 10'h009;
  localparam logic [9:0] A_TBL_STR0 = 10'h010;

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_ERROR,
    S_CMD_DATA,
    S_CMD_WAIT,
    S_ACCESS_DATA,
    S_ACCESS_WAIT
  } state_e;

  state_e state;

  // Address phase decode
  logic [9:0] word_address;
  logic       transfer;
  logic       is_id;
  logic       is_status;
  logic       is_command;
  logic       is_table_address;
  logic       is_table_status;
  logic       is_rule;
  logic       is_string;
  logic       is_read_data;
  logic       is_steer;
  logic       is_counter;
  logic       is_staging;
  logic       mapped;
  logic       read_only;
  logic       handshake;
  logic       bad_access;

  // Data phase
  logic       write_pending;
  logic [9:0] data_address;
  logic [31:0] read_value;

  // Last operation
  logic [1:0] last_status;
  logic [SROW_W-1:0] allocated_row;
  logic [STRING_W-1:0] read_data;

  assign word_address = ahb_haddr[AHB_ADDR_W-1:2];
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    is_id = word_address == A_ID;
    is_status = word_address == A_STATUS;
    is_command = word_address == A_TBL_CMD;
    is_table_address = word_address == A_TBL_ADDR;
    is_table_status = word_address == A_TBL_STATUS;
    is_rule = (word_address == A_TBL_RULE0) | (word_address == A_TBL_RULE1);
    is_string = word_address[9:3] == 7'h02;
    is_read_data = word_address[9:3] == 7'h03;
    is_steer = word_address[9:3] == 7'h08;
    is_counter = word_address[9:5] == 5'h04;

    is_staging = is_table_address | is_rule | is_string;
    mapped = is_id | is_status | is_command | is_staging | is_table_status | is_read_data | is_steer | is_counter;
    read_only = is_id | is_status | is_table_status | is_read_data | is_counter;
    handshake = (is_command & ahb_hwrite) | is_steer | is_counter;

    // Staging writes and commands while a table request is outstanding would change the word in flight
    bad_access = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | !mapped
               | (ahb_hwrite & read_only)
               | (handshake & core_busy)
               | (ahb_hwrite & (is_staging | is_command) & table_busy);
  end

  // Local read data
  always_comb begin
    read_value = '0;
    case (data_address[9:3])
      7'h00: begin
        case (data_address[2:0])
          3'd0: read_value = HRW_ID;
          3'd1: read_value = {24'd0, steer_pending, 2'd0, table_busy, !core_busy};
          3'd5: read_value = {10'd0, table_row, 6'd0, table_key};
          3'd6: read_value = {18'd0, allocated_row, 6'd0, last_status};
          default: read_value = '0;
        endcase
      end
      7'h01: begin
        if (data_address[2:0] == 3'd0) begin
          read_value = table_rule[31:0];
        end else if (data_address[2:0] == 3'd1) begin
          read_value = table_rule[63:32];
        end
      end
      7'h02: read_value = table_string[32 * data_address[2:0] +: 32];
      7'h03: read_value = read_data[32 * data_address[2:0] +: 32];
      default: read_value = '0;
    endcase
  end

  // Transfer control
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_pending <= 1'b0;
      table_start <= 1'b0;
      access_start <= 1'b0;
    end else begin
      table_start <= 1'b0;
      access_start <= 1'b0;
      case (state)
        S_IDLE: begin
          ahb_hresp <= 1'b0;
          write_pending <= 1'b0;
          if (transfer) begin
            if (bad_access) begin
              state <= S_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (handshake & ahb_hwrite) begin
              state <= is_command ? S_CMD_DATA : S_ACCESS_DATA;
              ahb_hreadyout <= 1'b0;
            end else if (handshake) begin
              state <= S_ACCESS_WAIT;
              ahb_hreadyout <= 1'b0;
              access_start <= 1'b1;
            end else if (ahb_hwrite) begin
              write_pending <= 1'b1;
            end else begin
              state <= S_READ;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        S_READ: begin
          state <= S_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        S_ERROR: begin
          state <= S_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        S_CMD_DATA: begin
          if (ahb_hwdata[2:0] > TBL_CLEAR) begin
            state <= S_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= S_CMD_WAIT;
            table_start <= 1'b1;
          end
        end

        S_CMD_WAIT: begin
          if (table_abort | (table_done & (table_status != TBL_OK))) begin
            state <= S_ERROR;
            ahb_hresp <= 1'b1;
          end else if (table_done) begin
            state <= S_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        S_ACCESS_DATA: begin
          state <= S_ACCESS_WAIT;
          access_start <= 1'b1;
        end

        S_ACCESS_WAIT: begin
          if (access_abort | (access_done & access_error)) begin
            state <= S_ERROR;
            ahb_hresp <= 1'b1;
          end else if (access_done) begin
            state <= S_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Data phase address and handshake word
  always_ff @(posedge hclk) begin
    if (state == S_IDLE && transfer) begin
      data_address <= word_address;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == S_IDLE && transfer && handshake) begin
      access_write <= ahb_hwrite;
      access_counter <= is_counter;
      access_index <= is_counter ? word_address[4:0] : {2'd0, word_address[2:0]};
    end
  end

  logic access_data_clk;

  hrw_clock_gate u_access_data_gate (
    .clk       (hclk),
    .enable    (state == S_ACCESS_DATA),
    .test_mode (test_mode),
    .gated_clk (access_data_clk)
  );

  always_ff @(posedge access_data_clk) begin
    access_wdata <= ahb_hwdata;
  end

  // The gates of the registers below also open while rst_n is low, so that their synchronous clear
  // still takes effect.

  // Read data
  logic read_clk;

  hrw_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (!rst_n || state == S_READ || (state == S_ACCESS_WAIT && access_done)),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == S_READ) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= access_rdata;
    end
  end

  // Staging registers and the command
  logic staging_write;

  assign staging_write = state == S_IDLE && write_pending;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      table_op <= '0;
    end else if (state == S_CMD_DATA) begin
      table_op <= ahb_hwdata[2:0];
    end
  end

  logic address_clk;

  hrw_clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (!rst_n || (staging_write && data_address == A_TBL_ADDR)),
    .test_mode (test_mode),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      table_key <= '0;
      table_row <= '0;
    end else begin
      table_key <= ahb_hwdata[KEY_W-1:0];
      table_row <= ahb_hwdata[16 +: SROW_W];
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_rule_word
    logic rule_clk;

    hrw_clock_gate u_gate (
      .clk       (hclk),
      .enable    (!rst_n || (staging_write && data_address == A_TBL_RULE0 + 10'(w))),
      .test_mode (test_mode),
      .gated_clk (rule_clk)
    );

    always_ff @(posedge rule_clk) begin
      if (!rst_n) begin
        table_rule[32 * w +: 32] <= '0;
      end else begin
        table_rule[32 * w +: 32] <= ahb_hwdata;
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_string_word
    logic string_clk;

    hrw_clock_gate u_gate (
      .clk       (hclk),
      .enable    (!rst_n || (staging_write && data_address == A_TBL_STR0 + 10'(w))),
      .test_mode (test_mode),
      .gated_clk (string_clk)
    );

    always_ff @(posedge string_clk) begin
      if (!rst_n) begin
        table_string[32 * w +: 32] <= '0;
      end else begin
        table_string[32 * w +: 32] <= ahb_hwdata;
      end
    end
  end

  // Results of the last operation
  logic result_done;
  logic read_data_clk;

  assign result_done = state == S_CMD_WAIT && table_done;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      last_status <= TBL_OK;
      allocated_row <= '0;
    end else if (result_done) begin
      last_status <= table_status;
      if (table_status == TBL_OK && table_op == TBL_WRITE_NEW) begin
        allocated_row <= table_rdata[SROW_W-1:0];
      end
    end
  end

  hrw_clock_gate u_read_data_gate (
    .clk       (hclk),
    .enable    (!rst_n || (result_done && table_status == TBL_OK
                           && (table_op == TBL_READ_RULE || table_op == TBL_READ_STRING))),
    .test_mode (test_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= table_rdata;
    end
  end

  // The word in flight never changes
  always_ff @(posedge hclk) begin
    if (rst_n) begin
      assert (!(table_busy && state == S_IDLE && write_pending))
        else $error("hrw_ahb_regs: staging register written while a table request is outstanding");
      assert (!(table_busy && state == S_CMD_DATA))
        else $error("hrw_ahb_regs: command written while a table request is outstanding");
      assert (!(table_done && state != S_CMD_WAIT))
        else $error("hrw_ahb_regs: table answer without a command");
      assert (!(access_done && state != S_ACCESS_WAIT))
        else $error("hrw_ahb_regs: register answer without an access");
    end
  end

endmodule
