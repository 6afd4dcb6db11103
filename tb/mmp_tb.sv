`timescale 1ns/1ps

`include "mmp_access_queue.svh"
`include "mmp_firm_path.svh"

module mmp_tb;
  import mmp_ref_pkg::*;
  import mmp_bench_pkg::*;
  import mmp_firm_pkg::*;

  typedef struct {
    bit [127:0] data;
    longint at;
    int gap;
    bit check;
    bit [9:0] want;
    bit [9:0] care;
    longint after_axi;
  } fill_item_t;

  typedef struct {
    longint t;
    bit check;
    bit [9:0] want;
    bit [9:0] care;
  } accept_tag_t;

  typedef struct {
    int slots0[$];
    int slots1[$];
    int present0;
    int present1;
    int idle;
    int repeat_pct;
    int swap_pct;
    int qty_max;
    int size_max;
    int delta_max;
    int ts_step;
    bit one_sign;
  } knobs_t;

  localparam int PURGE_ON = 0;
  localparam int PURGE_OFF = 1;
  localparam int PURGE_RANDOM = 2;
  localparam int PURGE_AT = 3;

  // Bound on a firm trip's purges at the purge links. The firm update is made before the
  // verdict (8 cycles) and reaches the last chunk within 16, and each shard then needs a
  // membership read per named group, the fence and the purge register. 32 cycles covers two
  // named groups, with 2 more for each further slot of a shard.
  localparam int FIRM_PURGE_BOUND = 32;

  // the core reset reaches the shards through the synchronizer and a distribution register
  localparam int RESET_SETTLE = 4;

  // clk edges from the start bit to bist done on an idle block
  localparam int BIST_DONE_EDGES = 3224;

  string test_name;
  int seed;
  real period_ns;
  mmp_ref model;
  access_queue axiq;

  // configuration as the tests have queued it, ahead of what the block has taken
  mmp_ref intent;
  int errors;

  // read by other processes at time zero, so set before any of them runs
  longint cyc = 0;

  // clocks and resets
  logic clk;
  logic aclk;
  logic tck;
  logic rst_n;
  logic aresetn;
  bit tck_running = 0;
  bit core_reset;
  int core_reset_edges;
  bit axi_reset;
  bit bist_active;

  // shard links
  logic [3:0] fill_valid;
  wire  [3:0] fill_ready;
  logic [127:0] fill_data [4];
  wire  [3:0] verdict_valid;
  wire  [15:0] verdict_data [4];
  wire  [3:0] purge_valid;
  logic [3:0] purge_ready;
  wire  [47:0] purge_data [4];

  // axi
  logic axi_awvalid;
  wire  axi_awready;
  logic [19:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  wire  axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire  axi_bvalid;
  logic axi_bready;
  wire  [1:0] axi_bresp;
  logic axi_arvalid;
  wire  axi_arready;
  logic [19:0] axi_araddr;
  logic [2:0] axi_arprot;
  wire  axi_rvalid;
  logic axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0] axi_rresp;

  // tap and scan
  logic tms;
  logic tdi;
  wire  tdo;
  wire  tdo_en;
  logic scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  mmp_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s0_fill_valid    (fill_valid[0]),
    .s0_fill_ready    (fill_ready[0]),
    .s0_fill_data     (fill_data[0]),
    .s0_verdict_valid (verdict_valid[0]),
    .s0_verdict_data  (verdict_data[0]),
    .s0_purge_valid   (purge_valid[0]),
    .s0_purge_ready   (purge_ready[0]),
    .s0_purge_data    (purge_data[0]),
    .s1_fill_valid    (fill_valid[1]),
    .s1_fill_ready    (fill_ready[1]),
    .s1_fill_data     (fill_data[1]),
    .s1_verdict_valid (verdict_valid[1]),
    .s1_verdict_data  (verdict_data[1]),
    .s1_purge_valid   (purge_valid[1]),
    .s1_purge_ready   (purge_ready[1]),
    .s1_purge_data    (purge_data[1]),
    .s2_fill_valid    (fill_valid[2]),
    .s2_fill_ready    (fill_ready[2]),
    .s2_fill_data     (fill_data[2]),
    .s2_verdict_valid (verdict_valid[2]),
    .s2_verdict_data  (verdict_data[2]),
    .s2_purge_valid   (purge_valid[2]),
    .s2_purge_ready   (purge_ready[2]),
    .s2_purge_data    (purge_data[2]),
    .s3_fill_valid    (fill_valid[3]),
    .s3_fill_ready    (fill_ready[3]),
    .s3_fill_data     (fill_data[3]),
    .s3_verdict_valid (verdict_valid[3]),
    .s3_verdict_data  (verdict_data[3]),
    .s3_purge_valid   (purge_valid[3]),
    .s3_purge_ready   (purge_ready[3]),
    .s3_purge_data    (purge_data[3]),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  function void fail(string msg);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cyc, msg);
  endfunction

  // clk at +period_ns, aclk at twice that with rising edges on every other clk edge
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps - period_ps / 2;
    clk = 0;
    aclk = 0;
    #1.0;
    forever begin
      clk = 1;
      aclk = ~aclk;
      #(high_ps * 1ps);
      clk = 0;
      #((period_ps - high_ps) * 1ps);
    end
  end

  // tck at 20 ns, started late and off the clk grid. The bist runs shift at 5 ns, because
  // the two 758-bit scans of each bist dominate their run time; +tck_ns sets another period,
  // such as the signed-off 20 ns for a power workload.
  real tck_half_ns;
  real tck_ns;

  // tck can be held low and released at a chosen time, as 1149.1 allows in Run-Test/Idle
  bit tck_held = 0;

  initial begin
    tck = 0;
    wait (tck_running);
    #3.217;
    forever begin
      #(tck_half_ns) tck = 1;
      #(tck_half_ns) tck = 0;
      wait (!tck_held);
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  // fill drivers
  fill_item_t fill_queue[4][$];
  bit [3:0] took;
  int gap_left[4];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (fill_valid[s] && took[s])
        fill_valid[s] = 0;
      if (!fill_valid[s] && fill_queue[s].size() != 0) begin
        if (gap_left[s] > 0) begin
          gap_left[s]--;
        end else if (cyc >= fill_queue[s][0].at && axiq.done >= fill_queue[s][0].after_axi) begin
          fill_data[s] = fill_queue[s][0].data;
          fill_valid[s] = 1;
        end
      end
    end
  end

  // purge ready drivers
  int purge_mode[4];
  int purge_pct[4];
  longint purge_at[4];

  always @(negedge clk)
    for (int s = 0; s < 4; s++)
      case (purge_mode[s])
        PURGE_ON: purge_ready[s] = 1;
        PURGE_OFF: purge_ready[s] = 0;
        PURGE_AT: purge_ready[s] = (cyc == purge_at[s]);
        default: purge_ready[s] = ($urandom % 100) < purge_pct[s];
      endcase

  // Cycle model of the firm path and of each shard's front (mmp_firm_path.svh), run only while
  // every accepted party is counted. Splits and group-bank conflicts are known from the fill and
  // the class table. A class table access holds the front in one cycle between its request and
  // its response, so the bench keeps a history for each cycle in which that hold can fall.
  bit firm_timing;
  longint firm_timing_checked;
  firm_path firm_histories[$];
  int firm_config_shard;
  int firm_config_windows;
  int firm_config_held;

  function automatic void firm_timing_start();
    firm_path start;
    start = new();
    firm_histories.delete();
    firm_histories.push_back(start);
    firm_config_shard = -1;
    firm_config_windows = 0;
    firm_config_held = 0;
    firm_timing_checked = 0;
    firm_timing = 1;
  endfunction

  // the firm banks drain at one update an edge, after the last verdict
  task automatic firm_check_drained();
    string text;
    int n;
    n = 0;
    while (firm_histories.size() == 1 && firm_histories[0].residue() != "" && n < 400) begin
      clocks(1);
      n++;
    end
    if (firm_histories.size() != 1)
      fail($sformatf("firm path model: %0d histories left after the burst", firm_histories.size()));
    else begin
      text = firm_histories[0].residue();
      if (text != "")
        fail({"firm path model: not drained after the burst:", text});
    end
  endtask

  function automatic longint firm_held(int cause);
    return cause == HELD_CONFIG ? longint'(firm_config_held) : firm_histories[0].held[cause];
  endfunction

  // a class table access to shard s opens a window in which exactly one hold must fall
  function automatic void firm_config_open(int s);
    if (!firm_timing)
      return;
    firm_config_shard = s;
    foreach (firm_histories[i]) begin
      firm_histories[i].config_placed = 0;
      firm_histories[i].config_held = 0;
    end
  endfunction

  function automatic void firm_config_close();
    firm_path kept[$];
    bit all_held;
    if (!firm_timing || firm_config_shard < 0)
      return;
    all_held = 1;
    foreach (firm_histories[i])
      if (firm_histories[i].config_placed) begin
        kept.push_back(firm_histories[i]);
        all_held &= firm_histories[i].config_held;
      end
    if (kept.size() == 0) begin
      fail($sformatf("firm path model: no cycle for the class table access of shard %0d fits fill_ready", firm_config_shard));
      kept.push_back(firm_histories[0]);
    end
    firm_histories = kept;
    firm_config_windows++;
    if (all_held)
      firm_config_held++;
    firm_config_shard = -1;
  endfunction

  function automatic front_fill_t front_fill(int s);
    front_fill_t fill;
    bit [7:0] slot[2];
    bit [1:0] group_bank;
    fill.valid = 1;
    fill.phase = 0;
    for (int party = 0; party < 2; party++) begin
      fill.present[party] = fill_data[s][48 + 40 * party];
      slot[party] = fill_data[s][49 + 40 * party +: 8];
      fill.bank[party] = int'(model.class_table[s][slot[party]][14:12]);
      group_bank[party] = model.class_table[s][slot[party]][4];
    end
    fill.split = fill.present == 2'b11 && slot[0][0] == slot[1][0];
    fill.group_split = fill.present == 2'b11 && !fill.split && group_bank[0] == group_bank[1];
    return fill;
  endfunction

  function automatic void firm_timing_step();
    front_fill_t incoming[4];
    firm_path next[$];
    int matching;

    for (int s = 0; s < 4; s++)
      incoming[s] = took[s] ? front_fill(s) : '{default: 0};

    // drop every history that fill_ready contradicts; if none is left, report the first
    matching = -1;
    foreach (firm_histories[i])
      if (fill_ready === firm_histories[i].ready_next && matching < 0)
        matching = i;
    if (matching < 0) begin
      for (int s = 0; s < 4; s++)
        if (fill_ready[s] !== firm_histories[0].ready_next[s])
          fail($sformatf("shard %0d fill_ready %b, the firm path model gives %b (lane counts %0d and %0d)",
                         s, fill_ready[s], firm_histories[0].ready_next[s],
                         firm_histories[0].lane_count[2 * s], firm_histories[0].lane_count[2 * s + 1]));
    end else begin
      firm_path kept[$];
      foreach (firm_histories[i])
        if (fill_ready === firm_histories[i].ready_next)
          kept.push_back(firm_histories[i]);
      firm_histories = kept;
    end
    firm_timing_checked++;

    // a history still waiting for the hold splits into one that takes it now and one that waits
    foreach (firm_histories[i]) begin
      if (firm_config_shard >= 0 && !firm_histories[i].config_placed) begin
        firm_path placed;
        placed = firm_histories[i].copy();
        placed.config_placed = 1;
        placed.step(cyc, took, incoming, 4'(1 << firm_config_shard));
        next.push_back(placed);
      end
      firm_histories[i].step(cyc, took, incoming, 4'b0);
      next.push_back(firm_histories[i]);
    end

    firm_histories.delete();
    foreach (next[i]) begin
      bit known;
      known = 0;
      foreach (firm_histories[j])
        if (!known && firm_histories[j].same(next[i]))
          known = 1;
      if (!known)
        firm_histories.push_back(next[i]);
    end
  endfunction

  // link monitor and model feed
  accept_tag_t tags[4][$];
  bit [3:0] purge_shown;
  bit [47:0] purge_held [4];
  longint presented_at[4][256];
  longint accepted_total[4];
  longint verdicts_total[4];
  longint reset_low_cycles;
  bit reset_seen;
  int verdict_bound;
  bit no_purge_expected;
  int max_latency;
  bit trace;

  // cycles with fill_ready low while a test expects it high throughout
  bit ready_watch;
  int ready_low[4];

  // verdicts with the edge of their fill, kept while a test asks for them
  bit keep_verdicts;
  longint verdict_fill_at[4][$];
  bit [15:0] verdict_value[4][$];

  always @(posedge clk) begin
    if (!rst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;

    // The shard registers reset synchronously and start from any value, so no link is judged
    // until the first core reset has reached them.
    if (reset_low_cycles > RESET_SETTLE)
      reset_seen = 1;

    for (int s = 0; s < 4; s++) begin
      took[s] = fill_valid[s] && fill_ready[s];
      if (!reset_seen)
        continue;
      if (ready_watch && fill_ready[s] !== 1)
        ready_low[s]++;

      if (reset_low_cycles > RESET_SETTLE) begin
        if (fill_ready[s] || verdict_valid[s] || purge_valid[s])
          fail($sformatf("shard %0d link active in core reset (ready %b verdict %b purge %b)",
                         s, fill_ready[s], verdict_valid[s], purge_valid[s]));
        purge_shown[s] = 0;
        continue;
      end

      if ($isunknown({fill_ready[s], verdict_valid[s], purge_valid[s]}) && rst_n)
        fail($sformatf("shard %0d control output unknown", s));

      if (took[s]) begin
        accept_tag_t tag;
        tag.t = cyc;
        tag.check = fill_queue[s][0].check;
        tag.want = fill_queue[s][0].want;
        tag.care = fill_queue[s][0].care;
        tags[s].push_back(tag);
        model.note_fill(s, cyc, fill_data[s]);
        if (trace)
          $display("trace %0d: shard %0d fill %h", cyc, s, fill_data[s]);
        void'(fill_queue[s].pop_front());
        if (fill_queue[s].size() != 0)
          gap_left[s] = fill_queue[s][0].gap;
        accepted_total[s]++;
      end

      if (verdict_valid[s]) begin
        if ($isunknown(verdict_data[s]))
          fail($sformatf("shard %0d verdict data unknown", s));
        if (tags[s].size() == 0) begin
          fail($sformatf("shard %0d verdict %h with no fill outstanding", s, verdict_data[s]));
        end else begin
          accept_tag_t tag;
          tag = tags[s].pop_front();
          if (cyc - tag.t > verdict_bound)
            fail($sformatf("shard %0d verdict %0d cycles after its fill (bound %0d)", s, cyc - tag.t, verdict_bound));
          if (cyc - tag.t > max_latency)
            max_latency = int'(cyc - tag.t);
          if (tag.check && ((verdict_data[s][9:0] ^ tag.want) & tag.care) != 0)
            fail($sformatf("shard %0d fill at cycle %0d: verdict %b, the case wants %b (mask %b)",
                           s, tag.t, verdict_data[s][9:0], tag.want, tag.care));
          model.note_verdict(s, cyc, verdict_data[s]);
          if (keep_verdicts) begin
            verdict_fill_at[s].push_back(tag.t);
            verdict_value[s].push_back(verdict_data[s]);
          end
          if (trace)
            $display("trace %0d: shard %0d verdict %h", cyc, s, verdict_data[s]);
        end
        verdicts_total[s]++;
      end

      if (purge_valid[s]) begin
        if ($isunknown(purge_data[s]))
          fail($sformatf("shard %0d purge data unknown", s));
        if (no_purge_expected)
          fail($sformatf("shard %0d purge %h where none may come", s, purge_data[s]));
        if (!purge_shown[s]) begin
          model.note_event(EV_PRESENT, s, cyc, purge_data[s]);
          presented_at[s][purge_data[s][7:0]] = cyc;
          purge_held[s] = purge_data[s];
          purge_shown[s] = 1;
        end else if (purge_data[s] != purge_held[s]) begin
          fail($sformatf("shard %0d purge data changed from %h to %h before acceptance", s, purge_held[s], purge_data[s]));
        end
        if (purge_ready[s]) begin
          model.note_event(EV_ACK, s, cyc, purge_data[s]);
          if (trace)
            $display("trace %0d: shard %0d purge %h slot %0d level %0d", cyc, s, purge_data[s], purge_data[s][7:0], purge_data[s][18:17]);
          purge_shown[s] = 0;
        end
      end else if (purge_shown[s] && rst_n && !core_reset) begin
        fail($sformatf("shard %0d purge %h withdrawn before acceptance", s, purge_held[s]));
        purge_shown[s] = 0;
      end
    end

    if (firm_timing)
      firm_timing_step();

    if (!core_reset)
      model.step(0);
  end

  // axi monitor, sampled on aclk
  bit s_aw;
  bit s_w;
  bit s_b;
  bit s_ar;
  bit s_r;
  bit [1:0] s_bresp;
  bit [1:0] s_rresp;
  bit [31:0] s_rdata;
  longint s_cycle;
  bit b_shown;
  bit r_shown;
  bit [33:0] r_held;
  bit [1:0] b_held;
  int axi_reset_cycles;

  always @(posedge aclk) begin
    axi_reset_cycles = aresetn ? 0 : axi_reset_cycles + 1;
    s_aw = axi_awvalid && axi_awready;
    s_w = axi_wvalid && axi_wready;
    s_b = axi_bvalid && axi_bready;
    s_ar = axi_arvalid && axi_arready;
    s_r = axi_rvalid && axi_rready;
    s_bresp = axi_bresp;
    s_rresp = axi_rresp;
    s_rdata = axi_rdata;
    s_cycle = cyc;
    if (aresetn && !axi_reset) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("axi control output unknown");
      if (axi_bvalid) begin
        if (b_shown && axi_bresp != b_held)
          fail("axi bresp changed while bvalid waited");
        b_shown = !axi_bready;
        b_held = axi_bresp;
      end else if (b_shown) begin
        fail("axi bvalid withdrawn");
        b_shown = 0;
      end
      if (axi_rvalid) begin
        if (r_shown && {axi_rresp, axi_rdata} != r_held)
          fail("axi read response changed while rvalid waited");
        r_shown = !axi_rready;
        r_held = {axi_rresp, axi_rdata};
      end else if (r_shown) begin
        fail("axi rvalid withdrawn");
        r_shown = 0;
      end
    end else begin
      b_shown = 0;
      r_shown = 0;
      if (axi_reset_cycles > 2 && (axi_awready || axi_wready || axi_arready))
        fail("axi ready high in axi reset");
    end
  end

  // tap monitor
  bit tdo_sample;
  bit tdo_en_sample;

  always @(posedge tck) begin
    tdo_sample = tdo;
    tdo_en_sample = tdo_en;
  end

  // helpers

  task automatic clocks(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic aclocks(int n);
    repeat (n) begin
      @(posedge aclk);
      @(negedge clk);
    end
  endtask

  function automatic bit [19:0] shard_reg(int s, int offset);
    return {2'b00, 2'(s), 16'(offset)};
  endfunction

  function automatic bit [19:0] top_reg(int offset);
    return 20'h40000 | 20'(offset);
  endfunction

  function automatic bit [127:0] make_fill(bit [31:0] ts, bit [15:0] qty,
                                           bit present0, bit [7:0] slot0, bit [15:0] size0, bit [14:0] delta0,
                                           bit present1, bit [7:0] slot1, bit [15:0] size1, bit [14:0] delta1);
    return {delta1, size1, slot1, present1, delta0, size0, slot0, present0, qty, ts};
  endfunction

  task automatic push_fill(int s, bit [127:0] data, int gap = 0, longint at = 0);
    fill_item_t item;
    item.data = data;
    item.gap = gap;
    item.at = at;
    item.check = 0;
    item.want = 0;
    item.care = 0;
    item.after_axi = axiq.queued;
    if (fill_queue[s].size() == 0 && !fill_valid[s])
      gap_left[s] = gap;
    fill_queue[s].push_back(item);
  endtask

  task automatic push_checked(int s, bit [127:0] data, bit [9:0] want, bit [9:0] care, longint at = 0, int gap = 0);
    fill_item_t item;
    item.data = data;
    item.gap = gap;
    item.at = at;
    item.check = 1;
    item.want = want;
    item.care = care;
    item.after_axi = axiq.queued;
    if (fill_queue[s].size() == 0 && !fill_valid[s])
      gap_left[s] = gap;
    fill_queue[s].push_back(item);
  endtask

  task automatic wait_fills_sent(int limit = 20000);
    int n;
    n = 0;
    while (fill_queue[0].size() + fill_queue[1].size() + fill_queue[2].size() + fill_queue[3].size() != 0) begin
      clocks(1);
      if (++n > limit) begin
        fail("fills not taken within the time limit");
        for (int s = 0; s < 4; s++)
          fill_queue[s].delete();
        return;
      end
    end
  endtask

  // every fill answered and every owed purge taken
  task automatic settle(int limit = 4000);
    int n;
    int save[4];
    axi_flush();
    wait_fills_sent();
    for (int s = 0; s < 4; s++) begin
      save[s] = purge_mode[s];
      purge_mode[s] = PURGE_ON;
    end
    n = 0;
    do begin
      clocks(1);
      n++;
    end while (n < limit && (!model.quiet() || purge_valid != 0 || fill_valid != 0));
    if (n >= limit)
      fail("the block did not settle: a verdict or an owed purge is missing");
    clocks(64);
    model.step(0);
    model.firm_drained();
    model.clear_maybe();
    for (int s = 0; s < 4; s++)
      purge_mode[s] = save[s];
  endtask

  // axi master

  // Accesses queue up and one process makes them in order. A fill pushed after an access
  // waits for it, so program order holds between configuration and traffic.
  bit axi_busy;
  int axi_ready_delay;
  longint axi_write_taken;

  task automatic axi_lock();
    while (!axiq.idle() || axi_busy)
      @(negedge clk);
    axi_busy = 1;
  endtask

  task automatic axi_flush();
    while (!axiq.idle() || axi_busy)
      @(negedge clk);
  endtask

  function automatic bit [1:0] expected_resp(bit [19:0] addr, bit write, bit [3:0] strb, output bit either);
    either = 0;
    if (core_reset || bist_active)
      return SLVERR;
    return model.expected_resp(addr, write, strb, either);
  endfunction

  function automatic void axi_write(bit [19:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, int mode = 0);
    bit either;
    axiq.write(addr, data, strb, mode);
    if (intent.expected_resp(addr, 1, strb, either) == OKAY)
      intent.apply_write(addr, data);
  endfunction

  function automatic void axi_check(bit [19:0] addr);
    axiq.read(addr);
  endfunction

  // wait for the response, with rready or bready held off for a while when asked
  task automatic axi_response(bit write, output bit ok);
    int n;
    n = 0;
    ok = 0;
    if (axi_ready_delay > 0) begin
      while (!(write ? axi_bvalid : axi_rvalid) && n < 3000) begin
        aclocks(1);
        n++;
      end
      aclocks($urandom % (axi_ready_delay + 1));
      if (write)
        axi_bready = 1;
      else
        axi_rready = 1;
    end
    while (!(write ? s_b : s_r)) begin
      aclocks(1);
      if (++n > 3000)
        return;
    end
    ok = 1;
    axi_bready = 0;
    axi_rready = 0;
  endtask

  // aw and w offered together (mode 0), aw first (1) or w first (2)
  task automatic axi_execute(axi_op_t op);
    int n;
    bit aw_done;
    bit w_done;
    bit ok;
    bit either;
    bit known;
    bit [1:0] want;
    bit [1:0] resp;
    bit [31:0] value;
    bit [31:0] care;
    int resets_at_start;
    want = expected_resp(op.addr, op.write, op.strb, either);
    resets_at_start = core_reset_edges;
    @(posedge aclk);
    @(negedge clk);
    n = 0;
    if (op.write) begin
      axi_awaddr = op.addr;
      axi_awprot = 3'($urandom);
      axi_wdata = op.data;
      axi_wstrb = op.strb;
      axi_bready = (axi_ready_delay == 0);
      axi_awvalid = (op.mode != 2);
      axi_wvalid = (op.mode != 1);
      aw_done = 0;
      w_done = 0;
      while (!(aw_done && w_done) && n < 3000) begin
        aclocks(1);
        n++;
        if (s_aw) begin
          aw_done = 1;
          axi_awvalid = 0;
        end
        if (s_w) begin
          w_done = 1;
          axi_wvalid = 0;
        end
        if (op.mode == 1 && aw_done && !w_done)
          axi_wvalid = 1;
        if (op.mode == 2 && w_done && !aw_done)
          axi_awvalid = 1;
      end
      axi_write_taken = s_cycle;
    end else begin
      axi_araddr = op.addr;
      axi_arprot = 3'($urandom);
      axi_arvalid = 1;
      axi_rready = (axi_ready_delay == 0);
      while (axi_arvalid && n < 3000) begin
        aclocks(1);
        n++;
        if (s_ar)
          axi_arvalid = 0;
      end
    end
    if (n >= 3000) begin
      fail($sformatf("axi %s %h never taken", op.write ? "write" : "read", op.addr));
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      return;
    end
    axi_response(op.write, ok);
    if (!ok) begin
      fail($sformatf("axi %s %h: no response", op.write ? "write" : "read", op.addr));
      return;
    end
    resp = op.write ? s_bresp : s_rresp;

    // a core reset that began or ended during the access leaves either answer
    if (core_reset_edges != resets_at_start && (resp === SLVERR || resp === model.expected_resp(op.addr, op.write, op.strb, either)))
      want = resp;
    if (resp !== want && !(either && resp === SLVERR)) begin
      fail($sformatf("axi %s %h data %h strb %b prot %0d mode %0d: resp %0d, expected %0d", op.write ? "write" : "read",
                     op.addr, op.data, op.strb, op.write ? axi_awprot : axi_arprot, op.mode, resp, want));
      return;
    end
    if (op.write) begin
      if (resp == OKAY)
        model.apply_write(op.addr, op.data, s_cycle);
      return;
    end
    if (resp != OKAY)
      return;
    // a table word not written since power-up or BIST may read as anything, unknown included
    value = model.read_value(op.addr, known);
    care = model.read_care(op.addr);
    if (known && $isunknown(s_rdata))
      fail($sformatf("axi read %h: data %h unknown", op.addr, s_rdata));
    if (known && ((s_rdata ^ value) & care) != 0)
      fail($sformatf("axi read %h: data %h, expected %h (mask %h)", op.addr, s_rdata, value, care));
    if (known)
      model.note_read(op.addr, s_rdata);
  endtask

  initial begin
    axiq = new();
    axi_busy = 0;
    forever begin
      while (axiq.ops.size() == 0 || axi_busy)
        @(negedge clk);
      axi_busy = 1;
      if (axiq.ops[0].addr[19:18] == 0 && axiq.ops[0].addr[15:0] < 'h400 && axiq.ops[0].strb == 4'hF)
        firm_config_open(int'(axiq.ops[0].addr[17:16]));
      axi_execute(axiq.ops[0]);
      firm_config_close();
      void'(axiq.ops.pop_front());
      axiq.done++;
      axi_busy = 0;
    end
  end

  // configuration

  function automatic void set_class(int s, int c, int profile, int group, int firm, int ident = 0);
    axi_write(shard_reg(s, 4 * c), {11'(ident), 9'(firm), 8'(group), 4'(profile)});
  endfunction

  function automatic void set_enables(int s, int word, bit [31:0] bits);
    axi_write(shard_reg(s, 'h400 + 4 * word), bits);
  endfunction

  function automatic void enable_slot(int s, int c, bit on = 1);
    bit [31:0] bits;
    bits = intent.enable_word(s, c / 32);
    bits[c % 32] = on;
    set_enables(s, c / 32, bits);
  endfunction

  // limits: window, count, percentage, volume, delta
  function automatic void set_class_profile(int s, int p, bit [31:0] window, bit [31:0] count, bit [31:0] pct,
                                   bit [31:0] vol, bit [31:0] delta);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 0), window);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 4), count);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 8), pct);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 12), vol);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 16), delta);
  endfunction

  function automatic void set_group_profile(int s, int p, bit [31:0] window, bit [15:0] count, bit [15:0] pct,
                                   bit [31:0] vol, bit [31:0] delta);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 32), window);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 36), count);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 40), pct);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 44), vol);
    axi_write(shard_reg(s, 'h800 + 'h40 * p + 48), delta);
  endfunction

  function automatic void open_profile(int s, int p);
    set_class_profile(s, p, '1, '1, '1, '1, '1);
    set_group_profile(s, p, '1, '1, '1, '1, '1);
  endfunction

  function automatic void set_firm_profile(int p, bit [15:0] window, bit [19:0] vol, bit [19:0] delta);
    axi_write(top_reg('h10 * p + 0), window);
    axi_write(top_reg('h10 * p + 4), vol);
    axi_write(top_reg('h10 * p + 8), delta);
  endfunction

  function automatic void rearm_class(int s, int c);
    axi_write(shard_reg(s, 'h1000), 32'(c));
  endfunction

  function automatic void rearm_group(int s, int g);
    axi_write(shard_reg(s, 'h1004), 32'(g));
  endfunction

  function automatic void rearm_firm(int f);
    axi_write(top_reg('h1000), 32'(f));
  endfunction

  // state registers, read while nothing is in flight and finished before anything moves
  task automatic check_state(int s);
    for (int w = 0; w < 8; w++) begin
      axi_check(shard_reg(s, 'h1100 + 4 * w));
      axi_check(shard_reg(s, 'h1120 + 4 * w));
      axi_check(shard_reg(s, 'h1140 + 4 * w));
    end
    axi_check(shard_reg(s, 'h1200));
    axi_flush();
  endtask

  task automatic check_firm_tripped();
    for (int w = 0; w < 16; w++)
      axi_check(top_reg('h1100 + 4 * w));
    axi_flush();
  endtask

  // re-arm every tripped class, group and firm level
  function automatic void rearm_all();
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 256; c++) begin
        if (model.class_tripped[s][c])
          rearm_class(s, c);
        if (model.group_tripped[s][c])
          rearm_group(s, c);
      end
    for (int f = 0; f < 512; f++)
      if (model.firm_tripped[f] || model.firm_open[f])
        rearm_firm(f);
  endfunction

  // tap

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #0.001;
    tdo_value = tdo_sample;
  endtask

  task automatic tap_idle(int n);
    bit unused;
    repeat (n) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // shift n bits from run-test/idle back to run-test/idle, first bit first
  task automatic tap_shift(bit ir, int n, bit [799:0] data_in, output bit [799:0] data_out);
    bit unused;
    tap_step(1, 0, unused);
    if (ir)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    data_out = 0;
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, data_in[i], data_out[i]);
      if (tdo_en_sample !== 1)
        fail($sformatf("tdo_en low in shift (%s bit %0d)", ir ? "ir" : "dr", i));
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (tdo_en_sample !== 0)
      fail("tdo_en high outside shift");
  endtask

  task automatic tap_ir(bit [3:0] code);
    bit [799:0] out;
    tap_shift(1, 4, 758'(code), out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b", out[3:0]));
  endtask

  task automatic tap_dr(int n, bit [799:0] data_in, output bit [799:0] data_out);
    tap_shift(0, n, data_in, data_out);
  endtask

  // bist

  // macro order: top firm banks 0-7 and firm membership 0-3, then per shard
  // class banks 0-7, group banks 0-3, class tables 0-1 and membership 0-3
  function automatic string macro_path(int m);
    int j;
    string shard;
    if (m < 8)
      return $sformatf("dut.g_bank[%0d].u_bank.u_sram.u_macro", m);
    if (m < 12)
      return $sformatf("dut.u_membership.g_macro[%0d].u_sram.u_macro", m - 8);
    j = (m - 12) % 18;
    shard = $sformatf("dut.u_shard%0d", (m - 12) / 18);
    if (j < 8)
      return $sformatf("%s.g_bank[%0d].u_class.g_word[%0d].u_counter.u_macro", shard, j / 4, j % 4);
    if (j < 12)
      return $sformatf("%s.g_bank[%0d].u_group.g_word[%0d].u_counter.u_macro", shard, (j - 8) / 2, (j - 8) % 2);
    if (j < 14)
      return $sformatf("%s.u_lookup.g_copy[%0d].u_table.u_macro", shard, j - 12);
    return $sformatf("%s.u_fence.g_member[%0d].u_member.u_macro", shard, j - 14);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // the macros whose models take the fault, found as the models find themselves: by a part of the path
  function automatic bit [83:0] seeded_macros();
    string name;
    bit [83:0] hit;
    hit = 0;
    if ($value$plusargs("bist_fault=%s", name) && name.len() > 0)
      for (int m = 0; m < 84; m++)
        hit[m] = contains(macro_path(m), name);
    return hit;
  endfunction

  // time of a rising clk edge, counted from the first one
  function automatic longint clk_edge_ps(longint index);
    return 1000 + index * longint'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  // Hold tck low in Run-Test/Idle, then start it again so that the rising edge of the
  // tap_step that is steps calls ahead falls half a clk period after rising clk edge index.
  task automatic tck_place(int steps, longint index);
    realtime release_ns;
    tck_held = 1;
    @(negedge tck);
    release_ns = (clk_edge_ps(index) + (clk_edge_ps(1) - clk_edge_ps(0)) / 2) / 1000.0 - (2 * steps + 1) * tck_half_ns;
    if (release_ns < $realtime)
      fail("tck placed in the past");
    else
      #(release_ns - $realtime);
    tck_held = 0;
  endtask

  function automatic longint clk_edge_after(realtime at_ns, int spare_tck);
    longint period_ps;
    period_ps = clk_edge_ps(1) - clk_edge_ps(0);
    return (longint'($rtoi((at_ns + spare_tck * 2 * tck_half_ns) * 1000.0)) - 1000) / period_ps + 1;
  endfunction

  // On an idle block the start bit is loaded half a clk period after edge start_edge, and the
  // first capture samples done half a period before or after the edge at which it must rise.
  // The later polls come at any phase.
  task automatic bist_run(bit [83:0] faulty, bit clear_by_reset, bit timed = 0, bit after = 0);
    bit [799:0] out;
    int polls;
    longint start_edge;
    tap_ir(4'b1000);
    if (timed) begin
      start_edge = clk_edge_after($realtime, 770);
      tck_place(763, start_edge);
    end
    tap_dr(758, 800'b1, out);
    bist_active = 1;
    if (timed) begin
      tck_place(1, start_edge + BIST_DONE_EDGES - (after ? 0 : 1));
      tap_shift(0, 766, 800'h1A5, out);
      if (out[0] !== after)
        fail($sformatf("bist done %b half a clk period %s edge %0d after the start bit", out[0],
                       after ? "after" : "before", BIST_DONE_EDGES));
    end
    clocks(5000);

    // each poll shifts a marker through to show the length, and bit 8 lands in start to keep it set
    polls = 0;
    do begin
      tap_shift(0, 766, 800'h1A5, out);
      polls++;
      if (out[758 +: 8] !== 8'hA5)
        fail($sformatf("bist register: the marker came back as %h", out[758 +: 8]));
      if (!out[0])
        clocks(2000);
    end while (!out[0] && polls < 4);
    if (!out[0]) begin
      fail("bist done never set");
      return;
    end
    for (int m = 0; m < 84; m++) begin
      bit [8:0] result;
      result = out[2 + 9 * m +: 9];
      $display("bist macro %0d %s: %s, first failing address %0d, seeded %0d", m, macro_path(m),
               result[8] ? "fail" : "pass", result[7:0], faulty[m]);
      if (faulty[m]) begin
        if (result !== {1'b1, 8'd5})
          fail($sformatf("bist macro %0d result %b, the seeded fault wants fail at address 5", m, result));
      end else if (result[8] !== 0) begin
        fail($sformatf("bist macro %0d failed at address %0d", m, result[7:0]));
      end
    end
    if (out[1] !== (faulty != 0))
      fail($sformatf("bist fail flag %b", out[1]));
    $display("bist: done after %0d polls, fail %b", polls, out[1]);

    // fills are refused until the start bit clears, so the model can clear first
    model.step(1);
    model.bist_clear();
    intent.bist_clear();
    if (clear_by_reset)
      tap_reset();
    else
      tap_dr(758, 758'b0, out);
    clocks(8);
    bist_active = 0;
  endtask

  // traffic

  function automatic knobs_t default_knobs();
    knobs_t k;
    k.present0 = 100;
    k.present1 = 100;
    k.idle = 0;
    k.repeat_pct = 0;
    k.swap_pct = 0;
    k.qty_max = 200;
    k.size_max = 400;
    k.delta_max = 60;
    k.ts_step = 1;
    k.one_sign = 1;
    return k;
  endfunction

  bit [31:0] ts_now[4];
  int last_slot[4][2];

  function automatic bit [14:0] party_delta(int s, int c, knobs_t k);
    int magnitude_value;
    magnitude_value = $urandom % (k.delta_max + 1);
    if (k.one_sign && intent.class_table[s][c][12])
      return 15'(-magnitude_value);
    if (!k.one_sign && $urandom % 2)
      return 15'(-magnitude_value);
    return 15'(magnitude_value);
  endfunction

  task automatic gen_fills(int s, int n, knobs_t k);
    for (int i = 0; i < n; i++) begin
      int c0;
      int c1;
      bit p0;
      bit p1;
      bit [15:0] qty;
      c0 = k.slots0[$urandom % k.slots0.size()];
      c1 = k.slots1[$urandom % k.slots1.size()];
      if (($urandom % 100) < k.repeat_pct) begin
        c0 = last_slot[s][0];
        c1 = last_slot[s][1];
      end
      if (($urandom % 100) < k.swap_pct) begin
        int tmp;
        tmp = c0;
        c0 = c1;
        c1 = tmp;
      end
      last_slot[s][0] = c0;
      last_slot[s][1] = c1;
      p0 = ($urandom % 100) < k.present0;
      p1 = ($urandom % 100) < k.present1;
      qty = 16'(1 + $urandom % k.qty_max);
      ts_now[s] = {ts_now[s][31:8], 8'(ts_now[s][7:0] + $urandom % (k.ts_step + 1))};
      push_fill(s, make_fill(ts_now[s], qty,
                             p0, 8'(c0), 16'($urandom % (k.size_max + 1)), party_delta(s, c0, k),
                             p1, 8'(c1), 16'($urandom % (k.size_max + 1)), party_delta(s, c1, k)),
                (($urandom % 100) < k.idle) ? 1 + $urandom % 3 : 0);
    end
  endtask

  // reset

  task automatic core_reset_pulse(int cycles);
    #0.137;
    rst_n = 0;
    core_reset = 1;
    core_reset_edges++;
    if (trace)
      $display("trace %0d: rst_n low", cyc);
    clocks(RESET_SETTLE);
    model.drop_unfinished();
    model.reset_core();
    intent.reset_core();
    for (int s = 0; s < 4; s++)
      tags[s].delete();
    clocks(cycles);
    @(negedge clk);
    #0.2;
    rst_n = 1;
    core_reset = 0;
    core_reset_edges++;
    if (trace)
      $display("trace %0d: rst_n high", cyc);
  endtask

  // Both resets as the integration notes give them: asserted together, aresetn released
  // first and rst_n six clk cycles later.
  task automatic both_resets();
    axi_flush();
    @(negedge clk);
    #0.137;
    rst_n = 0;
    aresetn = 0;
    core_reset = 1;
    axi_reset = 1;
    core_reset_edges++;
    clocks(RESET_SETTLE);
    model.drop_unfinished();
    model.reset_core();
    intent.reset_core();
    for (int s = 0; s < 4; s++)
      tags[s].delete();
    clocks(2);
    #0.2;
    aresetn = 1;
    axi_reset = 0;
    clocks(6);
    #0.2;
    rst_n = 1;
    core_reset = 0;
    core_reset_edges++;
  endtask

  // tests

  `include "mmp_tb_tests.svh"
  `include "mmp_tb_tap_paths.svh"

  // main

  // watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cyc >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL: %0d errors", errors + model.errors);
    $finish(0);
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    keep_verdicts = 0;
    ready_watch = 0;
    model = new();
    model.trace = trace;
    intent = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    cyc = 0;
    verdict_bound = 40;
    no_purge_expected = 0;
    max_latency = 0;
    axi_ready_delay = 0;
    tck_running = 0;
    bist_active = 0;
    firm_timing = 0;
    fill_valid = 0;
    took = 0;
    purge_shown = 0;
    reset_low_cycles = 0;
    reset_seen = 0;
    core_reset_edges = 0;
    axi_reset_cycles = 0;
    b_shown = 0;
    r_shown = 0;
    for (int s = 0; s < 4; s++) begin
      fill_data[s] = 0;
      purge_mode[s] = PURGE_ON;
      purge_pct[s] = 50;
      purge_at[s] = -1;
      gap_left[s] = 0;
      accepted_total[s] = 0;
      verdicts_total[s] = 0;
      ts_now[s] = 32'h1000 * (s + 1);
      last_slot[s] = '{0, 0};
      for (int c = 0; c < 256; c++)
        presented_at[s][c] = -1;
    end
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_awprot = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_arprot = 0;
    axi_rready = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    scan_in = 0;
    core_reset = 1;
    axi_reset = 1;

    // Both resets fall after time zero. A reset that starts low would give the asynchronous
    // reset flops no edge, and a random start would then keep them as they came up.
    rst_n = 1;
    aresetn = 1;
    #0.5;
    rst_n = 0;
    aresetn = 0;

    // the tap run keeps tck stopped until the core has shown that it works without it
    if (test_name != "tap")
      tck_running = 1;
    tck_half_ns = (test_name == "bist" || test_name == "bist_fault") ? 2.5 : 10.0;
    if ($value$plusargs("tck_ns=%f", tck_ns))
      tck_half_ns = tck_ns / 2;

    #3.8;
    aresetn = 1;
    axi_reset = 0;
    clocks(6);
    #0.2;
    rst_n = 1;
    core_reset = 0;
    clocks(4);
    if (tck_running)
      tap_reset();

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "conflicts": test_conflicts();
      "trips": test_trips();
      "fence": test_fence();
      "axi": test_axi();
      "tap": test_tap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "random": test_random();
      "murphi": test_murphi();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    settle();
    model.final_check();
    errors += model.errors;
    $display("summary: test %s seed %0d cycles %0d fills %0d/%0d/%0d/%0d verdicts %0d purges %0d",
             test_name, seed, cyc, accepted_total[0], accepted_total[1], accepted_total[2], accepted_total[3],
             model.checked_verdicts, model.checked_purges);
    $display("summary: trips class %0d group %0d firm %0d (open %0d), fenced %0d, unarmed %0d, open fences %0d, axi %0d, latency max %0d",
             model.class_trips, model.group_trips, model.firm_trips, model.open_firm_trips, model.fenced_parties, model.unarmed_parties,
             model.either_fences, axiq.done, max_latency);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
