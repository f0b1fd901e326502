// Reference model of the engine, with the rule-image builder.
package dfa_model_pkg;

  localparam int TAGS = 64;

  typedef bit [11:0] state_t;

  // RULE_CMD targets
  localparam int TARGET_CLASS = 0;
  localparam int TARGET_NODE = 1;
  localparam int TARGET_LEAF_LO = 2;
  localparam int TARGET_LEAF_HI = 3;
  localparam int TARGET_LIST = 4;

  // OUTCOME OF ONE BYTE
  typedef struct packed {
    bit [11:0] next_state;
    bit        accept;
    bit        miss;
    bit [1:0]  rule;
    bit [1:0]  flags;
    bit [7:0]  index;
    bit [7:0]  leaf;
    bit [7:0]  byte_class;
  } walk_t;

  typedef struct {
    bit [25:0] data;
    int        stream;   // stream number on the tag, from 1
    int        beat;     // walked-beat number on the tag, from 1
    bit        beat_end; // last kept byte of its beat
    bit        hit;      // walked with a hit on rule `rule` of bucket `leaf`
    bit [7:0]  leaf;
  } expected_result_t;

  typedef struct {
    bit [142:0] data;
    int         stream;
    bit [7:0]   index;
  } expected_report_t;

  function automatic bit [25:0] pack_result(walk_t walk, bit last, bit epoch, bit [5:0] tag);
    return {tag, epoch, last, walk.flags, walk.rule, walk.miss, walk.accept, walk.next_state};
  endfunction

  function automatic bit [142:0] pack_report(bit [127:0] list, bit [7:0] index, bit epoch, bit [5:0] tag);
    return {tag, epoch, index, list};
  endfunction

  // A ternary pattern over the 20-bit key {state, class}
  function automatic bit ternary_hit(bit [19:0] key, bit [19:0] value, bit [19:0] mask);
    return ((key ^ value) & mask) == 20'd0;
  endfunction

  function automatic bit [63:0] rule_word(bit [19:0] value, bit [19:0] mask, bit [11:0] next_state,
                                          bit valid, bit accept, bit [1:0] flags, bit [7:0] index);
    return {index, flags, accept, valid, next_state, mask, value & mask};
  endfunction

  // RULE IMAGE
  class dfa_image;
    bit [31:0]  class_map[256];
    bit [63:0]  node[256];
    bit [255:0] bucket[256];
    bit [127:0] match_list[256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int a = 0; a < 256; a++) begin
        class_map[a] = '0;
        node[a] = '0;
        bucket[a] = '0;
        match_list[a] = '0;
      end
    endfunction

    function void copy_from(dfa_image other);
      for (int a = 0; a < 256; a++) begin
        class_map[a] = other.class_map[a];
        node[a] = other.node[a];
        bucket[a] = other.bucket[a];
        match_list[a] = other.match_list[a];
      end
    endfunction

    function bit [7:0] byte_class(bit [11:0] state, bit [7:0] value);
      return class_map[value][8*state[11:10] +: 8];
    endfunction

    static function bit key_bit(bit [19:0] key, bit [4:0] index);
      return (index < 5'd20) ? key[index] : 1'b0;
    endfunction

    function bit [7:0] leaf_address(bit [19:0] key);
      bit [63:0] word;
      bit b0, b1, b2;
      word = node[key[19:12]];
      b0 = key_bit(key, word[4:0]);
      b1 = key_bit(key, b0 ? word[14:10] : word[9:5]);
      b2 = key_bit(key, word[15 + 5*(2*b0 + b1) +: 5]);
      return {word[39:35], b0, b1, b2};
    endfunction

    function walk_t walk(bit [11:0] state, bit [7:0] value);
      walk_t outcome;
      bit [19:0] key;
      bit [255:0] rules;
      key = {state, byte_class(state, value)};
      outcome = '0;
      outcome.byte_class = key[7:0];
      outcome.leaf = leaf_address(key);
      rules = bucket[outcome.leaf];
      outcome.miss = 1'b1;
      outcome.next_state = {state[11:10], 10'd0};
      for (int k = 3; k >= 0; k--) begin
        bit [63:0] rule;
        rule = rules[64*k +: 64];
        if (rule[52] && ternary_hit(key, rule[19:0], rule[39:20])) begin
          outcome.miss = 1'b0;
          outcome.rule = 2'(k);
          outcome.next_state = rule[51:40];
          outcome.accept = rule[53];
          outcome.flags = rule[55:54];
          outcome.index = rule[63:56];
        end
      end
      return outcome;
    endfunction

    // 128-bit view of an entry, as RULE_WDATA0..3 stage it
    function bit [127:0] read_entry(int target, bit [7:0] address);
      case (target)
        TARGET_CLASS:   return {96'd0, class_map[address]};
        TARGET_NODE:    return {64'd0, node[address]};
        TARGET_LEAF_LO: return bucket[address][127:0];
        TARGET_LEAF_HI: return bucket[address][255:128];
        default:        return match_list[address];
      endcase
    endfunction

    function void write_entry(int target, bit [7:0] address, bit [127:0] data);
      case (target)
        TARGET_CLASS:   class_map[address] = data[31:0];
        TARGET_NODE:    node[address] = data[63:0];
        TARGET_LEAF_LO: bucket[address][127:0] = data;
        TARGET_LEAF_HI: bucket[address][255:128] = data;
        default:        match_list[address] = data;
      endcase
    endfunction
  endclass

  // STREAM TABLE AND EXPECTED OUTPUTS
  class dfa_model;
    dfa_image image;

    bit open[TAGS];
    bit epoch[TAGS];
    bit [11:0] state[TAGS];
    int stream[TAGS];  // streams opened on the tag so far
    int beat[TAGS];    // walked beats on the tag so far

    expected_result_t results[TAGS][$];
    expected_report_t reports[TAGS][$];

    longint beats, nostart, trunc, nulls, misses, walked, accepts;

    function new(dfa_image image_in);
      image = image_in;
      for (int t = 0; t < TAGS; t++) begin
        stream[t] = 0;
        beat[t] = 0;
      end
      reset();
    endfunction

    // Core reset: the table and counters clear and everything in flight is lost.
    function void reset();
      for (int t = 0; t < TAGS; t++) begin
        open[t] = 1'b0;
        epoch[t] = 1'b0;
        state[t] = '0;
        results[t].delete();
        reports[t].delete();
      end
      beats = 0;
      nostart = 0;
      trunc = 0;
      nulls = 0;
      misses = 0;
      walked = 0;
      accepts = 0;
    endfunction

    function int pending_results();
      int count = 0;
      for (int t = 0; t < TAGS; t++) count += results[t].size();
      return count;
    endfunction

    function int pending_reports();
      int count = 0;
      for (int t = 0; t < TAGS; t++) count += reports[t].size();
      return count;
    endfunction

    // What is still due, tag by tag, for a failure message.
    function string pending_text();
      string text = "";
      for (int t = 0; t < TAGS; t++)
        if (results[t].size() > 0 || reports[t].size() > 0)
          text = {text, $sformatf(" tag %0d: %0d results (next stream %0d beat %0d), %0d reports;", t,
                                  results[t].size(), results[t].size() > 0 ? results[t][0].stream : 0,
                                  results[t].size() > 0 ? results[t][0].beat : 0, reports[t].size())};
      return text;
    endfunction

    // One beat taken at the west port. Returns the number of bytes walked.
    // A beat with TKEEP zero is dropped whatever its flags are, so it neither
    // opens, truncates nor closes a stream.
    function int take_beat(bit [63:0] data, bit [7:0] keep, bit last, bit [5:0] tag, bit [12:0] user);
      int top;
      int count;
      beats++;
      if (keep == 8'd0) begin
        nulls++;
        return 0;
      end
      if (user[12]) begin
        if (open[tag]) trunc++;
        open[tag] = 1'b1;
        epoch[tag] = ~epoch[tag];
        state[tag] = user[11:0];
        stream[tag]++;
      end else if (!open[tag]) begin
        nostart++;
        return 0;
      end
      beat[tag]++;
      top = 0;
      for (int b = 0; b < 8; b++) if (keep[b]) top = b;
      count = 0;
      for (int b = 0; b < 8; b++) begin
        if (keep[b]) begin
          walk_t outcome;
          expected_result_t result;
          outcome = image.walk(state[tag], data[8*b +: 8]);
          result.data = pack_result(outcome, last && (b == top), epoch[tag], tag);
          result.stream = stream[tag];
          result.beat = beat[tag];
          result.beat_end = (b == top);
          result.hit = !outcome.miss;
          result.leaf = outcome.leaf;
          results[tag].push_back(result);
          if (outcome.accept) begin
            expected_report_t report;
            report.data = pack_report(image.match_list[outcome.index], outcome.index, epoch[tag], tag);
            report.stream = stream[tag];
            report.index = outcome.index;
            reports[tag].push_back(report);
            accepts++;
          end
          if (outcome.miss) misses++;
          walked++;
          count++;
          state[tag] = outcome.next_state;
        end
      end
      if (last) open[tag] = 1'b0;
      return count;
    endfunction
  endclass

  // RULE-IMAGE BUILDER

  // One rule of a state as the user writes it. It hits when the key matches
  // value/mask and none of the negated patterns.
  class ternary_rule;
    bit [19:0]  value;
    bit [19:0]  mask;
    bit [19:0]  not_value[$];
    bit [19:0]  not_mask[$];
    bit [11:0]  next_state;
    bit         accept;
    bit [1:0]   flags;
    bit [127:0] matched;

    function new(bit [19:0] value_in, bit [19:0] mask_in, bit [11:0] next_in,
                 bit accept_in, bit [1:0] flags_in, bit [127:0] matched_in);
      value = value_in & mask_in;
      mask = mask_in;
      next_state = next_in;
      accept = accept_in;
      flags = flags_in;
      matched = matched_in;
    endfunction

    function void add_negation(bit [19:0] value_in, bit [19:0] mask_in);
      not_value.push_back(value_in & mask_in);
      not_mask.push_back(mask_in);
    endfunction

    function bit hits(bit [19:0] key);
      if (!ternary_hit(key, value, mask)) return 1'b0;
      foreach (not_mask[n]) if (ternary_hit(key, not_value[n], not_mask[n])) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // One entry of the first-match order. members holds the rules of the state
  // whose match region covers the entry's region.
  class rule_entry;
    bit [19:0]  value;
    bit [19:0]  mask;
    bit [63:0]  members;
    bit         separator;
    bit [11:0]  next_state;
    bit         accept;
    bit [1:0]   flags;
    bit [127:0] list;
    bit [7:0]   index;

    function new(bit [19:0] value_in, bit [19:0] mask_in, bit [63:0] members_in, bit separator_in);
      value = value_in & mask_in;
      mask = mask_in;
      members = members_in;
      separator = separator_in;
    endfunction

    function bit hits(bit [19:0] key);
      return ternary_hit(key, value, mask);
    endfunction

    function bit same_region(rule_entry other);
      return mask == other.mask && value == other.value;
    endfunction

    function bit [63:0] word(bit valid);
      return rule_word(value, mask, next_state, valid, accept, flags, index);
    endfunction
  endclass

  typedef rule_entry entry_queue_t[$];

  function automatic bit regions_disjoint(bit [19:0] value_a, bit [19:0] mask_a,
                                          bit [19:0] value_b, bit [19:0] mask_b);
    return ((value_a ^ value_b) & mask_a & mask_b) != 20'd0;
  endfunction

  // Region a lies inside region b.
  function automatic bit region_inside(bit [19:0] value_a, bit [19:0] mask_a,
                                       bit [19:0] value_b, bit [19:0] mask_b);
    return ((mask_b & ~mask_a) == 20'd0) && (((value_a ^ value_b) & mask_b) == 20'd0);
  endfunction

  // Outcome of one key under a first-match list, in terms that the engine's
  // result and report carry. A separator behaves as a miss.
  typedef struct packed {
    bit         hit;
    bit [11:0]  next_state;
    bit         accept;
    bit [1:0]   flags;
    bit [127:0] list;
  } meaning_t;

  class rule_builder;
    // input
    ternary_rule rules[state_t][$];
    bit [31:0]   class_map[256];
    // output
    rule_entry   order[state_t][$];  // first-match order
    dfa_image    image;
    bit          node_used[256];
    bit          leaf_used[256];
    bit          list_used[256];
    int          list_count;
    string       problem;
    int          search_budget;

    function new();
      image = new();
      for (int a = 0; a < 256; a++) begin
        class_map[a] = '0;
        node_used[a] = 1'b0;
        leaf_used[a] = 1'b0;
        list_used[a] = 1'b0;
      end
      list_count = 0;
      problem = "";
    endfunction

    function void add_rule(bit [11:0] state, ternary_rule rule);
      rules[state].push_back(rule);
    endfunction

    // Make sure a state exists even when it has no rule (all its bytes miss).
    function void add_state(bit [11:0] state);
      if (!rules.exists(state)) rules[state] = {};
    endfunction

    static function bit [19:0] state_mask();
      return 20'hFFF00;
    endfunction

    // Meaning of a key under the user's rules: every hitting rule contributes
    // its list and accept, and the first one gives the next state and flags.
    function meaning_t reference(bit [11:0] state, bit [19:0] key);
      meaning_t meaning = '0;
      meaning.next_state = {state[11:10], 10'd0};
      for (int r = 0; r < rules[state].size(); r++) begin
        ternary_rule rule = rules[state][r];
        if (rule.hits(key)) begin
          if (!meaning.hit) begin
            meaning.hit = 1'b1;
            meaning.next_state = rule.next_state;
            meaning.flags = rule.flags;
          end
          meaning.accept |= rule.accept;
          meaning.list |= rule.matched;
        end
      end
      return normalize(meaning, state);
    endfunction

    // A hit that accepts nothing, goes to the miss state and has no flags
    // means the same as a miss.
    static function meaning_t normalize(meaning_t meaning, bit [11:0] state);
      bit [11:0] miss_state = {state[11:10], 10'd0};
      if (!meaning.accept) meaning.list = '0;
      if (meaning.hit && !meaning.accept && meaning.next_state == miss_state && meaning.flags == 2'd0) meaning.hit = 1'b0;
      if (!meaning.hit) begin
        meaning = '0;
        meaning.next_state = miss_state;
      end
      return meaning;
    endfunction

    function meaning_t entry_meaning(bit [11:0] state, rule_entry entry);
      meaning_t meaning = '0;
      if (entry == null || entry.separator) begin
        meaning.next_state = {state[11:10], 10'd0};
        return meaning;
      end
      meaning.hit = 1'b1;
      meaning.next_state = entry.next_state;
      meaning.accept = entry.accept;
      meaning.flags = entry.flags;
      meaning.list = entry.list;
      return normalize(meaning, state);
    endfunction

    function meaning_t first_hit(bit [11:0] state, ref rule_entry entries[$], input bit [19:0] key, input int skip);
      for (int e = 0; e < entries.size(); e++)
        if (e != skip && entries[e].hits(key)) return entry_meaning(state, entries[e]);
      return entry_meaning(state, null);
    endfunction

    static function bit same_meaning(meaning_t a, meaning_t b);
      return a == b;
    endfunction

    // Fill an entry's result from its members: the first member gives the
    // next state and flags, and all of them give accept and the match list.
    function void resolve(bit [11:0] state, rule_entry entry);
      bit first = 1'b1;
      entry.accept = 1'b0;
      entry.list = '0;
      entry.flags = 2'd0;
      entry.next_state = {state[11:10], 10'd0};
      if (entry.separator) return;
      for (int r = 0; r < rules[state].size(); r++) begin
        if (entry.members[r]) begin
          ternary_rule rule = rules[state][r];
          if (first) begin
            entry.next_state = rule.next_state;
            entry.flags = rule.flags;
            first = 1'b0;
          end
          entry.accept |= rule.accept;
          entry.list |= rule.matched;
        end
      end
      if (!entry.accept) entry.list = '0;
    endfunction

    // Insert x into a list kept in TCAM compatible order ("Efficient
    // Multi-match Packet Classification with TCAM", "Pseudo-Code for
    // Generating TCAM Compatible Order").
    function void insert_ordered(ref rule_entry entries[$], input rule_entry x);
      int e = 0;
      while (e < entries.size()) begin
        rule_entry current = entries[e];
        if (regions_disjoint(current.value, current.mask, x.value, x.mask)) begin
          e++;
        end else if (region_inside(current.value, current.mask, x.value, x.mask)) begin
          current.members |= x.members;
          if (current.same_region(x)) return;
          e++;
        end else if (region_inside(x.value, x.mask, current.value, current.mask)) begin
          x.members |= current.members;
          entries.insert(e, x);
          return;
        end else begin
          bit [19:0] mask = current.mask | x.mask;
          bit [19:0] value = (current.value & current.mask) | (x.value & x.mask);
          bit known = 1'b0;
          foreach (entries[k]) if (entries[k].mask == mask && entries[k].value == (value & mask)) known = 1'b1;
          if (!known && ((x.members & ~current.members) != 64'd0)) begin
            rule_entry both = new(value, mask, x.members | current.members, 1'b0);
            entries.insert(e, both);
            e++;
          end
          e++;
        end
      end
      entries.push_back(x);
    endfunction

    // First-match order of one state. Negated patterns are removed as in
    // "Efficient Multi-match Packet Classification with TCAM", "Remove
    // Negation": the key space is cut into regions by the negated patterns,
    // most specific first, each region's rules are listed in compatible order
    // and closed by a separator rule, and entries that change no outcome are
    // then dropped.
    function bit order_state(bit [11:0] state);
      bit [19:0] pattern_value[$];
      bit [19:0] pattern_mask[$];
      int region_mask[$];
      rule_entry entries[$];
      bit [19:0] fixed_value;
      int count;

      fixed_value = {state, 8'd0};
      count = rules[state].size();
      if (count > 64) begin
        problem = $sformatf("state %03h has more than 64 rules", state);
        return 1'b0;
      end

      // distinct negated patterns
      for (int r = 0; r < count; r++) begin
        ternary_rule rule = rules[state][r];
        foreach (rule.not_mask[n]) begin
          bit known = 1'b0;
          foreach (pattern_mask[p]) if (pattern_mask[p] == rule.not_mask[n] && pattern_value[p] == rule.not_value[n]) known = 1'b1;
          if (!known) begin
            pattern_value.push_back(rule.not_value[n]);
            pattern_mask.push_back(rule.not_mask[n]);
          end
        end
      end
      if (pattern_mask.size() > 6) begin
        problem = $sformatf("state %03h has more than six negated patterns", state);
        return 1'b0;
      end

      // regions, most patterns first; equal sizes by their applicable rules
      for (int size = pattern_mask.size(); size >= 0; size--) begin
        int same[$];
        for (int s = 0; s < (1 << pattern_mask.size()); s++) if ($countones(s) == size) same.push_back(s);
        // order regions of one size by the list of rules that apply there
        for (int i = 0; i < same.size(); i++)
          for (int j = i + 1; j < same.size(); j++)
            if (applicable_key(state, same[j], pattern_value, pattern_mask) <
                applicable_key(state, same[i], pattern_value, pattern_mask)) begin
              int swap = same[i];
              same[i] = same[j];
              same[j] = swap;
            end
        foreach (same[i]) region_mask.push_back(same[i]);
      end

      foreach (region_mask[g]) begin
        int region = region_mask[g];
        bit [19:0] value = fixed_value;
        bit [19:0] mask = state_mask();
        bit empty = 1'b0;
        rule_entry block[$];
        for (int p = 0; p < pattern_mask.size(); p++) begin
          if (region[p]) begin
            if (regions_disjoint(value, mask, pattern_value[p], pattern_mask[p])) empty = 1'b1;
            value = (value & mask) | (pattern_value[p] & pattern_mask[p]);
            mask |= pattern_mask[p];
          end
        end
        if (empty) continue;
        for (int r = 0; r < count; r++) begin
          ternary_rule rule = rules[state][r];
          bit applies = 1'b1;
          foreach (rule.not_mask[n])
            for (int p = 0; p < pattern_mask.size(); p++)
              if (region[p] && pattern_mask[p] == rule.not_mask[n] && pattern_value[p] == rule.not_value[n]) applies = 1'b0;
          if (!applies) continue;
          if (regions_disjoint(value, mask, rule.value, rule.mask | state_mask())) continue;
          begin
            bit [19:0] form_mask = mask | rule.mask;
            bit [19:0] form_value = (value & mask) | (rule.value & rule.mask);
            rule_entry x = new(form_value, form_mask, 64'd1 << r, 1'b0);
            insert_ordered(block, x);
          end
        end
        foreach (block[b]) entries.push_back(block[b]);
        if (region != 0) begin
          rule_entry separator = new(value, mask, 64'd0, 1'b1);
          entries.push_back(separator);
        end
      end
      foreach (entries[e]) resolve(state, entries[e]);

      // drop separators, then other entries, that change no outcome
      for (int pass = 0; pass < 2; pass++)
        for (int e = entries.size() - 1; e >= 0; e--)
          if (entries[e].separator == (pass == 0) && !needed(state, entries, e)) entries.delete(e);
      // a trailing separator is a miss
      while (entries.size() > 0 && entries[entries.size() - 1].separator) entries.delete(entries.size() - 1);

      order[state] = entries;
      for (int c = 0; c < 256; c++) begin
        bit [19:0] key = {state, 8'(c)};
        if (!same_meaning(reference(state, key), first_hit(state, entries, key, -1))) begin
          problem = $sformatf("state %03h class %02h: first-match order differs from the rules", state, c);
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function longint applicable_key(bit [11:0] state, int region, ref bit [19:0] pattern_value[$],
                                    ref bit [19:0] pattern_mask[$]);
      longint key = 0;
      for (int r = 0; r < rules[state].size() && r < 62; r++) begin
        ternary_rule rule = rules[state][r];
        bit applies = 1'b1;
        foreach (rule.not_mask[n])
          for (int p = 0; p < pattern_mask.size(); p++)
            if (region[p] && pattern_mask[p] == rule.not_mask[n] && pattern_value[p] == rule.not_value[n]) applies = 1'b0;
        // a lower rule index ranks first, so set bits from the top down
        if (applies) key |= longint'(1) << (62 - r);
      end
      return -key;
    endfunction

    function bit needed(bit [11:0] state, ref rule_entry entries[$], input int skip);
      for (int c = 0; c < 256; c++) begin
        bit [19:0] key = {state, 8'(c)};
        if (entries[skip].hits(key) &&
            !same_meaning(first_hit(state, entries, key, -1), first_hit(state, entries, key, skip)))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // CLASSES AND KEYS THAT A STATE CAN SEE
    function bit class_seen(bit [11:0] state, bit [7:0] value);
      for (int b = 0; b < 256; b++) if (class_map[b][8*state[11:10] +: 8] == value) return 1'b1;
      return 1'b0;
    endfunction

    // SUBTREE AND BUCKETS
    // Entries of a leaf: those that can hit inside the leaf's region, less
    // those that an earlier entry there covers.
    function void leaf_entries(ref rule_entry entries[$], input bit [19:0] fix_value, input bit [19:0] fix_mask,
                               ref rule_entry kept[$]);
      kept.delete();
      foreach (entries[e]) begin
        bit covered = 1'b0;
        if (regions_disjoint(entries[e].value, entries[e].mask, fix_value, fix_mask)) continue;
        foreach (kept[k])
          if (region_inside(entries[e].value | (fix_value & fix_mask & ~entries[e].mask), entries[e].mask | fix_mask,
                            kept[k].value, kept[k].mask)) covered = 1'b1;
        if (!covered) kept.push_back(entries[e]);
      end
      while (kept.size() > 0 && kept[kept.size() - 1].separator) kept.delete(kept.size() - 1);
    endfunction

    function bit fits(ref rule_entry entries[$], input bit [19:0] fix_value, input bit [19:0] fix_mask);
      rule_entry kept[$];
      leaf_entries(entries, fix_value, fix_mask, kept);
      return kept.size() <= 4;
    endfunction

    function int entry_count(ref rule_entry entries[$], input bit [19:0] fix_value, input bit [19:0] fix_mask);
      rule_entry kept[$];
      leaf_entries(entries, fix_value, fix_mask, kept);
      return kept.size();
    endfunction

    // Choose the key bit of one tree node so that every leaf below fits in a
    // bucket. Index 31 reads as 0, so it serves a node that needs no split.
    // chosen gets the choices below, depth first: for a node of depth 2 its
    // two children, for depth 3 each child followed by its own two.
    function int choose(ref rule_entry entries[$], input bit [19:0] fix_value, input bit [19:0] fix_mask,
                        input int depth, ref int chosen[$]);
      int candidates[$];
      int score[$];
      int total = entry_count(entries, fix_value, fix_mask);
      chosen.delete();
      // Bound the search: a region that holds far more entries than its
      // buckets rarely fits, and a failing search is otherwise exhaustive.
      if (total > 4 * (1 << depth) || search_budget <= 0) return -1;
      search_budget--;
      candidates.push_back(31);
      score.push_back(0);
      for (int i = 0; i < 20; i++) begin
        if (!fix_mask[i]) begin
          bit [19:0] value = fix_value;
          bit [19:0] mask = fix_mask;
          int low, high;
          mask[i] = 1'b1;
          value[i] = 1'b0;
          low = entry_count(entries, value, mask);
          value[i] = 1'b1;
          high = entry_count(entries, value, mask);
          // a split that keeps every entry on both sides gains nothing over 31
          if (low < total || high < total) begin
            int place = candidates.size();
            int worst = (low > high) ? low : high;
            for (int c = 1; c < candidates.size(); c++)
              if (worst < score[c]) begin
                place = c;
                break;
              end
            candidates.insert(place, i);
            score.insert(place, worst);
          end
        end
      end
      foreach (candidates[o]) begin
        int i = candidates[o];
        int below[$];
        bit good = 1'b1;
        for (int b = 0; b < 2 && good; b++) begin
          bit [19:0] value = fix_value;
          bit [19:0] mask = fix_mask;
          int sub[$];
          if (i < 20) begin
            value[i] = 1'(b);
            mask[i] = 1'b1;
          end
          if (depth == 1) begin
            good = fits(entries, value, mask);
          end else begin
            int picked = choose(entries, value, mask, depth - 1, sub);
            if (picked < 0) good = 1'b0;
            else begin
              below.push_back(picked);
              foreach (sub[s]) below.push_back(sub[s]);
              if (i >= 20) begin
                below.push_back(picked);
                foreach (sub[s]) below.push_back(sub[s]);
              end
            end
          end
          if (i >= 20) break;
        end
        if (good) begin
          chosen = below;
          return i;
        end
      end
      return -1;
    endfunction

    // Lay out every state's order into node words, buckets and match lists.
    function bit build();
      int nodes[$];
      int base = 0;
      bit [127:0] lists[$];

      foreach (rules[state]) if (!order_state(state)) return 1'b0;

      // match-list indices, one for each distinct list
      foreach (order[state]) begin
        rule_entry entries[$];
        entries = order[state];
        foreach (entries[e]) begin
          rule_entry entry = entries[e];
          int found = -1;
          if (!entry.accept) begin
            entry.index = 8'd0;
            continue;
          end
          foreach (lists[l]) if (lists[l] == entry.list) found = l;
          if (found < 0) begin
            lists.push_back(entry.list);
            found = lists.size() - 1;
          end
          if (found > 255) begin
            problem = "more than 256 match lists";
            return 1'b0;
          end
          entry.index = 8'(found);
          list_used[found] = 1'b1;
        end
      end
      list_count = lists.size();
      foreach (lists[l]) image.match_list[l] = lists[l];

      for (int a = 0; a < 256; a++) image.class_map[a] = class_map[a];

      foreach (order[state]) begin
        bit known = 1'b0;
        foreach (nodes[n]) if (nodes[n] == (int'(state) >> 4)) known = 1'b1;
        if (!known) nodes.push_back((int'(state) >> 4));
      end
      if (nodes.size() > 32) begin
        problem = "more than 32 nodes";
        return 1'b0;
      end

      foreach (nodes[n]) begin
        rule_entry entries[$];
        int chosen[$];
        int root;
        bit [19:0] node_value = {nodes[n][7:0], 12'd0};
        bit [19:0] node_mask = 20'hFF000;
        bit [63:0] word;
        foreach (order[state])
          if ((int'(state) >> 4) == nodes[n]) begin
            rule_entry own[$];
            own = order[state];
            foreach (own[e]) entries.push_back(own[e]);
          end
        search_budget = 4000;
        root = choose(entries, node_value, node_mask, 3, chosen);
        if (root < 0) begin
          problem = $sformatf("node %02h does not fit eight buckets of four rules", nodes[n]);
          return 1'b0;
        end
        // chosen holds, depth first: node 1 or 2 choice, then its two children
        word = '0;
        word[4:0] = 5'(root);
        word[9:5] = 5'(chosen[0]);
        word[19:15] = 5'(chosen[1]);
        word[24:20] = 5'(chosen[2]);
        word[14:10] = 5'(chosen[3]);
        word[29:25] = 5'(chosen[4]);
        word[34:30] = 5'(chosen[5]);
        word[39:35] = 5'(base);
        image.node[nodes[n]] = word;
        node_used[nodes[n]] = 1'b1;

        for (int leaf = 0; leaf < 8; leaf++) begin
          bit [19:0] value = node_value;
          bit [19:0] mask = node_mask;
          bit [2:0] path = 3'(leaf);
          int index[3];
          bit reached = 1'b1;
          rule_entry kept[$];
          bit [255:0] bucket = '0;
          index[0] = int'(word[4:0]);
          index[1] = path[2] ? int'(word[14:10]) : int'(word[9:5]);
          index[2] = int'(word[15 + 5*(2*path[2] + path[1]) +: 5]);
          for (int level = 0; level < 3; level++) begin
            bit want = path[2-level];
            if (index[level] >= 20) begin
              if (want) reached = 1'b0;
            end else begin
              value[index[level]] = want;
              mask[index[level]] = 1'b1;
            end
          end
          if (!reached) continue;
          leaf_entries(entries, value, mask, kept);
          foreach (kept[k]) bucket[64*k +: 64] = kept[k].word(1'b1);
          image.bucket[{5'(base), path}] = bucket;
        end
        base++;
      end

      // the leaves that the states' keys reach
      foreach (order[state])
        for (int c = 0; c < 256; c++)
          if (class_seen(state, 8'(c))) leaf_used[image.leaf_address({state, 8'(c)})] = 1'b1;

      // the image must give every state's order
      foreach (order[state])
        for (int c = 0; c < 256; c++) begin
          meaning_t seen = '0;
          bit [7:0] value = 8'(c);
          bit [19:0] key = {state, value};
          bit [255:0] rules_word = image.bucket[image.leaf_address(key)];
          seen.next_state = {key[19:18], 10'd0};
          for (int k = 3; k >= 0; k--) begin
            bit [63:0] rule = rules_word[64*k +: 64];
            if (rule[52] && ternary_hit(key, rule[19:0], rule[39:20])) begin
              seen.hit = 1'b1;
              seen.next_state = rule[51:40];
              seen.accept = rule[53];
              seen.flags = rule[55:54];
              seen.list = image.match_list[rule[63:56]];
            end
          end
          seen = normalize(seen, state);
          if (!same_meaning(reference(state, key), seen)) begin
            problem = $sformatf("image differs from the rules at state %03h class %02h", state, c);
            return 1'b0;
          end
        end
      return 1'b1;
    endfunction
  endclass

endpackage
