// One bank pair: rule RAM, string RAM and the lookup pipeline between them. The slot granted at one edge reads
// the rule RAM at the next, whose output word is compared with the key and gives the string row for the string
// RAM read one edge later. A table slot uses the same edges, so a rule write lands where a lookup in that slot
// would read the rule, and its string two edges later where that lookup would read the string.
module hrw_rules_bank
  import hrw_pkg::*;
#(
  parameter int REQUESTERS = LANES * RULE_LOOKUPS
) (
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic [REQUESTERS-1:0]       lookup_requester,
  input  logic [TAG_W-1:0]            lookup_tag,
  input  logic [KEY_W-1:0]            lookup_key,

  input  logic                        table_take,
  input  logic                        table_rule_write,
  input  logic                        table_rule_clear,
  input  logic                        table_rule_read,
  input  logic                        table_string_write,
  input  logic                        table_string_read,
  input  logic [7:0]                  table_rule_row,
  input  logic [SROW_W-1:0]           table_string_row,
  input  logic [RULE_W-1:0]           table_rule_data,
  input  logic [STRING_W-1:0]         table_string_data,

  output logic [REQUESTERS-1:0]       response_select,
  output logic [REQUESTERS-1:0]       string_select,
  output logic                        response_hit,
  output logic [TAG_W-1:0]            response_tag,
  output logic [RULE_W-1:0]           response_rule,
  output logic [STRING_W-1:0]         response_string
);

  logic lookup_valid;

  logic [REQUESTERS-1:0] granted_requester;
  logic [TAG_W-1:0] granted_tag;
  logic [KEY_W-1:0] granted_key;
  logic granted_take;
  logic granted_rule_write;
  logic granted_rule_clear;
  logic granted_rule_read;
  logic granted_string_write;
  logic granted_string_read;
  logic [7:0] granted_rule_row;
  logic [SROW_W-1:0] granted_string_row;

  logic rule_enable;
  logic [RULE_W-1:0] rule_write_data;
  logic [RULE_W-1:0] rule_word;

  logic [REQUESTERS-1:0] word_requester;
  logic [TAG_W-1:0] word_tag;
  logic [KEY_W-1:0] word_key;
  logic word_rule_read;
  logic word_string_write;
  logic word_string_read;
  logic [SROW_W-1:0] word_string_row;

  logic word_lookup;
  logic hit;
  logic [2:0] action;
  logic uses_string;
  logic string_enable;
  logic [SROW_W-1:0] string_address;

  assign lookup_valid = |lookup_requester;

  // grant edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      granted_requester <= '0;
      granted_take <= 1'b0;
      granted_rule_write <= 1'b0;
      granted_rule_read <= 1'b0;
      granted_string_write <= 1'b0;
      granted_string_read <= 1'b0;
    end else begin
      granted_requester <= lookup_requester;
      granted_take <= table_take;
      granted_rule_write <= table_take && table_rule_write;
      granted_rule_read <= table_take && table_rule_read;
      granted_string_write <= table_take && table_string_write;
      granted_string_read <= table_take && table_string_read;
    end
  end

  always_ff @(posedge core_clk) begin
    granted_tag <= lookup_tag;
    granted_key <= lookup_key;
    granted_rule_row <= table_take ? table_rule_row : lookup_key[KEY_W-1 -: 8];
    granted_rule_clear <= table_rule_clear;
    granted_string_row <= table_string_row;
  end

  // rule RAM, its output is the rule word
  // The table operands hold still until the operation is done, so only the clear needs its own flag here.
  assign rule_enable = granted_take || (|granted_requester);
  assign rule_write_data = granted_rule_clear ? '0 : table_rule_data;

  hrw_sram_256x64 u_rule_ram (
    .clk        (core_clk),
    .enable     (rule_enable),
    .write      (granted_rule_write),
    .address    (granted_rule_row),
    .write_data (rule_write_data),
    .read_data  (rule_word)
  );

  // rule word edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_requester <= '0;
      word_rule_read <= 1'b0;
      word_string_write <= 1'b0;
      word_string_read <= 1'b0;
    end else begin
      word_requester <= granted_requester;
      word_rule_read <= granted_rule_read;
      word_string_write <= granted_string_write;
      word_string_read <= granted_string_read;
    end
  end

  always_ff @(posedge core_clk) begin
    word_tag <= granted_tag;
    word_key <= granted_key;
    word_string_row <= granted_string_row;
  end

  // tag compare and string row
  // The string RAM is read only for a hit whose action carries a string, so a row that was never written is
  // never read.
  assign word_lookup = |word_requester;
  assign action = rule_word[R_ACTION_LSB +: 3];
  assign hit = word_lookup && rule_word[R_VALID] && (rule_word[R_KEY_LSB +: KEY_W] == word_key);
  assign uses_string = (action == ACT_REPLACE) || (action == ACT_INSERT_BEFORE) || (action == ACT_INSERT_AFTER);

  assign string_enable = (hit && uses_string) || word_string_write || word_string_read;
  assign string_address = word_lookup ? rule_word[R_SROW_LSB +: SROW_W] : word_string_row;

  hrw_sram_64x256 u_string_ram (
    .clk        (core_clk),
    .enable     (string_enable),
    .write      (word_string_write),
    .address    (string_address),
    .write_data (table_string_data),
    .read_data  (response_string)
  );

  // compare edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_select <= '0;
      string_select <= '0;
    end else begin
      response_select <= word_requester;
      string_select <= word_requester & {REQUESTERS{hit && uses_string}};
    end
  end

  always_ff @(posedge core_clk) begin
    response_hit <= hit;
    response_tag <= word_tag;
    response_rule <= (hit || word_rule_read) ? rule_word : '0;
  end

  // slot checks
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(table_take && lookup_valid)) else $error("hrw_rules_bank: lookup granted in a table slot");
      assert ((lookup_requester & (lookup_requester - 1'b1)) == '0) else $error("hrw_rules_bank: two lookups in one slot");
      assert (!(word_lookup && (word_string_write || word_string_read)))
        else $error("hrw_rules_bank: string RAM claimed twice");
    end
  end

endmodule
