// Directed case typed in from a published multi-match classification example.
package tcam_example_pkg;

  // The three-rule example of "Efficient Multi-match Packet Classification with
  // TCAM" (sections "Example", "Remove Negation" and the table of TCAM entries
  // after negation removal), typed in and mapped onto the engine's key.
  //
  // Each header is one byte, sent as a stream of its own that starts in the
  // classifier state 0x000 (key bits 19:8). With the identity class map of
  // profile 0 the byte is the class, which is key bits 7:0. The rules' next
  // states are left to the bench. The byte's fields:
  //
  //   bit 7     protocol: 1 tcp
  //   bits 6:5  source address: 11 $SQL_SERVER, 10 other $HOME_NET hosts,
  //             0x outside ($EXTERNAL_NET = !$HOME_NET)
  //   bits 4:3  source port: 01 is 1433, 10 is 119, 00 and 11 are others
  //   bits 2:1  destination address: 1x $HOME_NET, 0x outside
  //   bit 0     destination port: 1 is 139
  //
  // Original rules, match-list bit r-1 for rule r:
  //   1  tcp $SQL_SERVER  1433 $EXTERNAL_NET any
  //   2  tcp $EXTERNAL_NET 119 $HOME_NET     any
  //   3  tcp any          any  any           139
  //
  // The document prints source port 1443 in two rows of its tables where rule 1
  // says 1433; the rows are read as 1433.

  import dfa_model_pkg::*;

  localparam bit [11:0] STATE = 12'h000;

  typedef struct {
    string      pattern;  // class bits 7 to 0, x for don't care
    bit         separator;
    bit [127:0] list;
  } table_row_t;

  // TCAM entries after negation removal, in the document's order
  localparam int ROWS = 7;

  function automatic table_row_t row(int number);
    table_row_t entry;
    case (number)
      0: entry = '{"1 1x xx 1x 1", 1'b0, 128'b100};   // tcp $HOME_NET any $HOME_NET 139: 3
      1: entry = '{"x 1x xx 1x x", 1'b1, 128'b0};     // any $HOME_NET any $HOME_NET any
      2: entry = '{"1 11 01 xx 1", 1'b0, 128'b101};   // tcp $SQL_SERVER 1433 any 139: 1, 3
      3: entry = '{"1 11 01 xx x", 1'b0, 128'b001};   // tcp $SQL_SERVER 1433 any any: 1
      4: entry = '{"1 xx 10 1x 1", 1'b0, 128'b110};   // tcp any 119 $HOME_NET 139: 2, 3
      5: entry = '{"1 xx 10 1x x", 1'b0, 128'b010};   // tcp any 119 $HOME_NET any: 2
      default: entry = '{"1 xx xx xx 1", 1'b0, 128'b100};  // tcp any any any 139: 3
    endcase
    return entry;
  endfunction

  function automatic void ternary(string text, output bit [7:0] value, output bit [7:0] mask);
    int bit_index = 7;
    value = '0;
    mask = '0;
    for (int c = 0; c < text.len(); c++) begin
      if (text[c] == "0" || text[c] == "1") begin
        mask[bit_index] = 1'b1;
        value[bit_index] = (text[c] == "1");
        bit_index--;
      end else if (text[c] == "x") begin
        bit_index--;
      end
    end
  endfunction

  function automatic ternary_rule make_rule(string pattern, bit [1:0] flags, int number);
    bit [7:0] value, mask;
    ternary_rule rule;
    ternary(pattern, value, mask);
    rule = new({STATE, value}, {12'hFFF, mask}, STATE, 1'b1, flags, 128'd1 << (number - 1));
    return rule;
  endfunction

  // The rules go to the builder in the document's order. Flags carry the
  // rule number, so a result shows which original rule won.
  function automatic void add_rules(rule_builder builder);
    ternary_rule rule;
    bit [7:0] value, mask;

    rule = make_rule("1 11 01 xx x", 2'd1, 1);
    ternary("x xx xx 1x x", value, mask);
    rule.add_negation({STATE, value}, {12'hFFF, mask});
    builder.add_rule(STATE, rule);

    rule = make_rule("1 xx 10 1x x", 2'd2, 2);
    ternary("x 1x xx xx x", value, mask);
    rule.add_negation({STATE, value}, {12'hFFF, mask});
    builder.add_rule(STATE, rule);

    rule = make_rule("1 xx xx xx 1", 2'd3, 3);
    builder.add_rule(STATE, rule);
  endfunction

  // The builder's first-match order must be the document's table.
  function automatic string check_order(rule_builder builder);
    if (builder.order[STATE].size() != ROWS)
      return $sformatf("%0d entries, the document lists %0d", builder.order[STATE].size(), ROWS);
    for (int r = 0; r < ROWS; r++) begin
      table_row_t expected = row(r);
      rule_entry entry = builder.order[STATE][r];
      bit [7:0] value, mask;
      ternary(expected.pattern, value, mask);
      if (entry.mask != {12'hFFF, mask} || entry.value != {STATE, value & mask})
        return $sformatf("entry %0d covers %05h/%05h, the document has %s", r + 1, entry.value, entry.mask, expected.pattern);
      if (entry.separator != expected.separator)
        return $sformatf("entry %0d separator %0b, the document has %0b", r + 1, entry.separator, expected.separator);
      if (!entry.separator && entry.list != expected.list)
        return $sformatf("entry %0d lists %0h, the document has %0h", r + 1, entry.list, expected.list);
    end
    return "";
  endfunction

  // Matched list of one header straight from the original rules.
  function automatic bit [127:0] matched(bit [7:0] header);
    bit tcp = header[7];
    bit source_home = header[6];
    bit source_sql = header[6:5] == 2'b11;
    bit port_1433 = header[4:3] == 2'b01;
    bit port_119 = header[4:3] == 2'b10;
    bit destination_home = header[2];
    bit port_139 = header[0];
    bit [127:0] list = '0;
    list[0] = tcp && source_sql && port_1433 && !destination_home;
    list[1] = tcp && !source_home && port_119 && destination_home;
    list[2] = tcp && port_139;
    return list;
  endfunction

endpackage
