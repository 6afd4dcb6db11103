`timescale 1ns/1ps

package mmp_ref_pkg;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // register kinds
  localparam int REG_NONE = 0;
  localparam int REG_CLASS = 1;
  localparam int REG_ENABLE = 2;
  localparam int REG_PROFILE = 3;
  localparam int REG_CLASS_REARM = 4;
  localparam int REG_GROUP_REARM = 5;
  localparam int REG_PENDING = 6;
  localparam int REG_CLASS_TRIPPED = 7;
  localparam int REG_GROUP_TRIPPED = 8;
  localparam int REG_FILL_COUNT = 9;
  localparam int REG_MEMBERSHIP = 10;
  localparam int REG_FIRM_PROFILE = 11;
  localparam int REG_FIRM_REARM = 12;
  localparam int REG_FIRM_TRIPPED = 13;
  localparam int REG_FIRM_BITMAP = 14;

  // fence decisions
  localparam int FENCE_NO = 0;
  localparam int FENCE_YES = 1;
  localparam int FENCE_EITHER = 2;

  // purge events, taken after the fills accepted at the same edge
  localparam int EV_PRESENT = 1;
  localparam int EV_ACK = 2;

  typedef struct {
    bit valid;
    bit [31:0] start;
    longint unsigned count;
    longint unsigned pct;
    longint unsigned vol;
    longint delta;
  } counter_t;

  typedef struct packed {
    bit tripped;
    bit valid;
    bit [23:0] start;
    bit [63:0] vol;
    bit signed [63:0] delta;
  } firm_state_t;

  // one firm update with the profile values it was counted against
  typedef struct {
    bit [23:0] t;
    longint unsigned qty;
    longint delta;
    bit [31:0] window;
    bit [31:0] vol_limit;
    bit [31:0] delta_limit;
  } firm_step_t;

  typedef struct {
    bit pend;
    bit unseen;
    bit presented;
    bit maybe;
    bit [3:0] levels;
  } pending_t;

  typedef struct {
    int shard;
    longint t;
    bit [127:0] data;
    bit has_verdict;
    bit [15:0] verdict;
  } fill_t;

  typedef struct {
    int kind;
    int shard;
    longint t;
    bit [47:0] data;
  } event_t;

  // a re-arm that fills already accepted may see before or after them
  typedef struct {
    int shard;
    bit group;
    int index;
    bit applied;
    bit answered;
    longint answered_at;
  } rearm_window_t;

  typedef struct {
    int kind;
    int shard;
    int index;
    int field;
    bit writable;
    bit readable;
    bit [31:0] mask;
  } decode_t;

  function automatic longint unsigned sat_u(longint unsigned a, longint unsigned b, int width);
    longint unsigned max;
    longint unsigned sum;
    max = (width == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << width) - 1);
    sum = a + b;
    if (sum < a || sum > max)
      return max;
    return sum;
  endfunction

  function automatic longint sat_s(longint a, longint b, int width);
    longint max;
    longint min;
    longint sum;
    max = (width == 64) ? 64'sh7FFF_FFFF_FFFF_FFFF : ((64'sd1 <<< (width - 1)) - 1);
    min = -max - 1;
    sum = a + b;
    if (a >= 0 && b >= 0 && sum < 0)
      return max;
    if (a < 0 && b < 0 && sum >= 0)
      return min;
    if (sum > max)
      return max;
    if (sum < min)
      return min;
    return sum;
  endfunction

  function automatic longint unsigned magnitude(longint d);
    if (d < 0)
      return longint'(unsigned'(-d));
    return longint'(unsigned'(d));
  endfunction

  function automatic decode_t decode(bit [19:0] addr);
    decode_t r;
    bit [15:0] off;
    r.kind = REG_NONE;
    r.shard = -1;
    r.index = 0;
    r.field = 0;
    r.writable = 0;
    r.readable = 0;
    r.mask = 32'hFFFF_FFFF;
    off = addr[15:0] & 16'hFFFC;
    if (addr < 20'h40000) begin
      r.shard = addr[17:16];
      if (off < 16'h0400) begin
        r.kind = REG_CLASS;
        r.index = off[9:2];
      end else if (off < 16'h0420) begin
        r.kind = REG_ENABLE;
        r.index = off[4:2];
      end else if (off >= 16'h0800 && off < 16'h0C00) begin
        r.index = (off - 16'h0800) >> 6;
        r.field = off[5:2];
        if (r.field <= 4 || (r.field >= 8 && r.field <= 12)) begin
          r.kind = REG_PROFILE;
          if (r.field == 9 || r.field == 10)
            r.mask = 32'h0000_FFFF;
        end
      end else if (off == 16'h1000) begin
        r.kind = REG_CLASS_REARM;
      end else if (off == 16'h1004) begin
        r.kind = REG_GROUP_REARM;
      end else if (off >= 16'h1100 && off < 16'h1120) begin
        r.kind = REG_PENDING;
        r.index = off[4:2];
      end else if (off >= 16'h1120 && off < 16'h1140) begin
        r.kind = REG_CLASS_TRIPPED;
        r.index = off[4:2];
      end else if (off >= 16'h1140 && off < 16'h1160) begin
        r.kind = REG_GROUP_TRIPPED;
        r.index = off[4:2];
      end else if (off == 16'h1200) begin
        r.kind = REG_FILL_COUNT;
      end else if (off >= 16'h2000 && off < 16'h4000) begin
        r.kind = REG_MEMBERSHIP;
        r.index = (off - 16'h2000) >> 5;
        r.field = off[4:2];
      end
    end else if (addr < 20'h50000) begin
      if (off < 16'h0100) begin
        r.index = off[7:4];
        r.field = off[3:2];
        if (r.field <= 2) begin
          r.kind = REG_FIRM_PROFILE;
          r.mask = (r.field == 0) ? 32'h0000_FFFF : 32'h000F_FFFF;
        end
      end else if (off == 16'h1000) begin
        r.kind = REG_FIRM_REARM;
      end else if (off >= 16'h1100 && off < 16'h1140) begin
        r.kind = REG_FIRM_TRIPPED;
        r.index = off[5:2];
      end else if (off >= 16'h8000 && off < 16'hC000) begin
        r.kind = REG_FIRM_BITMAP;
        r.index = (off - 16'h8000) >> 5;
        r.field = off[4:2];
      end
    end
    case (r.kind)
      REG_CLASS, REG_ENABLE, REG_PROFILE, REG_MEMBERSHIP, REG_FIRM_PROFILE, REG_FIRM_BITMAP: begin
        r.writable = 1;
        r.readable = 1;
      end
      REG_CLASS_REARM, REG_GROUP_REARM, REG_FIRM_REARM:
        r.writable = 1;
      REG_PENDING, REG_CLASS_TRIPPED, REG_GROUP_TRIPPED, REG_FILL_COUNT, REG_FIRM_TRIPPED:
        r.readable = 1;
      default: ;
    endcase
    return r;
  endfunction

  // The updates of one firm entry since the block was last drained. Each stream keeps its fill
  // order and the order among streams is free, so every interleaving is followed. A node holds
  // the states reached after a given number of updates from each stream, and the node with every
  // update applied gives the outcomes that the block may show.
  class firm_orders;
    int streams[$];
    firm_step_t steps[8][$];
    firm_state_t nodes[bit [127:0]][$];
    bit [127:0] last;
    bit can_trip;
    bit unknown;

    function new();
      firm_state_t fresh;
      fresh = '{default: 0};
      nodes[0].push_back(fresh);
      last = 0;
      can_trip = 0;
      unknown = 0;
    endfunction

    function bit never_trips(firm_step_t u);
      return u.vol_limit >= 32'hF_FFFF && u.delta_limit >= 32'h8_0000;
    endfunction

    // Updates that can trip nothing leave only the tripped flags worth keeping. Their counters
    // are given up once they have too many orders, and a later update that can trip then fails.
    function void forget();
      firm_state_t base[$];
      firm_state_t flags[$];
      firm_state_t flag;
      base = nodes[0];
      foreach (base[i]) begin
        flag = '{tripped: base[i].tripped, default: 0};
        merge(flags, flag);
      end
      streams.delete();
      foreach (steps[d])
        steps[d].delete();
      nodes.delete();
      nodes[0] = flags;
      last = 0;
      unknown = 1;
    endfunction

    function int dim_of(int stream);
      foreach (streams[d])
        if (streams[d] == stream)
          return d;
      streams.push_back(stream);
      return streams.size() - 1;
    endfunction

    function bit [127:0] key(int x[8]);
      bit [127:0] k;
      k = 0;
      for (int d = 0; d < 8; d++)
        k[16 * d +: 16] = x[d];
      return k;
    endfunction

    function firm_state_t apply(firm_state_t e, firm_step_t u);
      if (e.tripped)
        return e;
      if (!e.valid || 24'(u.t - e.start) >= u.window) begin
        e.valid = 1;
        e.start = u.t;
        e.vol = sat_u(0, u.qty, 20);
        e.delta = sat_s(0, u.delta, 20);
      end else begin
        e.vol = sat_u(e.vol, u.qty, 20);
        e.delta = sat_s(e.delta, u.delta, 20);
      end
      // the counter of a tripped firm is not seen again before its re-arm
      if (e.vol > u.vol_limit || magnitude(e.delta) > u.delta_limit)
        e = '{tripped: 1, default: 0};
      return e;
    endfunction

    function void merge(ref firm_state_t states[$], input firm_state_t e);
      foreach (states[i])
        if (states[i] == e)
          return;
      states.push_back(e);
    endfunction

    // Party 1 of a fill follows party 0 of the same fill when both name this firm. Returns 0
    // where the outcome rests on more orders than are followed.
    function bit add(int stream, firm_step_t u);
      int d;
      int dims;
      int x[8];
      longint added;
      if (unknown) begin
        firm_state_t flags[$];
        flags = nodes[0];
        foreach (flags[i])
          if (!flags[i].tripped && !never_trips(u))
            return 0;
        return 1;
      end
      d = dim_of(stream);
      steps[d].push_back(u);
      dims = streams.size();
      can_trip |= !never_trips(u);
      added = 1;
      for (int j = 0; j < dims; j++)
        if (j != d)
          added *= steps[j].size() + 1;
      if (nodes.num() + added > (can_trip ? 400000 : 4096)) begin
        if (can_trip)
          return 0;
        forget();
        return 1;
      end
      foreach (x[j])
        x[j] = 0;
      x[d] = steps[d].size();

      // new nodes in odometer order, so each predecessor on another stream comes first
      forever begin
        firm_state_t reached[$];
        for (int j = 0; j < dims; j++) begin
          int y[8];
          bit [127:0] from;
          firm_step_t v;
          firm_state_t earlier[$];
          if (x[j] == 0)
            continue;
          y = x;
          y[j]--;
          from = key(y);
          if (!nodes.exists(from))
            continue;
          v = steps[j][x[j] - 1];
          earlier = nodes[from];
          foreach (earlier[i])
            merge(reached, apply(earlier[i], v));
        end
        if (reached.size() != 0)
          nodes[key(x)] = reached;
        begin
          int k;
          for (k = 0; k < dims; k++) begin
            if (k == d)
              continue;
            if (x[k] < steps[k].size()) begin
              x[k]++;
              break;
            end
            x[k] = 0;
          end
          if (k == dims)
            break;
        end
      end
      for (int j = 0; j < dims; j++)
        x[j] = steps[j].size();
      last = key(x);
      return 1;
    endfunction

    function void outcome(output bit possible, output bit certain);
      firm_state_t final_states[$];
      final_states = nodes[last];
      possible = 0;
      certain = final_states.size() != 0;
      foreach (final_states[i])
        if (final_states[i].tripped)
          possible = 1;
        else
          certain = 0;
    endfunction

    // with every update applied, keep the final states that agree with what the block showed
    function bit collapse(bit keep_tripped, bit keep_untripped);
      firm_state_t all_states[$];
      firm_state_t final_states[$];
      all_states = nodes[last];
      foreach (all_states[i])
        if (all_states[i].tripped ? keep_tripped : keep_untripped)
          final_states.push_back(all_states[i]);
      streams.delete();
      foreach (steps[d])
        steps[d].delete();
      nodes.delete();
      nodes[0] = final_states;
      last = 0;
      can_trip = 0;
      return final_states.size() != 0;
    endfunction
  endclass

  class mmp_ref;

    // configuration, with the SRAM tables known only where written (one bit per word)
    bit [31:0] class_table[4][256];
    bit class_known[4][256];
    bit enable[4][256];
    bit [31:0] class_profile[4][16][5];
    bit [31:0] group_profile[4][16][5];
    bit [255:0] membership[4][256];
    bit [7:0] membership_known[4][256];
    bit [31:0] firm_profile[16][3];
    bit [255:0] firm_bitmap[512];
    bit [7:0] firm_bitmap_known[512];

    // state
    counter_t class_counter[4][256];
    counter_t group_counter[4][256];
    firm_orders firm_order[512];
    bit class_tripped[4][256];
    bit group_tripped[4][256];
    bit firm_tripped[512];
    bit firm_open[512];
    bit firm_shown[512];
    bit firm_open_slot[4][256];
    pending_t pending[4][256];
    longint cause_t[4][256][4];
    int cause_n[4][256][4];
    longint maybe_until[4][256];
    longint unsigned fill_count[4];
    longint unsigned purge_count[4];

    rearm_window_t rearm_windows[$];

    // events
    fill_t fills[4][$];
    event_t events[$];
    longint fill_t_current;
    int current_fill_shard;

    // results
    int errors;
    int checked_verdicts;
    int checked_purges;
    int either_fences;
    int class_trips;
    int group_trips;
    int firm_trips;
    int open_firm_trips;
    int fenced_parties;
    int unarmed_parties;
    int max_errors_printed;
    bit trace;

    function new();
      errors = 0;
      checked_verdicts = 0;
      checked_purges = 0;
      either_fences = 0;
      class_trips = 0;
      group_trips = 0;
      firm_trips = 0;
      open_firm_trips = 0;
      fenced_parties = 0;
      unarmed_parties = 0;
      max_errors_printed = 20;
      foreach (class_known[s, c]) begin
        class_known[s][c] = 0;
        membership_known[s][c] = 0;
      end
      foreach (firm_bitmap_known[f])
        firm_bitmap_known[f] = 0;
      reset_core();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= max_errors_printed)
        $display("BENCH FAIL model: %s", msg);
    endfunction

    // rst_n clears every clk register and keeps the SRAM contents
    function void reset_core();
      foreach (enable[s, c]) begin
        enable[s][c] = 0;
        class_counter[s][c].valid = 0;
        group_counter[s][c].valid = 0;
        class_tripped[s][c] = 0;
        group_tripped[s][c] = 0;
        pending[s][c] = '{default: 0};
        firm_open_slot[s][c] = 0;
        clear_causes(s, c);
      end
      foreach (class_profile[s, p, k]) begin
        class_profile[s][p][k] = 0;
        group_profile[s][p][k] = 0;
      end
      foreach (firm_profile[p, k])
        firm_profile[p][k] = 0;
      foreach (firm_order[f])
        firm_fresh(f);
      for (int s = 0; s < 4; s++) begin
        fill_count[s] = 0;
        purge_count[s] = 0;
        fills[s].delete();
      end
      events.delete();
      rearm_windows.delete();
    endfunction

    // the end of BIST clears valid bits, tripped flags and enables, and leaves the March background in the tables
    function void bist_clear();
      foreach (enable[s, c]) begin
        if (pending[s][c].pend && !pending[s][c].maybe)
          fail($sformatf("shard %0d slot %0d still has a purge pending at the end of BIST", s, c));
        pending[s][c] = '{default: 0};
        firm_open_slot[s][c] = 0;
        enable[s][c] = 0;
        class_counter[s][c].valid = 0;
        group_counter[s][c].valid = 0;
        class_tripped[s][c] = 0;
        group_tripped[s][c] = 0;
        class_known[s][c] = 0;
        membership_known[s][c] = 0;
      end
      foreach (firm_order[f]) begin
        firm_fresh(f);
        firm_bitmap_known[f] = 0;
      end
    endfunction

    function void rearm(int s, bit group, int index);
      if (group) begin
        group_tripped[s][index] = 0;
        group_counter[s][index].valid = 0;
      end else begin
        class_tripped[s][index] = 0;
        class_counter[s][index].valid = 0;
      end
    endfunction

    // Opened by the bench for a re-arm that it sends while fills of the slot or group are in
    // flight. The fill whose answer shows the re-arm first takes it early. Otherwise it is taken
    // once every fill accepted before its response has been processed.
    function void open_rearm(int s, bit group, int index);
      rearm_window_t w;
      w.shard = s;
      w.group = group;
      w.index = index;
      w.applied = 0;
      w.answered = 0;
      w.answered_at = 0;
      rearm_windows.push_back(w);
    endfunction

    function bit answer_rearm(int s, bit group, int index, longint at);
      foreach (rearm_windows[i])
        if (rearm_windows[i].shard == s && rearm_windows[i].group == group && rearm_windows[i].index == index &&
            !rearm_windows[i].answered) begin
          rearm_windows[i].answered = 1;
          rearm_windows[i].answered_at = at;
          release_rearms(s, -1);
          return 1;
        end
      return 0;
    endfunction

    // take the answered re-arms of shard s that no fill older than next_t is waiting for
    function void release_rearms(int s, longint next_t);
      rearm_window_t kept[$];
      longint oldest;
      oldest = next_t;
      if (fills[s].size() != 0 && (oldest < 0 || fills[s][0].t < oldest))
        oldest = fills[s][0].t;
      foreach (rearm_windows[i]) begin
        rearm_window_t w;
        w = rearm_windows[i];
        if (w.shard == s && w.answered && (w.applied || oldest < 0 || oldest >= w.answered_at)) begin
          if (!w.applied)
            rearm(s, w.group, w.index);
        end else begin
          kept.push_back(w);
        end
      end
      rearm_windows = kept;
    endfunction

    // configuration writes as the block takes them, at the edge of the response
    function void apply_write(bit [19:0] addr, bit [31:0] data, longint at = 0);
      decode_t d;
      d = decode(addr);
      data &= d.mask;
      case (d.kind)
        REG_CLASS: begin
          class_table[d.shard][d.index] = data;
          class_known[d.shard][d.index] = 1;
        end
        REG_ENABLE:
          for (int i = 0; i < 32; i++)
            enable[d.shard][32 * d.index + i] = data[i];
        REG_PROFILE:
          if (d.field < 8)
            class_profile[d.shard][d.index][d.field] = data;
          else
            group_profile[d.shard][d.index][d.field - 8] = data;
        REG_CLASS_REARM:
          if (!answer_rearm(d.shard, 0, data[7:0], at))
            rearm(d.shard, 0, data[7:0]);
        REG_GROUP_REARM:
          if (!answer_rearm(d.shard, 1, data[7:0], at))
            rearm(d.shard, 1, data[7:0]);
        REG_MEMBERSHIP: begin
          membership[d.shard][d.index][32 * d.field +: 32] = data;
          membership_known[d.shard][d.index][d.field] = 1;
        end
        REG_FIRM_PROFILE:
          firm_profile[d.index][d.field] = data;
        REG_FIRM_REARM:
          firm_fresh(data[8:0]);
        REG_FIRM_BITMAP: begin
          firm_bitmap[d.index][32 * d.field +: 32] = data;
          firm_bitmap_known[d.index][d.field] = 1;
        end
        default: ;
      endcase
    endfunction

    // response of an access, with the core out of reset and no BIST
    function bit [1:0] expected_resp(bit [19:0] addr, bit write, bit [3:0] strb, output bit either_slverr);
      decode_t d;
      d = decode(addr);
      either_slverr = 0;
      if (d.kind == REG_NONE) begin
        either_slverr = write && strb != 4'hF;
        return DECERR;
      end
      if (write && (strb != 4'hF || !d.writable))
        return SLVERR;
      if (!write && !d.readable)
        return SLVERR;
      return OKAY;
    endfunction

    // read data, with known clear where the register holds no defined value
    function bit [31:0] read_value(bit [19:0] addr, output bit known);
      decode_t d;
      bit [31:0] v;
      d = decode(addr);
      known = 1;
      v = 0;
      case (d.kind)
        REG_CLASS: begin
          v = class_table[d.shard][d.index];
          known = class_known[d.shard][d.index];
        end
        REG_ENABLE:
          v = enable_word(d.shard, d.index);
        REG_PROFILE:
          v = (d.field < 8) ? class_profile[d.shard][d.index][d.field] : group_profile[d.shard][d.index][d.field - 8];
        REG_PENDING:
          for (int i = 0; i < 32; i++)
            v[i] = pending[d.shard][32 * d.index + i].pend;
        REG_CLASS_TRIPPED:
          for (int i = 0; i < 32; i++)
            v[i] = class_tripped[d.shard][32 * d.index + i];
        REG_GROUP_TRIPPED:
          for (int i = 0; i < 32; i++)
            v[i] = group_tripped[d.shard][32 * d.index + i];
        REG_FILL_COUNT:
          v = fill_count[d.shard][31:0];
        REG_MEMBERSHIP: begin
          v = membership[d.shard][d.index][32 * d.field +: 32];
          known = membership_known[d.shard][d.index][d.field];
        end
        REG_FIRM_PROFILE:
          v = firm_profile[d.index][d.field];
        REG_FIRM_TRIPPED:
          for (int i = 0; i < 32; i++)
            v[i] = firm_tripped[32 * d.index + i];
        REG_FIRM_BITMAP: begin
          v = firm_bitmap[d.index][32 * d.field +: 32];
          known = firm_bitmap_known[d.index][d.field];
        end
        default:
          known = 0;
      endcase
      return v;
    endfunction

    // bits of a read that the model compares, where a firm may or may not have tripped
    function bit [31:0] read_care(bit [19:0] addr);
      decode_t d;
      bit [31:0] care;
      d = decode(addr);
      care = '1;
      if (d.kind == REG_FIRM_TRIPPED)
        for (int i = 0; i < 32; i++)
          care[i] = !firm_open[32 * d.index + i];
      return care;
    endfunction

    // a firm flag read after a drain settles which outcome the block took
    function void note_read(bit [19:0] addr, bit [31:0] data);
      decode_t d;
      d = decode(addr);
      if (d.kind != REG_FIRM_TRIPPED)
        return;
      for (int i = 0; i < 32; i++) begin
        int f;
        f = 32 * d.index + i;
        if (firm_open[f] && firm_order[f].streams.size() == 0)
          firm_settle(f, data[i], !data[i]);
      end
    endfunction

    // a read of a state register is exact only while nothing is in flight
    function bit settled();
      for (int s = 0; s < 4; s++)
        if (fills[s].size() != 0)
          return 0;
      return events.size() == 0;
    endfunction

    function bit [31:0] enable_word(int s, int w);
      bit [31:0] v;
      for (int i = 0; i < 32; i++)
        v[i] = enable[s][32 * w + i];
      return v;
    endfunction

    // nothing in flight and no purge owed
    function bit quiet();
      if (!settled())
        return 0;
      for (int s = 0; s < 4; s++)
        if (any_pending(s, 0))
          return 0;
      return 1;
    endfunction

    // purges that a late merge may or may not have raised are no longer owed
    function void clear_maybe();
      foreach (pending[s, c])
        if (pending[s][c].maybe)
          pending[s][c] = '{default: 0};
    endfunction

    function bit any_pending(int s, bit count_maybe);
      for (int c = 0; c < 256; c++)
        if (pending[s][c].pend && (count_maybe || !pending[s][c].maybe))
          return 1;
      return 0;
    endfunction

    // port events, noted as they happen
    function void note_fill(int s, longint t, bit [127:0] data);
      fill_t f;
      f.shard = s;
      f.t = t;
      f.data = data;
      f.has_verdict = 0;
      f.verdict = 0;
      fills[s].push_back(f);
    endfunction

    function void note_verdict(int s, longint t, bit [15:0] v);
      foreach (fills[s][i])
        if (!fills[s][i].has_verdict) begin
          fills[s][i].has_verdict = 1;
          fills[s][i].verdict = v;
          return;
        end
      fail($sformatf("shard %0d verdict %h at cycle %0d with no fill outstanding", s, v, t));
    endfunction

    function void note_event(int kind, int s, longint t, bit [47:0] data);
      event_t e;
      e.kind = kind;
      e.shard = s;
      e.t = t;
      e.data = data;
      events.push_back(e);
    endfunction

    // take every event whose turn has come, a fill waiting for its verdict
    function void step(bit drain);
      forever begin
        int best_shard;
        longint best_t;
        best_shard = -1;
        best_t = 0;
        for (int s = 0; s < 4; s++)
          if (fills[s].size() != 0 && (best_shard < 0 || fills[s][0].t < best_t)) begin
            best_shard = s;
            best_t = fills[s][0].t;
          end
        if (events.size() != 0 && (best_shard < 0 || events[0].t < best_t)) begin
          take_event(events.pop_front());
          continue;
        end
        if (best_shard < 0)
          return;
        if (!fills[best_shard][0].has_verdict) begin
          if (drain) begin
            fail($sformatf("shard %0d fill accepted at cycle %0d has no verdict", best_shard, best_t));
            fills[best_shard].delete();
            continue;
          end
          return;
        end
        if (rearm_windows.size() != 0)
          release_rearms(best_shard, best_t);
        process_fill(fills[best_shard].pop_front());
        if (rearm_windows.size() != 0)
          release_rearms(best_shard, -1);
      end
    endfunction

    // fills still without a verdict when rst_n falls are lost
    function void drop_unfinished();
      step(0);
      for (int s = 0; s < 4; s++)
        fills[s].delete();
      events.delete();
    endfunction

    function void take_event(event_t e);
      case (e.kind)
        EV_PRESENT: take_present(e.shard, e.t, e.data);
        EV_ACK: take_ack(e.shard, e.t, e.data);
        default: ;
      endcase
    endfunction

    function void take_present(int s, longint t, bit [47:0] d);
      int c;
      c = d[7:0];
      if (!pending[s][c].pend) begin
        fail($sformatf("shard %0d purge of slot %0d presented at cycle %0d with none pending", s, c, t));
        return;
      end
      pending[s][c].presented = 1;
      pending[s][c].maybe = 0;
      firm_open_slot[s][c] = 0;
      if (d[18:17] == 3 && firm_open[d[16:8]])
        firm_shows_trip(d[16:8]);
    endfunction

    function void take_ack(int s, longint t, bit [47:0] d);
      int c;
      int level;
      bit [3:0] late;
      longint latest;
      c = d[7:0];
      if (trace)
        $display("model %0d: shard %0d ack slot %0d", t, s, c);
      level = d[18:17];
      checked_purges++;
      if (!pending[s][c].pend) begin
        fail($sformatf("shard %0d purge %h of slot %0d accepted at cycle %0d with none pending", s, d, c, t));
        purge_count[s]++;
        return;
      end
      if (!pending[s][c].levels[level])
        fail($sformatf("shard %0d purge of slot %0d at cycle %0d level %0d, expected mask %b", s, c, t, level, pending[s][c].levels));
      if (class_known[s][c] && d[16:8] != class_table[s][c][20:12])
        fail($sformatf("shard %0d purge of slot %0d at cycle %0d firm %0d, expected %0d", s, c, t, d[16:8], class_table[s][c][20:12]));
      if (d[47:19] != 29'(purge_count[s]))
        fail($sformatf("shard %0d purge of slot %0d sequence %0d, expected %0d", s, c, d[47:19], 29'(purge_count[s])));
      purge_count[s]++;
      pending[s][c] = '{default: 0};

      // A cause merged into this purge may have been raised only after it was accepted. A class
      // trip sets its fence within a few cycles, while a group trip waits for the membership macro
      // and a firm trip crosses the top, both without a bound under contention.
      late = 0;
      latest = t;
      for (int l = 1; l < 4; l++)
        if (cause_n[s][c][l] > (l == level ? 1 : 0) && (l > 1 || cause_t[s][c][l] + 8 > t)) begin
          late[l] = 1;
          if (l > 1)
            latest = -1;
          else if (latest >= 0)
            latest = cause_t[s][c][l] + 12;
        end
      for (int l = 1; l < 4; l++)
        if (late[l])
          cause_n[s][c][l] = 1;
        else
          cause_n[s][c][l] = 0;
      if (late != 0) begin
        pending[s][c].pend = 1;
        pending[s][c].unseen = 1;
        pending[s][c].maybe = 1;
        pending[s][c].levels = late;
        maybe_until[s][c] = latest;
      end
    endfunction

    function void clear_causes(int s, int c);
      for (int l = 0; l < 4; l++) begin
        cause_t[s][c][l] = -1000;
        cause_n[s][c][l] = 0;
      end
    endfunction

    // With exact set the fence starts with the tripping fill (own class trip, or a trip of the
    // slot's own group). Otherwise it starts somewhere before the purge is first presented.
    function void raise_purge(int s, int c, int level, longint t, bit exact, bit open = 0);
      bit recent;
      if (trace)
        $display("model %0d: shard %0d raise slot %0d level %0d%s", t, s, c, level, pending[s][c].pend ? " (merged)" : "");
      if (pending[s][c].pend) begin
        // until the purge is presented, an earlier cause that waits for the membership macro or
        // comes from the top may reach the fence after this one
        recent = pending[s][c].unseen || pending[s][c].maybe || cause_n[s][c][2] > 0 || cause_n[s][c][3] > 0 ||
                 (cause_n[s][c][1] > 0 && cause_t[s][c][1] + 8 > t);
        if (recent && !pending[s][c].presented)
          pending[s][c].levels[level] = 1;
        if (!open)
          pending[s][c].maybe = 0;
        if (exact)
          pending[s][c].unseen = 0;
        cause_t[s][c][level] = t;
        cause_n[s][c][level]++;
        return;
      end
      pending[s][c].pend = 1;
      pending[s][c].unseen = !exact;
      pending[s][c].presented = 0;
      pending[s][c].maybe = open;
      pending[s][c].levels = 4'b1 << level;
      maybe_until[s][c] = -1;
      firm_open_slot[s][c] = open;
      clear_causes(s, c);
      cause_t[s][c][level] = t;
      cause_n[s][c][level] = 1;
    endfunction

    function int fence_of(int s, int c);
      if (!pending[s][c].pend)
        return FENCE_NO;
      if (pending[s][c].maybe)
        return FENCE_EITHER;
      if (pending[s][c].unseen && !pending[s][c].presented)
        return FENCE_EITHER;
      return FENCE_YES;
    endfunction

    function void update(ref counter_t e, input bit [31:0] t, input bit [31:0] window, input longint unsigned pct,
                         input longint unsigned qty, input longint delta, input int count_w, input int pct_w,
                         input int vol_w, input int delta_w);
      if (!e.valid || (t - e.start) >= window) begin
        e.valid = 1;
        e.start = t;
        e.count = sat_u(0, 1, count_w);
        e.pct = sat_u(0, pct, pct_w);
        e.vol = sat_u(0, qty, vol_w);
        e.delta = sat_s(0, delta, delta_w);
      end else begin
        e.count = sat_u(e.count, 1, count_w);
        e.pct = sat_u(e.pct, pct, pct_w);
        e.vol = sat_u(e.vol, qty, vol_w);
        e.delta = sat_s(e.delta, delta, delta_w);
      end
    endfunction

    function bit over(counter_t e, bit [31:0] lim[5]);
      return e.count > lim[1] || e.pct > lim[2] || e.vol > lim[3] || magnitude(e.delta) > lim[4];
    endfunction

    // the tripped bit of a party counted now, without changing the counters
    function bit would_trip(int s, int c, int g, bit [31:0] t, longint unsigned pct, longint unsigned qty,
                            longint delta, bit [31:0] climit[5], bit [31:0] glimit[5]);
      counter_t e;
      bit trip;
      e = class_counter[s][c];
      update(e, t, climit[0], pct, qty, delta, 32, 64, 64, 64);
      trip = over(e, climit) && !class_tripped[s][c];
      e = group_counter[s][g];
      update(e, t, glimit[0], pct, qty, delta, 16, 16, 32, 32);
      return trip || (over(e, glimit) && !group_tripped[s][g]);
    endfunction

    function void firm_fresh(int f);
      firm_order[f] = new();
      firm_tripped[f] = 0;
      firm_open[f] = 0;
      firm_shown[f] = 0;
    endfunction

    // purges of a firm trip, open while some order of the firm's updates does not trip it
    function void firm_purges(int f, longint when, bit open);
      if (firm_bitmap_known[f] != '1)
        fail($sformatf("firm %0d tripped with its group bitmap not written since reset or BIST", f));
      for (int s = 0; s < 4; s++)
        for (int g = 0; g < 256; g++)
          if (firm_bitmap[f][g]) begin
            if (membership_known[s][g] != '1)
              fail($sformatf("firm %0d tripped and names group %0d, whose membership in shard %0d is not written", f, g, s));
            for (int c = 0; c < 256; c++)
              if (membership[s][g][c]) begin
                if (!class_known[s][c])
                  fail($sformatf("firm %0d tripped and names shard %0d slot %0d, whose class table entry is not written", f, s, c));
                if (class_table[s][c][20:12] == f)
                  raise_purge(s, c, 3, when, 0, open);
              end
          end
    endfunction

    // the open purges of a firm that has now tripped in every order are owed
    function void firm_owed(int f);
      firm_tripped[f] = 1;
      firm_open[f] = 0;
      firm_trips++;
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 256; c++)
          if (firm_open_slot[s][c] && class_table[s][c][20:12] == f) begin
            firm_open_slot[s][c] = 0;
            if (pending[s][c].pend && pending[s][c].maybe)
              pending[s][c].maybe = 0;
          end
    endfunction

    // a firm purge seen while the trip was open
    function void firm_shows_trip(int f);
      if (trace)
        $display("model: firm %0d shown tripped", f);
      firm_shown[f] = 1;
      firm_owed(f);
    endfunction

    function void firm_settle(int f, bit keep_tripped, bit keep_untripped);
      bit possible;
      bit certain;
      if (!firm_order[f].collapse(keep_tripped, keep_untripped)) begin
        fail($sformatf("firm %0d %s, which no order of its updates gives", f, keep_tripped ? "tripped" : "did not trip"));
        firm_fresh(f);
        return;
      end
      firm_order[f].outcome(possible, certain);
      if (certain && firm_open[f])
        firm_owed(f);
      firm_tripped[f] = certain;
      firm_open[f] = possible && !certain;
      if (!firm_open[f])
        for (int s = 0; s < 4; s++)
          for (int c = 0; c < 256; c++)
            if (firm_open_slot[s][c] && class_table[s][c][20:12] == f)
              firm_open_slot[s][c] = 0;
    endfunction

    // With the block drained every update has been applied. A firm whose purge was shown has
    // tripped, and one with an open purge of a slot that was never shown has not.
    function void firm_drained();
      foreach (firm_order[f]) begin
        bit unshown;
        unshown = 0;
        if (firm_open[f])
          for (int s = 0; s < 4; s++)
            for (int c = 0; c < 256; c++)
              if (firm_open_slot[s][c] && pending[s][c].pend && pending[s][c].maybe && class_table[s][c][20:12] == f)
                unshown = 1;
        if (firm_shown[f] && unshown)
          fail($sformatf("firm %0d purged some of its slots and not others", f));
        if (firm_order[f].streams.size() != 0 || firm_open[f] || firm_shown[f])
          firm_settle(f, !unshown, !firm_shown[f]);
        firm_shown[f] = 0;
      end
    endfunction

    function void firm_update(int f, int s, int p, bit [31:0] t, int profile, longint unsigned qty,
                              longint delta, longint when);
      firm_step_t u;
      bit possible;
      bit certain;
      u.t = t[31:8];
      u.qty = qty;
      u.delta = delta;
      u.window = firm_profile[profile][0];
      u.vol_limit = firm_profile[profile][1];
      u.delta_limit = firm_profile[profile][2];
      if (!firm_order[f].add(2 * s + p, u)) begin
        fail($sformatf("firm %0d: its outcome rests on more orders of its updates than the model follows", f));
        firm_fresh(f);
      end
      firm_order[f].outcome(possible, certain);
      if (firm_shown[f])
        return;
      if (possible && !firm_tripped[f] && !firm_open[f]) begin
        firm_purges(f, when, !certain);
        if (!certain)
          open_firm_trips++;
      end
      if (certain && !firm_tripped[f]) begin
        if (firm_open[f])
          firm_owed(f);
        else
          firm_trips++;
      end
      firm_tripped[f] = certain;
      firm_open[f] = possible && !certain;
    endfunction

    function void process_fill(fill_t f);
      int s;
      int fence[2];
      bit [4:0] expect_r[2];
      bit [4:0] care[2];
      bit [4:0] got[2];
      bit [5:0] seq;
      s = f.shard;
      got[0] = f.verdict[4:0];
      got[1] = f.verdict[9:5];


      for (int p = 0; p < 2; p++) begin
        int b;
        int c;
        int g;
        int fi;
        int profile;
        bit [31:0] entry;
        longint unsigned qty;
        longint unsigned size;
        longint unsigned pct;
        longint delta;
        bit tripped;
        bit unarmed;
        bit [31:0] climit[5];
        bit [31:0] glimit[5];
        b = 48 + 40 * p;
        care[p] = 5'b11111;
        expect_r[p] = 0;
        if (!f.data[b])
          continue;
        c = f.data[b + 1 +: 8];
        if (!enable[s][c]) begin
          expect_r[p] = 5'b00001;
          continue;
        end
        // party 0 counts as earlier than party 1, so party 1 sees the fences party 0 raised
        fence[p] = fence_of(s, c);

        // an open fence is settled by what the block answered
        if (fence[p] == FENCE_EITHER) begin
          either_fences++;
          if (got[p][2]) begin
            fence[p] = FENCE_YES;
            pending[s][c].maybe = 0;
            pending[s][c].unseen = 0;
          end else begin
            fence[p] = FENCE_NO;
            if (pending[s][c].maybe && maybe_until[s][c] >= 0 && f.t > maybe_until[s][c])
              pending[s][c] = '{default: 0};
          end
        end
        if (fence[p] == FENCE_YES) begin
          expect_r[p] = 5'b00101;
          care[p][1] = 0;
          fenced_parties++;
          continue;
        end

        if (!class_known[s][c])
          fail($sformatf("shard %0d slot %0d counted with its class table entry not written since reset or BIST", s, c));
        entry = class_table[s][c];
        profile = entry[3:0];
        g = entry[11:4];
        fi = entry[20:12];
        qty = f.data[47:32];
        size = f.data[b + 9 +: 16];
        pct = (size == 0) ? 256 : (((qty < size) ? qty : size) * 256) / size;
        delta = longint'(qty) * longint'($signed(f.data[b + 25 +: 15]));
        for (int k = 0; k < 5; k++) begin
          climit[k] = class_profile[s][profile][k];
          glimit[k] = group_profile[s][profile][k];
        end

        // a re-arm in flight is settled by the tripped bit that the block answered
        foreach (rearm_windows[i])
          if (rearm_windows[i].shard == s && !rearm_windows[i].applied &&
              rearm_windows[i].index == (rearm_windows[i].group ? g : c) &&
              got[p][3] != would_trip(s, c, g, f.data[31:0], pct, qty, delta, climit, glimit)) begin
            rearm(s, rearm_windows[i].group, rearm_windows[i].index);
            rearm_windows[i].applied = 1;
            if (trace)
              $display("model %0d: shard %0d %s re-arm %0d taken before the fill", f.t, s,
                       rearm_windows[i].group ? "group" : "class", rearm_windows[i].index);
          end
        unarmed = class_tripped[s][c] || group_tripped[s][g];
        tripped = 0;

        update(class_counter[s][c], f.data[31:0], climit[0], pct, qty, delta, 32, 64, 64, 64);
        if (over(class_counter[s][c], climit) && !class_tripped[s][c]) begin
          class_tripped[s][c] = 1;
          tripped = 1;
          class_trips++;
          if (trace)
            $display("model %0d: shard %0d class %0d tripped", f.t, s, c);
          raise_purge(s, c, 1, f.t, 1);
        end

        update(group_counter[s][g], f.data[31:0], glimit[0], pct, qty, delta, 16, 16, 32, 32);
        if (over(group_counter[s][g], glimit) && !group_tripped[s][g]) begin
          group_tripped[s][g] = 1;
          tripped = 1;
          group_trips++;
          if (trace)
            $display("model %0d: shard %0d group %0d tripped by slot %0d, members %h", f.t, s, g, c, membership[s][g]);
          if (membership_known[s][g] != '1)
            fail($sformatf("shard %0d group %0d tripped with its membership not written since reset or BIST", s, g));
          for (int m = 0; m < 256; m++)
            if (membership[s][g][m])
              raise_purge(s, m, 2, f.t, class_known[s][m] && class_table[s][m][11:4] == g);
        end

        if (unarmed)
          unarmed_parties++;
        expect_r[p] = {unarmed, tripped, 1'b0, 1'b1, 1'b1};
        firm_update(fi, s, p, f.data[31:0], profile, qty, delta, f.t);
      end

      seq = 6'(fill_count[s]);
      fill_count[s]++;
      checked_verdicts++;
      if (((got[0] ^ expect_r[0]) & care[0]) != 0 || ((got[1] ^ expect_r[1]) & care[1]) != 0 || f.verdict[15:10] != seq)
        fail($sformatf("shard %0d fill %h accepted at cycle %0d: verdict %h (p0 %b p1 %b seq %0d), expected p0 %b/%b p1 %b/%b seq %0d",
                       s, f.data, f.t, f.verdict, got[0], got[1], f.verdict[15:10], expect_r[0], care[0], expect_r[1], care[1], seq));
    endfunction

    // at the end every purge that was owed has come
    function void final_check();
      step(1);
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 256; c++)
          if (pending[s][c].pend && !pending[s][c].maybe)
            fail($sformatf("shard %0d slot %0d purge never accepted (levels %b)", s, c, pending[s][c].levels));
    endfunction

  endclass

endpackage
