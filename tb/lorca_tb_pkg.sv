// Testbench types, random source and functions shared by the tests.
package lorca_tb_pkg;

  import dfa_model_pkg::*;

  // Own generator, so that the rule image does not depend on the
  // simulator's seed.
  class prng;
    bit [31:0] value;

    function new(int seed);
      value = 32'h9E3779B9 ^ seed;
      if (value == 0) value = 32'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      value ^= value << 13;
      value ^= value >> 17;
      value ^= value << 5;
      return value;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // TEST IMAGE
  // The classifier of the directed case sits in state 0x000, which is also
  // where every miss of profile 0 goes. The other states carry random
  // ternary rules over their class.
  class test_image;
    rule_builder builder;
    dfa_image    image;
    bit [11:0]   states[$];
    int          seed;

    static function bit [7:0] profile_class(int profile, bit [7:0] value);
      case (profile)
        0: return value;
        1: return {value[4:0], value[7:5]};
        2: return value ^ 8'hA5;
        default: return 8'(value % 29);
      endcase
    endfunction

    function new();
      states = '{12'h000, 12'h011, 12'h013, 12'h05A, 12'h05F,
                 12'h400, 12'h401, 12'h40E, 12'h6A7,
                 12'h800, 12'h80C, 12'h9F3,
                 12'hC00, 12'hC05, 12'hFFF};
    endfunction

    function bit [11:0] random_state(prng random);
      return states[1 + random.below(states.size() - 1)];
    endfunction

    function bit try_build(int seed_in);
      prng random = new(seed_in);
      seed = seed_in;
      builder = new();
      for (int b = 0; b < 256; b++)
        for (int p = 0; p < 4; p++) builder.class_map[b][8*p +: 8] = profile_class(p, 8'(b));

      begin
        bit [11:0] next[3];
        foreach (next[r]) next[r] = random_state(random);
        tcam_add_rules(builder, next);
      end

      for (int s = 1; s < states.size(); s++) begin
        bit [11:0] state = states[s];
        int count = 2 + random.below(3);
        builder.add_state(state);
        for (int r = 0; r < count; r++) begin
          bit [7:0] mask = '0;
          bit [7:0] value = profile_class(int'(state[11:10]), 8'(random.next()));
          int cares = 2 + random.below(3);
          ternary_rule rule;
          // few distinct patterns, so that match lists repeat
          bit [127:0] matched = 128'd1 << (3 + 17 * random.below(8));
          if (random.chance(20)) matched |= 128'd1 << 127;
          while ($countones(mask) < cares) mask[random.below(8)] = 1'b1;
          // the first rule accepts, so that every state has a byte that does
          rule = new({state, value}, {12'hFFF, mask}, random_state(random), r == 0 || random.chance(25),
                     2'(random.below(4)), matched);
          if (random.chance(15)) begin
            bit [7:0] not_mask = '0;
            bit [7:0] not_value = 8'(random.next());
            not_mask[random.below(8)] = 1'b1;
            if (random.chance(50)) not_mask[random.below(8)] = 1'b1;
            not_mask &= ~mask;
            if (not_mask != 0) rule.add_negation({state, not_value}, {12'hFFF, not_mask});
          end
          builder.add_rule(state, rule);
        end
      end
      if (!builder.build()) return 1'b0;
      image = builder.image;
      // every state needs a byte that accepts and one that does not
      foreach (states[s]) begin
        bit yes = 1'b0;
        bit no = 1'b0;
        for (int b = 0; b < 256; b++) begin
          walk_t outcome = image.walk(states[s], 8'(b));
          if (outcome.accept) yes = 1'b1;
          else no = 1'b1;
        end
        if (!yes || !no) begin
          builder.problem = $sformatf("state %03h cannot both accept and not accept", states[s]);
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit make(int seed_in);
      for (int attempt = 0; attempt < 200; attempt++) if (try_build(seed_in + attempt)) return 1'b1;
      return 1'b0;
    endfunction

    // A byte for a stream in the given state: want 1 accepts, 0 does not,
    // and -1 takes any byte.
    function bit [7:0] pick_byte(bit [11:0] state, int want, prng random);
      bit [7:0] value;
      for (int attempt = 0; attempt < 64; attempt++) begin
        walk_t outcome;
        value = 8'(random.next());
        if (want < 0) return value;
        outcome = image.walk(state, value);
        if (outcome.accept == (want == 1)) return value;
      end
      for (int b = 0; b < 256; b++) begin
        walk_t outcome = image.walk(state, 8'(b));
        if (outcome.accept == (want == 1)) return 8'(b);
      end
      return value;
    endfunction
  endclass

  // the directed case's rules, with next states of the bench's choosing
  function automatic void tcam_add_rules(rule_builder builder, bit [11:0] next[3]);
    tcam_example_pkg::add_rules(builder);
    for (int r = 0; r < 3; r++) builder.rules[tcam_example_pkg::STATE][r].next_state = next[r];
  endfunction

endpackage
