// Keep mask of one edit step and, for every lane, the number of dropped lanes below it.
// A step has 32 lanes. Below the split they carry word bytes in half 0 and inserted bytes in half 1,
// and the other way round above it. The drop counts come from a Kogge-Stone prefix sum that is
// registered after its second level.
module hrw_lane_prefix (
  input  logic core_clk,

  input  logic half,
  input  logic [5:0] low,
  input  logic [5:0] high,
  input  logic [5:0] delete_low,
  input  logic [5:0] delete_high,
  input  logic [5:0] split,
  input  logic [6:0] insert_end,

  output logic [31:0] lane_word,
  output logic [31:0] lane_keep,
  output logic [31:0][4:0] lane_drop,
  output logic [5:0] step_bytes
);

  // lane masks
  logic [6:0] insert_limit;
  logic [31:0] from_word;
  logic [31:0] keep;

  always_comb begin
    if (!half) begin
      insert_limit = insert_end;
    end else if (insert_end[6:5] != 2'b00) begin
      insert_limit = insert_end - 7'd32;
    end else begin
      insert_limit = 7'd0;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic in_range;
      logic in_delete;
      in_range = 6'(j) >= low && 6'(j) < high;
      in_delete = 6'(j) >= delete_low && 6'(j) < delete_high;
      from_word[j] = half ? 6'(j) >= split : 6'(j) < split;
      keep[j] = from_word[j] ? in_range && !in_delete : 7'(j) < insert_limit;
    end
  end

  // prefix levels 1 and 2
  logic [31:0][1:0] sum_2;
  logic [31:0][2:0] sum_4;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sum_2[i] = {1'b0, !keep[i]};
      if (i >= 1) begin
        sum_2[i] = sum_2[i] + {1'b0, !keep[i-1]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      sum_4[i] = {1'b0, sum_2[i]};
      if (i >= 2) begin
        sum_4[i] = sum_4[i] + {1'b0, sum_2[i-2]};
      end
    end
  end

  logic [31:0] word_mid;
  logic [31:0] keep_mid;
  logic [31:0][2:0] sum_4_mid;

  always_ff @(posedge core_clk) begin
    word_mid <= from_word;
    keep_mid <= keep;
    sum_4_mid <= sum_4;
  end

  // prefix levels 3 to 5
  logic [31:0][3:0] sum_8;
  logic [31:0][4:0] sum_16;
  logic [31:0][5:0] sum_32;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sum_8[i] = {1'b0, sum_4_mid[i]};
      if (i >= 4) begin
        sum_8[i] = sum_8[i] + {1'b0, sum_4_mid[i-4]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      sum_16[i] = {1'b0, sum_8[i]};
      if (i >= 8) begin
        sum_16[i] = sum_16[i] + {1'b0, sum_8[i-8]};
      end
    end
    for (int i = 0; i < 32; i++) begin
      sum_32[i] = {1'b0, sum_16[i]};
      if (i >= 16) begin
        sum_32[i] = sum_32[i] + {1'b0, sum_16[i-16]};
      end
    end
  end

  // Lane j moves down by the drops strictly below it, so it takes the inclusive sum of lane j-1.
  always_ff @(posedge core_clk) begin
    lane_word <= word_mid;
    lane_keep <= keep_mid;
    lane_drop[0] <= 5'd0;
    for (int j = 1; j < 32; j++) begin
      lane_drop[j] <= sum_32[j-1][4:0];
    end
    step_bytes <= 6'd32 - sum_32[31];
  end

endmodule
