// ----------------------------------------------------------------
// flb_ref_pkg.sv
// Reference model and scoreboard of the decisions
// ----------------------------------------------------------------

`timescale 1ns/1ps

package flb_ref_pkg;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam bit [10:0] REG_ID          = 11'h000;
  localparam bit [10:0] REG_STATUS      = 11'h001;
  localparam bit [10:0] REG_IRQ_EN      = 11'h002;
  localparam bit [10:0] REG_LOG_LO      = 11'h003;
  localparam bit [10:0] REG_LOG_HI      = 11'h004;
  localparam bit [10:0] REG_CTRL        = 11'h100;
  localparam bit [10:0] REG_CSTATUS     = 11'h101;
  localparam bit [10:0] REG_ENABLE_LO   = 11'h102;
  localparam bit [10:0] REG_ENABLE_HI   = 11'h103;
  localparam bit [10:0] REG_AGE_LIMIT   = 11'h104;
  localparam bit [10:0] REG_AGE_PERIOD  = 11'h105;
  localparam bit [10:0] REG_RSEED       = 11'h106;
  localparam bit [10:0] REG_SEED_LO     = 11'h108;
  localparam bit [10:0] REG_CNT_LEARNED = 11'h120;
  localparam bit [10:0] REG_CNT_NOT_LEARNED = 11'h121;
  localparam bit [10:0] REG_CNT_MOVE_OK   = 11'h122;
  localparam bit [10:0] REG_CNT_MOVE_FAIL = 11'h123;
  localparam bit [10:0] REG_CNT_FAILOVER  = 11'h124;
  localparam bit [10:0] REG_CNT_AGED      = 11'h125;
  localparam bit [10:0] REG_CNT_PARITY    = 11'h126;
  localparam bit [10:0] REG_CNT_LOG_DROP  = 11'h127;
  localparam bit [10:0] REG_CNT_DESC      = 11'h128;
  localparam bit [10:0] REG_WEIGHT      = 11'h200;
  localparam bit [10:0] REG_LOAD        = 11'h240;
  localparam bit [10:0] REG_DECAY       = 11'h280;

  localparam bit [31:0] ID_VALUE    = 32'h5F1B0001;
  localparam bit [31:0] RSEED_RESET = 32'h9E3779B9;

  localparam bit [1:0] OP_READ  = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_OK    = 2'd2;
  localparam bit [1:0] OP_NACK  = 2'd3;

  localparam int DEC_HIT = 22;
  localparam int DEC_LEARNED = 23;
  localparam int DEC_PENDING = 24;
  localparam int DEC_NOT_LEARNED = 25;
  localparam int DEC_REBOUND = 26;
  localparam int DEC_NO_PORT = 27;

  // Hash-decided filter: two arrays of four 256-bit ways
  localparam int FILTER_WAYS = 4;

  // Longest swept row assumed by the filter's turn period, in cycles
  localparam int TURN_ROW = 64;

  // Shortest turn period of any setting, AGE_LIMIT = 1
  localparam longint TURN_SHORTEST = 2 * 256 * TURN_ROW;

  // A turn is placed to within this many cycles of accept time. It covers the reset
  // synchronizer and the filter's read five edges ahead of the decision.
  localparam int TURN_SLACK = 32;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Cycles a register write may take to reach the core
  localparam int SETTING_REACH = 200;

  localparam int AGE_LIMIT_RESET  = 100;
  localparam int AGE_PERIOD_RESET = 64;

  // Edges at which the port state can reach edge 8, counted from accept
  localparam int STATE_EARLY = 2;
  localparam int STATE_LATE  = 10;

  // Event log crossing held one cycle late by the bench
  localparam int SKEW_NONE          = 0;
  localparam int SKEW_CORE_REQUEST  = 1;
  localparam int SKEW_WRITE_POINTER = 2;
  localparam int SKEW_RING_REQUEST  = 3;
  localparam int SKEW_READ_POINTER  = 4;

  // Adds that a pick must have seen: its own kind 3 cycles back, others 10
  localparam int SEEN_PICK   = 3;
  localparam int SEEN_UPDATE = 10;

  // ----------------------------------------------------------------
  // Flow key
  // ----------------------------------------------------------------

  typedef struct packed {
    bit [127:0] src_addr;
    bit [127:0] dst_addr;
    bit [15:0]  src_port;
    bit [15:0]  dst_port;
    bit [7:0]   protocol;
    bit         ipv6;
    bit [1:0]   group;
  } flow_t;

  function automatic bit [298:0] fold_key(flow_t f);
    bit [143:0] a;
    bit [143:0] b;
    bit [127:0] sa;
    bit [127:0] da;
    sa = f.src_addr;
    da = f.dst_addr;
    if (!f.ipv6) begin
      sa[127:32] = '0;
      da[127:32] = '0;
    end
    a = {sa, f.src_port};
    b = {da, f.dst_port};
    if (a <= b) return {f.group, f.ipv6, f.protocol, a, b};
    return {f.group, f.ipv6, f.protocol, b, a};
  endfunction

  localparam int FLOW_NONE    = 0;
  localparam int FLOW_HASHED  = 1;
  localparam int FLOW_LEARNED = 2;

  typedef struct {
    longint accept;
    int     port;
    longint amount;
    bit     pick;
  } load_add_t;
  typedef struct {
    longint    lo;
    longint    hi;
    bit [63:0] mask;
    bit [63:0] link;
  } port_change_t;
  typedef struct {
    longint at;
    int     limit;
    int     period;
  } aging_setting_t;
  typedef struct {
    longint lo;
    longint hi;
  } turn_t;

  // Model functions are static methods so that the simulator compiles them once
  class ref_model;

    // ----------------------------------------------------------------
    // Hash constants
    // ----------------------------------------------------------------

    static bit [63:0] sig_mask  [320];
    static bit [63:0] base_mask [40];
    static bit [63:0] default_seed [4];

    // Side effects of a called function were lost here in one simulator, so the generator is written out
    static function void draw_masks(bit [63:0] start, int count, bit sig_table);
      bit [63:0] state;
      bit [63:0] z;
      bit [63:0] pair [2];
      state = start;
      for (int n = 0; n < count; n++) begin
        for (int k = 0; k < 2; k++) begin
          state = state + 64'h9E3779B97F4A7C15;
          z = state;
          z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
          z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
          pair[k] = z ^ (z >> 31);
        end
        if (sig_table) sig_mask[n] = pair[0] & pair[1];
        else base_mask[n] = pair[0] & pair[1];
      end
    endfunction

    static function void init_hashes();
      bit [63:0] state;
      bit [63:0] z;
      draw_masks(64'h5EA1A7EF1B000001, 64*5, 1);
      draw_masks(64'h5EA1A7EF1B000002, 8*5, 0);
      state = 64'h5EA1A7EF1B0000B0;
      for (int k = 0; k < 4; k++) begin
        state = state + 64'h9E3779B97F4A7C15;
        z = state;
        z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
        z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
        default_seed[k] = z ^ (z >> 31);
      end
    endfunction

    // ----------------------------------------------------------------
    // Signature, base and bank index
    // ----------------------------------------------------------------

    static function bit [63:0] sig_of_key(bit [298:0] key);
      bit [319:0] wide;
      bit [63:0] sig;
      bit x;
      wide = {21'd0, key};
      for (int i = 0; i < 64; i++) begin
        x = 0;
        for (int w = 0; w < 5; w++) x ^= ^(wide[64*w +: 64] & sig_mask[5*i + w]);
        sig[i] = x;
      end
      return sig;
    endfunction

    static function bit [7:0] base_of_key(bit [298:0] key);
      bit [319:0] wide;
      bit [7:0] base;
      bit x;
      wide = {21'd0, key};
      for (int i = 0; i < 8; i++) begin
        x = 0;
        for (int w = 0; w < 5; w++) x ^= ^(wide[64*w +: 64] & base_mask[5*i + w]);
        base[i] = x;
      end
      return base;
    endfunction

    static function bit [63:0] rotl64(bit [63:0] v, int n);
      return (v << n) | (v >> (64 - n));
    endfunction

    static function bit [7:0] bank_hash(bit [63:0] seed, bit [63:0] sig);
      bit [63:0] t;
      bit [63:0] u;
      bit [7:0] r;
      t = sig ^ seed;
      u = t ^ (rotl64(t, 17) & rotl64(t, 31)) ^ rotl64(t, 45);
      r = '0;
      for (int k = 0; k < 8; k++) r ^= u[8*k +: 8];
      return r;
    endfunction

    // Rendezvous index over the eligible mask, -1 when none is eligible
    static function int rendezvous(bit [63:0] sig, bit [15:0] eligible, bit [31:0] rseed);
      bit [15:0] x;
      bit [15:0] score;
      int best;
      bit [15:0] best_score;
      x = sig[15:0] ^ sig[31:16] ^ sig[47:32] ^ sig[63:48] ^ rseed[15:0] ^ rseed[31:16];
      best = -1;
      best_score = '0;
      for (int i = 0; i < 16; i++) begin
        if (!eligible[i]) continue;
        score = x ^ 16'(i * 16'h9E37);
        if (best < 0 || score > best_score) begin
          best = i;
          best_score = score;
        end
      end
      return best;
    endfunction

    // ----------------------------------------------------------------
    // Model state
    // ----------------------------------------------------------------


    static int        flow_state [bit [63:0]];
    static bit [63:0] flow_ports [bit [63:0]];
    static bit [5:0]  flow_last  [bit [63:0]];

    static bit        flow_pinned [bit [63:0]];

    // Last put of each signature and of each filter bit
    static longint    filter_sig_put [bit [63:0]];
    static longint    filter_bit_put [FILTER_WAYS][256];
    static aging_setting_t aging_settings [$];
    static turn_t     turns [$];

    static bit        stepping_b;

    static bit [31:0] rseed;
    static bit [7:0]  weight [64];
    static bit [63:0] load_total [64];

    static load_add_t recent_adds [$];

    // Port state history: mask in force from some time in [lo, hi]
    static port_change_t port_history [$];
    static bit [63:0] link_now;
    static bit [63:0] enable_now;

    // Run statistics
    static int count_kind [6];
    static int count_not_learned_logged;
    static int count_not_learned_unsure;
    static int count_learned_pinned;
    static int count_false_match;
    static int count_decided;
    static int count_picks_checked;
    static longint worst_pick_slack;

    static function void model_reset(longint now);
      port_change_t start;
      flow_state.delete();
      flow_ports.delete();
      flow_last.delete();
      flow_pinned.delete();
      filter_sig_put.delete();
      for (int w = 0; w < FILTER_WAYS; w++)
        for (int i = 0; i < 256; i++) filter_bit_put[w][i] = -1;
      aging_settings.delete();
      aging_set(now, AGE_LIMIT_RESET, AGE_PERIOD_RESET);
      rseed = RSEED_RESET;
      for (int p = 0; p < 64; p++) begin
        weight[p] = 8'd1;
        load_total[p] = '0;
      end
      recent_adds.delete();
      enable_now = '1;
      port_history.delete();
      start.lo = now;
      start.hi = now;
      start.mask = link_now & enable_now;
      start.link = link_now;
      port_history.push_back(start);
    endfunction

    static function void model_power_on();
      link_now = '1;
      for (int k = 0; k < 6; k++) count_kind[k] = 0;
      count_not_learned_logged = 0;
      count_not_learned_unsure = 0;
      count_learned_pinned = 0;
      count_false_match = 0;
      count_decided = 0;
      count_picks_checked = 0;
      worst_pick_slack = -1;
      turns.delete();
      model_reset(0);
    endfunction

    // ----------------------------------------------------------------
    // Port state
    // ----------------------------------------------------------------

    static function void state_change(longint lo, longint hi, bit [63:0] link, bit [63:0] enable);
      port_change_t change;
      link_now = link;
      enable_now = enable;
      change.lo = lo;
      change.hi = hi;
      change.mask = link & enable;
      change.link = link;
      port_history.push_back(change);
      if (port_history.size() > 200) void'(port_history.pop_front());
    endfunction

    // An enable write ends when its response arrives
    static function void state_change_done(longint hi);
      port_history[port_history.size() - 1].hi = hi;
    endfunction

    // Masks that may have been in force at edge 8 of a descriptor accepted at accept
    // Links alone say which bound ports are down in stepping B
    static function void candidate_masks(longint accept, ref bit [63:0] masks [$], ref bit [63:0] links [$]);
      longint early;
      longint late;
      longint next_hi;
      early = accept + STATE_EARLY;
      late = accept + STATE_LATE;
      masks.delete();
      links.delete();
      next_hi = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int i = port_history.size() - 1; i >= 0; i--) begin
        if (port_history[i].lo <= late && next_hi >= early) begin
          masks.push_back(port_history[i].mask);
          links.push_back(stepping_b ? port_history[i].link : port_history[i].mask);
        end
        if (port_history[i].hi < early) break;
        next_hi = port_history[i].hi;
      end
    endfunction

    // ----------------------------------------------------------------
    // Filter of hash-decided flows
    // ----------------------------------------------------------------

    // The array in use turns every T = (AGE_LIMIT + 1) x 256 x max(AGE_PERIOD, R) cycles, from the
    // registers at the turn, with R = 64 from the plan. A setting reaches the core within
    // SETTING_REACH cycles of its write.
    static function void aging_set(longint now, int limit, int period);
      aging_setting_t a;
      a.at = now;
      a.limit = limit;
      a.period = period;
      aging_settings.push_back(a);
      if (aging_settings.size() > 64) void'(aging_settings.pop_front());
    endfunction

    static function longint turn_period(aging_setting_t a);
      int limit;
      int period;
      limit = a.limit;
      period = a.period;
      if (limit == 0 || period == 0) begin
        limit = AGE_LIMIT_RESET;
        period = AGE_PERIOD_RESET;
      end
      return longint'(limit + 1) * 256 * longint'(period > TURN_ROW ? period : TURN_ROW);
    endfunction

    // Shortest turn period of the settings in force from since to now
    static function longint turn_bound(longint since);
      longint bound;
      longint t;
      bound = -1;
      for (int i = aging_settings.size() - 1; i >= 0; i--) begin
        t = turn_period(aging_settings[i]);
        if (bound < 0 || t < bound) bound = t;
        if (aging_settings[i].at <= since - SETTING_REACH) break;
      end
      return bound;
    endfunction

    // ----------------------------------------------------------------
    // Turns
    // ----------------------------------------------------------------

    // The turn timer starts at the release of a core reset with the reset values, whatever the
    // registers hold, so the first turn is one reset-value period later. Each later turn follows
    // by the period of the settings in force at the turn before it. Turns are kept in accept
    // cycles as windows [lo, hi].
    static function void turn_restart(longint released);
      aging_setting_t reset_values;
      turn_t first;
      reset_values.at = released;
      reset_values.limit = AGE_LIMIT_RESET;
      reset_values.period = AGE_PERIOD_RESET;
      first.lo = released + turn_period(reset_values) - TURN_SLACK;
      first.hi = released + turn_period(reset_values) + TURN_SLACK;
      turns.delete();
      turns.push_back(first);
    endfunction

    // A turn's successor is placed once no later write can reach the turn
    static function void settle_turns(longint now);
      turn_t next;
      longint t;
      longint shortest;
      longint longest;
      if (turns.size() == 0) return;
      while (turns[$].hi < now) begin
        shortest = NEVER;
        longest = 0;
        for (int i = 0; i < aging_settings.size(); i++) begin
          if (aging_settings[i].at > turns[$].hi) break;
          if (i + 1 < aging_settings.size() && aging_settings[i + 1].at + SETTING_REACH < turns[$].lo - TURN_SLACK)
            continue;
          t = turn_period(aging_settings[i]);
          if (t < shortest) shortest = t;
          if (t > longest) longest = t;
        end
        if (longest == 0) begin
          shortest = TURN_SHORTEST;
          longest = NEVER / 4;
        end
        next.lo = turns[$].lo + shortest;
        next.hi = turns[$].hi + longest;
        turns.push_back(next);
      end
    endfunction

    // Turn k from the reset, bounded where it is not placed yet
    static function longint turn_lo(int k);
      if (k < turns.size()) return turns[k].lo;
      return turns[$].lo + longint'(k - turns.size() + 1) * TURN_SHORTEST;
    endfunction

    static function longint turn_hi(int k);
      if (k < turns.size()) return turns[k].hi;
      return NEVER;
    endfunction

    // A put stays in its array until the second turn after it. The first bound is the earliest
    // that turn can come, the second the latest.
    static function longint put_held_until(longint at);
      int k;
      if (turns.size() == 0) return NEVER;
      k = 0;
      while (k < turns.size() && turns[k].hi < at) k++;
      return turn_lo(k + 1);
    endfunction

    static function longint put_gone_by(longint at);
      int k;
      if (turns.size() == 0) return NEVER;
      k = 0;
      while (turn_lo(k) <= at) k++;
      return turn_hi(k + 1);
    endfunction

    // Number of the first turn that can come after a cycle
    static function int turn_after(longint at);
      int k;
      k = 0;
      while (k < turns.size() && turns[k].hi < at) k++;
      return k;
    endfunction

    static function int filter_index(bit [63:0] sig, int way);
      return int'(sig[32 + 8*way +: 8]);
    endfunction

    // Own put not yet cleared: the filter must still match
    static function bit filter_sure(bit [63:0] sig, longint now);
      longint at;
      if (!filter_sig_put.exists(sig)) return 0;
      at = filter_sig_put[sig];
      settle_turns(now);
      return (now - at) < turn_bound(at) || now < put_held_until(at);
    endfunction

    // Every bit of the signature may still be set: the filter may match, by the flow's own put
    // or by a false match on the puts of others
    static function bit filter_maybe(bit [63:0] sig, longint now);
      longint at;
      settle_turns(now);
      for (int w = 0; w < FILTER_WAYS; w++) begin
        at = filter_bit_put[w][filter_index(sig, w)];
        if (at < 0 || now >= put_gone_by(at)) return 0;
      end
      return 1;
    endfunction

    static function bit filter_has(bit [63:0] sig);
      return filter_sig_put.exists(sig);
    endfunction

    static function void filter_put(bit [63:0] sig, longint now);
      filter_sig_put[sig] = now;
      for (int w = 0; w < FILTER_WAYS; w++) filter_bit_put[w][filter_index(sig, w)] = now;
    endfunction

    // ----------------------------------------------------------------
    // Load counters
    // ----------------------------------------------------------------

    static function void load_add(longint accept, int port, bit [13:0] length, bit pick);
      load_add_t add;
      longint sum;
      add.accept = accept;
      add.port = port;
      add.amount = longint'(length) * longint'(weight[port]);
      add.pick = pick;
      sum = longint'(load_total[port]) + add.amount;
      if (sum > 64'hFFFF_FFFF) sum = 64'hFFFF_FFFF;
      load_total[port] = sum;
      recent_adds.push_back(add);
      while (recent_adds.size() > 0 && recent_adds[0].accept < accept - 64) void'(recent_adds.pop_front());
    endfunction

    // Least-loaded test: port chosen must be least in some view that lies
    // between the adds the pick must have seen and every add decided before it.
    static function bit pick_allowed(longint accept, int group, int index, bit [15:0] eligible,
                                        output longint slack);
      longint certain [16];
      longint possible [16];
      bit ok;
      for (int i = 0; i < 16; i++) begin
        possible[i] = load_total[group*16 + i];
        certain[i] = possible[i];
      end
      for (int k = recent_adds.size() - 1; k >= 0; k--) begin
        load_add_t add;
        add = recent_adds[k];
        if (add.accept <= accept - SEEN_UPDATE) break;
        if (add.port / 16 != group) continue;
        if (add.pick && add.accept <= accept - SEEN_PICK) continue;
        certain[add.port % 16] -= add.amount;
      end
      ok = eligible[index];
      slack = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int i = 0; i < 16; i++) begin
        if (!eligible[i] || i == index) continue;
        if (i < index && !(certain[index] < possible[i])) ok = 0;
        if (i > index && !(certain[index] <= possible[i])) ok = 0;
        if (possible[i] - certain[index] < slack) slack = possible[i] - certain[index];
      end
      return ok;
    endfunction

    // ----------------------------------------------------------------
    // Scoreboard of one decision
    // ----------------------------------------------------------------

    static function string kind_name(bit [31:0] decision);
      string name;
      name = "";
      if (decision[DEC_HIT]) name = {name, "hit "};
      if (decision[DEC_LEARNED]) name = {name, "learned "};
      if (decision[DEC_PENDING]) name = {name, "learn_pending "};
      if (decision[DEC_NOT_LEARNED]) name = {name, "not_learned "};
      if (decision[DEC_REBOUND]) name = {name, "rebound "};
      if (decision[DEC_NO_PORT]) name = {name, "no_port "};
      return name;
    endfunction

    static function bit port_known(bit [63:0] sig, int port);
      if (!flow_ports.exists(sig)) return 0;
      return flow_ports[sig][port];
    endfunction

    // A flow aged out of the table is a new flow at its next descriptor
    static function void forget(bit [63:0] sig);
      flow_state.delete(sig);
      flow_ports.delete(sig);
      flow_last.delete(sig);
      flow_pinned.delete(sig);
    endfunction

    static function void bind_port(bit [63:0] sig, int port);
      if (!flow_ports.exists(sig)) flow_ports[sig] = '0;
      flow_ports[sig][port] = 1;
      flow_last[sig] = 6'(port);
    endfunction

    // Returns "" when the decision agrees with the specification
    static function string check_decision(bit [31:0] decision, bit [15:0] tag, bit [63:0] sig,
                                             int group, bit [13:0] length, longint accept,
                                             bit least_on, bit pin = 0);
      bit [63:0] masks [$];
      bit [63:0] links [$];
      int kinds;
      int port;
      int index;
      int state;
      bit sure;
      bit maybe;
      bit on_rendezvous;
      bit by_hash;
      bit ok;
      longint slack;
      string why;

      port = int'(decision[21:16]);
      index = port % 16;
      state = flow_state.exists(sig) ? flow_state[sig] : FLOW_NONE;
      sure = filter_sure(sig, accept);
      maybe = filter_maybe(sig, accept);
      candidate_masks(accept, masks, links);

      // Decision format
      if (decision[15:0] != tag)
        return $sformatf("tag %h, expected %h", decision[15:0], tag);
      if (decision[31:28] != 0)
        return $sformatf("bits 31:28 = %h, expected 0", decision[31:28]);
      kinds = int'(decision[DEC_HIT]) + int'(decision[DEC_LEARNED]) + int'(decision[DEC_PENDING]) +
              int'(decision[DEC_NOT_LEARNED]) + int'(decision[DEC_NO_PORT]);
      if (kinds != 1)
        return $sformatf("flags %s: exactly one kind expected", kind_name(decision));
      if (decision[DEC_REBOUND] && !decision[DEC_HIT])
        return $sformatf("flags %s: rebound without hit", kind_name(decision));

      // No port
      if (decision[DEC_NO_PORT]) begin
        if (port != 0) return $sformatf("no_port with port %0d", port);
        ok = 0;
        foreach (masks[m]) if (masks[m][group*16 +: 16] == 0) ok = 1;
        if (!ok) return $sformatf("no_port, but group %0d had up ports (mask %h)", group,
                                  masks[0][group*16 +: 16]);
        count_kind[5]++;
        count_decided++;
        return "";
      end

      if (port / 16 != group)
        return $sformatf("port %0d outside group %0d", port, group);

      // In stepping B a hit keeps a disabled port whose link is up
      ok = 0;
      if (decision[DEC_HIT] && !decision[DEC_REBOUND]) foreach (links[m]) ok |= links[m][port];
      else foreach (masks[m]) ok |= masks[m][port];
      if (!ok) return $sformatf("port %0d was down or disabled (mask %h link %h)", port, masks[0], link_now);

      on_rendezvous = 0;
      foreach (masks[m]) if (rendezvous(sig, masks[m][group*16 +: 16], rseed) == index) on_rendezvous = 1;

      // A learned flow on its rendezvous port may have matched the filter, falsely or not
      by_hash = decision[DEC_PENDING] || decision[DEC_NOT_LEARNED];
      if (decision[DEC_LEARNED] && (sure || (maybe && on_rendezvous))) by_hash = 1;

      // Hit on a bound port
      if (decision[DEC_HIT] && !decision[DEC_REBOUND]) begin
        if (state == FLOW_NONE) return "hit on a flow that was never decided since reset";
        if (!port_known(sig, port))
          return $sformatf("hit on port %0d, flow is bound to port %0d", port, flow_last[sig]);
        flow_last[sig] = 6'(port);
        count_kind[0]++;
      end

      // Rebound to the rendezvous port, from a port that was down (stepping B: its link)
      else if (decision[DEC_REBOUND]) begin
        if (state == FLOW_NONE) return "rebound on a flow that was never decided since reset";
        ok = 0;
        foreach (masks[m])
          if ((flow_ports[sig] & ~links[m]) != 0 && rendezvous(sig, masks[m][group*16 +: 16], rseed) == index)
            ok = 1;
        if (!ok)
          return $sformatf("rebound from port %0d to %0d, rendezvous port %0d (mask %h link %h)",
                           flow_last[sig], port, group*16 + rendezvous(sig, masks[0][group*16 +: 16], rseed),
                           masks[0], links[0]);
        bind_port(sig, port);
        count_kind[4]++;
      end

      // Hash decided: exactly the rendezvous port
      else if (by_hash) begin
        if (state == FLOW_LEARNED && !decision[DEC_LEARNED])
          return $sformatf("%sfor a flow learned on port %0d", kind_name(decision), flow_last[sig]);
        if (state == FLOW_LEARNED)
          return $sformatf("learned again, flow was learned on port %0d", flow_last[sig]);
        // Filter rule ahead of the move search
        if (decision[DEC_PENDING] && sure)
          return "learn_pending for a flow that the filter holds";
        if (!on_rendezvous) begin
          if (decision[DEC_LEARNED] && state == FLOW_HASHED)
            return $sformatf("learned on port %0d, flow was decided by the hash on port %0d and is held by the filter",
                             port, flow_last[sig]);
          return $sformatf("%sport %0d, rendezvous port %0d (mask %h)", kind_name(decision), port,
                           group*16 + rendezvous(sig, masks[0][group*16 +: 16], rseed), masks[0]);
        end
        if (decision[DEC_NOT_LEARNED]) begin
          if (!maybe) count_not_learned_logged++;
          else if (!sure) count_not_learned_unsure++;
        end
        if (decision[DEC_LEARNED] && !sure && state != FLOW_HASHED) count_false_match++;
        if (!decision[DEC_LEARNED]) filter_put(sig, accept);
        bind_port(sig, port);
        flow_state[sig] = decision[DEC_LEARNED] ? FLOW_LEARNED : FLOW_HASHED;
        if (decision[DEC_LEARNED]) begin
          count_kind[1]++;
          flow_pinned[sig] = pin;
          if (pin) count_learned_pinned++;
        end
        else if (decision[DEC_PENDING]) count_kind[2]++;
        else count_kind[3]++;
      end

      // Learned by a pick: least loaded within the stated tolerance
      else begin
        if (state == FLOW_LEARNED)
          return $sformatf("learned again, flow was learned on port %0d", flow_last[sig]);
        ok = 0;
        foreach (masks[m])
          if (masks[m][port] && (!least_on || pick_allowed(accept, group, index, masks[m][group*16 +: 16], slack)))
            ok = 1;
        if (!ok) begin
          why = $sformatf("learned on port %0d, not least loaded:", port);
          for (int i = 0; i < 16; i++)
            if (masks[0][group*16 + i]) why = {why, $sformatf(" %0d:%0d", group*16 + i, load_total[group*16 + i])};
          if (state == FLOW_HASHED) why = {why, $sformatf(", flow was decided by the hash on port %0d", flow_last[sig])};
          return why;
        end
        if (least_on) begin
          void'(pick_allowed(accept, group, index, masks[0][group*16 +: 16], slack));
          if (worst_pick_slack < 0 || slack < worst_pick_slack) worst_pick_slack = slack;
          count_picks_checked++;
        end
        bind_port(sig, port);
        flow_state[sig] = FLOW_LEARNED;
        flow_pinned[sig] = pin;
        if (pin) count_learned_pinned++;
        count_kind[1]++;
        load_add(accept, port, length, 1);
        count_decided++;
        return "";
      end

      load_add(accept, port, length, 0);
      count_decided++;
      return "";
    endfunction

    // ----------------------------------------------------------------
    // Exact predictions while nothing else is in flight
    // ----------------------------------------------------------------

    static function int least_port(int group);
      bit [63:0] up;
      int best;
      up = link_now & enable_now;
      best = -1;
      for (int i = 0; i < 16; i++)
        if (up[group*16 + i] && (best < 0 || load_total[group*16 + i] < load_total[best])) best = group*16 + i;
      return best;
    endfunction

    static function int rendezvous_port(bit [63:0] sig, int group);
      bit [63:0] up;
      int index;
      up = link_now & enable_now;
      index = rendezvous(sig, up[group*16 +: 16], rseed);
      return (index < 0) ? -1 : group*16 + index;
    endfunction

    // ----------------------------------------------------------------
    // Load decay
    // ----------------------------------------------------------------

    static function bit [31:0] decay_steps(bit [31:0] value, int shift, int steps);
      for (int k = 0; k < steps; k++) value = value - (value >> shift);
      return value;
    endfunction

  endclass

  // ----------------------------------------------------------------
  // Flows and descriptors
  // ----------------------------------------------------------------

  class flow_maker;

    static bit [63:0] equal_seed;
    static bit [63:0] rng_state;

    // Pin bit of new descriptors: -1 random, else the value
    static int pin_choice = -1;

    // Own generator, so that a seed gives the same flows in every simulator
    static function bit [31:0] rand32();
      rng_state = rng_state * 64'h5851F42D4C957F2D + 64'h14057B7EF767814F;
      return rng_state[63:32];
    endfunction

    static function int rand_range(int low, int high = 0);
      int span;
      if (low > high) begin
        span = low;
        low = high;
        high = span;
      end
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    static function flow_t random_flow(int group);
      flow_t f;
      f.ipv6 = (rand_range(99) < 30);
      f.src_addr = {rand32(), rand32(), rand32(), rand32()};
      f.dst_addr = {rand32(), rand32(), rand32(), rand32()};
      if (!f.ipv6) begin
        f.src_addr[127:32] = '0;
        f.dst_addr[127:32] = '0;
      end
      f.src_port = 16'(rand32());
      f.dst_port = 16'(rand32());
      f.protocol = (rand_range(1) == 0) ? 8'd6 : 8'd17;
      if (rand_range(99) < 3) begin
        f.dst_addr = f.src_addr;
        f.dst_port = f.src_port;
      end
      f.group = 2'(group);
      return f;
    endfunction

    static function bit [63:0] flow_sig(flow_t f);
      return ref_model::sig_of_key(fold_key(f));
    endfunction

    static function bit [13:0] random_length();
      int r;
      r = rand_range(99);
      if (r < 40) return 14'(rand_range(64, 128));
      if (r < 90) return 14'(rand_range(129, 1518));
      return 14'(rand_range(1519, 16383));
    endfunction

    // Either direction, junk in the ignored bits
    static function logic [351:0] make_desc(flow_t f, bit [13:0] length, bit [15:0] tag);
      logic [351:0] d;
      bit [127:0] a;
      bit [127:0] b;
      bit [15:0] pa;
      bit [15:0] pb;
      bit pin;
      if (rand_range(1)) begin
        a = f.src_addr; b = f.dst_addr; pa = f.src_port; pb = f.dst_port;
      end else begin
        a = f.dst_addr; b = f.src_addr; pa = f.dst_port; pb = f.src_port;
      end
      if (!f.ipv6) begin
        a[127:32] = {rand32(), rand32(), rand32()};
        b[127:32] = {rand32(), rand32(), rand32()};
      end
      d[127:0] = a;
      d[255:128] = b;
      d[271:256] = pa;
      d[287:272] = pb;
      d[295:288] = f.protocol;
      d[296] = f.ipv6;
      d[298:297] = f.group;
      d[312:299] = length;
      pin = 1'(rand32());
      d[313] = (pin_choice < 0) ? pin : 1'(pin_choice);
      d[329:314] = tag;
      d[351:330] = 22'(rand32());
      return d;
    endfunction

    static function flow_t desc_flow(logic [351:0] d);
      flow_t f;
      f.src_addr = d[127:0];
      f.dst_addr = d[255:128];
      f.src_port = d[271:256];
      f.dst_port = d[287:272];
      f.protocol = d[295:288];
      f.ipv6 = d[296];
      f.group = d[298:297];
      return f;
    endfunction

    // Row of a flow in one bank under a given seed
    static function int row_in(flow_t f, bit [63:0] seed);
      bit [298:0] key;
      key = fold_key(f);
      return int'(ref_model::base_of_key(key) ^ ref_model::bank_hash(seed, ref_model::sig_of_key(key)));
    endfunction

    static function flow_t flow_at(int bank, int row, int group);
      flow_t f;
      do f = random_flow(group); while (row_in(f, ref_model::default_seed[bank]) != row);
      return f;
    endfunction

    static function int row_of(flow_t f);
      bit [298:0] key;
      key = fold_key(f);
      return int'(ref_model::base_of_key(key) ^ ref_model::bank_hash(equal_seed, ref_model::sig_of_key(key)));
    endfunction

    // Flows whose row is the same in every bank once all seeds are equal
    static function flow_t flow_in_row(int row, int group);
      flow_t f;
      do f = random_flow(group); while (row_of(f) != row);
      return f;
    endfunction

  endclass

endpackage
