  // shared set-up

  // party results
  localparam bit [4:0] COUNTED = 5'b00011;
  localparam bit [4:0] TRIPPED = 5'b01011;
  localparam bit [4:0] FENCED = 5'b00101;
  localparam bit [4:0] UNARMED = 5'b10011;
  localparam bit [4:0] FENCED_CARE = 5'b11101;


  function automatic void write_group_bitmap(int s, int g, bit [255:0] bits);
    for (int w = 0; w < 8; w++)
      axi_write(shard_reg(s, 'h2000 + 'h20 * g + 4 * w), bits[32 * w +: 32]);
  endfunction

  function automatic void write_firm_bitmap(int f, bit [255:0] bits);
    for (int w = 0; w < 8; w++)
      axi_write(top_reg('h8000 + 'h20 * f + 4 * w), bits[32 * w +: 32]);
  endfunction

  // membership of every group from the class table, for the slots given
  function automatic void write_groups_from_table(int s, int slots[$]);
    bit [255:0] bits[int];
    foreach (slots[i]) begin
      int g;
      g = intent.class_table[s][slots[i]][11:4];
      if (!bits.exists(g))
        bits[g] = 0;
      bits[g][slots[i]] = 1;
    end
    foreach (bits[g])
      write_group_bitmap(s, g, bits[g]);
  endfunction

  // A firm purge reads the rows of the groups it names in every shard, so each shard writes
  // an empty row for a group of the range that it has not written itself.
  function automatic void write_missing_groups(int s, int first, int last);
    for (int g = first; g <= last; g++)
      if (intent.membership_known[s][g] != '1)
        write_group_bitmap(s, g, 0);
  endfunction

  // firm f names the groups of its own slots in every shard
  function automatic void write_firm_from_table(int f);
    bit [255:0] bits;
    bits = 0;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 256; c++)
        if (intent.class_known[s][c] && intent.class_table[s][c][20:12] == f)
          bits[intent.class_table[s][c][11:4]] = 1;
    write_firm_bitmap(f, bits);
  endfunction

  function automatic void set_enable_list(int s, int slots[$]);
    bit [31:0] words[8];
    for (int w = 0; w < 8; w++)
      words[w] = 0;
    foreach (slots[i])
      words[slots[i] / 32][slots[i] % 32] = 1;
    for (int w = 0; w < 8; w++)
      if (words[w] != intent.enable_word(s, w))
        set_enables(s, w, words[w]);
  endfunction

  // profiles 1 to 3 trip at moderate counts, 0 never trips
  function automatic void moderate_profiles(int s);
    open_profile(s, 0);
    set_class_profile(s, 1, 400, 20, '1, '1, '1);
    set_group_profile(s, 1, 300, '1, '1, 6000, '1);
    set_class_profile(s, 2, 200, '1, 2000, '1, 150000);
    set_group_profile(s, 2, '1, 30, '1, '1, '1);
    set_class_profile(s, 3, 1000, '1, '1, 3000, '1);
    set_group_profile(s, 3, 500, '1, 5000, '1, 200000);
  endfunction

  task automatic stop_traffic();
    for (int s = 0; s < 4; s++)
      while (fill_queue[s].size() > (fill_valid[s] ? 1 : 0))
        void'(fill_queue[s].pop_back());
  endtask

  // workload

  function automatic int workload_firm(int s, int c);
    int k;
    int lane;
    k = c >> 1;
    lane = c & 1;
    return 64 * (2 * s + lane) + 8 * ((k >> 3) & 7) + ((2 * s + lane + k) & 7);
  endfunction

  function automatic void workload_config();
    set_firm_profile(0, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 0);
      for (int c = 0; c < 32; c++)
        set_class(s, c, 0, c % 16, workload_firm(s, c), c);
      set_enables(s, 0, 32'hFFFF_FFFF);
    end
  endfunction

  // eight slots a shard, laid out as in the workload
  function automatic void light_config();
    set_firm_profile(0, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 0);
      for (int c = 0; c < 8; c++)
        set_class(s, c, 0, c % 16, workload_firm(s, c), c);
      set_enables(s, 0, 32'h0000_00FF);
    end
  endfunction

  function automatic knobs_t light_knobs();
    knobs_t k;
    k = default_knobs();
    for (int c = 0; c < 8; c += 2)
      k.slots0.push_back(c);
    for (int c = 1; c < 8; c += 2)
      k.slots1.push_back(c);
    return k;
  endfunction

  // both parties present, class banks and group banks apart, firm banks rotating
  task automatic workload_traffic(int n);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < n; i++) begin
        int k;
        k = i % 16;
        ts_now[s] += 1;
        push_fill(s, make_fill(ts_now[s], 16'(1 + $urandom % 500),
                               1, 8'(2 * k), 16'($urandom % 600), 15'($urandom),
                               1, 8'(2 * k + 1), 16'($urandom % 600), 15'($urandom)));
      end
  endtask

  task automatic test_workload();
    int warm;
    int window;
    longint start_count[4];
    longint start_ns;
    int lowest;
    warm = 64;
    window = 2000;
    workload_config();
    verdict_bound = 8;
    no_purge_expected = 1;
    workload_traffic(warm + window + 200);
    wait (accepted_total[0] >= warm && accepted_total[1] >= warm && accepted_total[2] >= warm && accepted_total[3] >= warm);
    @(negedge clk);
    for (int s = 0; s < 4; s++)
      start_count[s] = accepted_total[s];
    start_ns = longint'($realtime);
    clocks(window);
    lowest = 1000;
    for (int s = 0; s < 4; s++) begin
      int rate;
      rate = int'((accepted_total[s] - start_count[s]) * 100 / window);
      $display("workload: shard %0d accepted %0d fills in %0d cycles", s, accepted_total[s] - start_count[s], window);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE fill_rate_pct %0d", lowest);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    wait_fills_sent();
    settle();
  endtask

  // resets

  task automatic test_resets();
    knobs_t k;
    longint verdicts_before;

    light_config();
    set_class(0, 200, 0, 3, 7, 'h5A5);
    set_class(0, 201, 0, 4, 8, 'h2C3);
    k = light_knobs();

    // rst_n alone in mid-traffic
    for (int s = 0; s < 4; s++)
      gen_fills(s, 300, k);
    axi_flush();
    clocks(120);
    fork
      core_reset_pulse(12);
      begin
        clocks(3);
        axi_write(shard_reg(1, 4 * 5), 32'h1234_5678);
      end
    join

    // a fill and an access in the first cycle after the release
    stop_traffic();
    for (int s = 0; s < 4; s++)
      push_checked(s, make_fill(ts_now[s], 10, 1, 2, 100, 5, 1, 3, 100, 5), 10'b00001_00001, '1);
    axi_check(shard_reg(0, 4 * 200));
    axi_check(shard_reg(1, 4 * 5));
    axi_check(shard_reg(0, 'h800 + 4));
    axi_check(shard_reg(0, 'h400));
    wait_fills_sent();
    settle();
    check_state(0);

    // aresetn alone while a read waits for rready, fills going on
    light_config();
    for (int s = 0; s < 4; s++)
      gen_fills(s, 200, k);
    axi_flush();
    clocks(40);
    verdicts_before = verdicts_total[0];
    axi_lock();
    @(posedge aclk);
    @(negedge clk);
    axi_araddr = shard_reg(0, 4 * 200);
    axi_arvalid = 1;
    axi_rready = 0;
    do aclocks(1); while (!s_ar);
    axi_arvalid = 0;
    aclocks(1);
    #0.11;
    aresetn = 0;
    axi_reset = 1;
    aclocks(4);
    @(negedge clk);
    #0.05;
    aresetn = 1;
    axi_reset = 0;
    axi_busy = 0;
    axi_check(shard_reg(0, 4 * 201));

    // aresetn while the access is still on the clk side
    axi_lock();
    @(posedge aclk);
    @(negedge clk);
    axi_araddr = shard_reg(2, 4 * 5);
    axi_arvalid = 1;
    axi_rready = 1;
    do aclocks(1); while (!s_ar);
    axi_arvalid = 0;
    #0.11;
    aresetn = 0;
    axi_reset = 1;
    aclocks(3);
    @(negedge clk);
    #0.05;
    aresetn = 1;
    axi_reset = 0;
    axi_busy = 0;
    axi_check(shard_reg(0, 4 * 200));
    axi_check(shard_reg(0, 4 * 201));
    if (verdicts_total[0] == verdicts_before)
      fail("no verdicts while the axi side was in reset");

    // aresetn alone while a write and while a read is on its way to shard 1
    for (int s = 0; s < 4; s++)
      gen_fills(s, 1500, k);
    axi_flush();
    verdicts_before = verdicts_total[1];
    for (int delay = 0; delay < 3; delay++) begin
      axi_reset_in_flight(1, delay);
      axi_reset_in_flight(0, delay);
    end
    if (verdicts_total[1] == verdicts_before)
      fail("no verdicts while the axi side was in reset");
    stop_traffic();
    settle();

    // rst_n alone while a read is outstanding
    axi_lock();
    @(posedge aclk);
    @(negedge clk);
    axi_araddr = shard_reg(3, 4 * 7);
    axi_arvalid = 1;
    axi_rready = 1;
    do aclocks(1); while (!s_ar);
    axi_arvalid = 0;
    axi_busy = 0;
    fork
      core_reset_pulse(20);
      begin
        int n;
        n = 0;
        while (!s_r && n < 200) begin
          aclocks(1);
          n++;
        end
        if (!s_r)
          fail("read outstanding over the core reset never answered");
        else if (s_rresp != SLVERR)
          fail($sformatf("read outstanding over the core reset answered %0d", s_rresp));
      end
    join
    axi_rready = 0;
    axi_check(shard_reg(3, 4 * 7));
    axi_check(top_reg(0));

    // after the reset the slots are unprotected until enabled
    for (int s = 0; s < 4; s++)
      push_checked(s, make_fill(ts_now[s], 10, 1, 4, 100, 5, 0, 0, 0, 0), 10'b00000_00001, '1);
    wait_fills_sent();
    light_config();
    for (int s = 0; s < 4; s++)
      gen_fills(s, 100, k);
    wait_fills_sent();
    settle();
    for (int s = 0; s < 4; s++)
      check_state(s);
  endtask

  // aresetn alone a few aclk cycles after an access to shard 1 was accepted, before its
  // response, with a read of the same shard offered in the first aclk cycle after the release.
  // The write must have been made, and the read must answer for its own entry.
  task automatic axi_reset_in_flight(bit write, int delay);
    bit [19:0] target;
    bit [19:0] neighbour;
    bit [19:0] first;
    bit [31:0] value;
    bit [31:0] want;
    bit known;
    bit answered;
    int n;
    string kind;
    kind = write ? "write" : "read";
    target = shard_reg(1, 4 * (208 + 2 * delay + write));
    neighbour = shard_reg(1, 4 * (224 + 2 * delay + write));
    value = {16'hC0DE, 7'(delay), write, 8'h5A};
    axi_write(target, ~value);
    axi_write(neighbour, {value[15:0], value[31:16]});
    axi_flush();

    axi_lock();
    @(posedge aclk);
    @(negedge clk);
    answered = 0;
    n = 0;
    if (write) begin
      bit aw_done;
      bit w_done;
      axi_awaddr = target;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_awvalid = 1;
      axi_wvalid = 1;
      axi_bready = 1;
      aw_done = 0;
      w_done = 0;
      while (!(aw_done && w_done) && n < 100) begin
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
      end
    end else begin
      axi_araddr = target;
      axi_arvalid = 1;
      axi_rready = 1;
      do begin
        aclocks(1);
        n++;
      end while (!s_ar && n < 100);
      axi_arvalid = 0;
    end
    repeat (delay) begin
      aclocks(1);
      answered |= s_b || s_r;
    end
    if (answered || axi_bvalid || axi_rvalid)
      fail($sformatf("axi %s answered %0d aclk cycles after acceptance, before the reset", kind, delay));
    #0.11;
    aresetn = 0;
    axi_reset = 1;
    aclocks(2);
    @(negedge clk);
    #0.05;
    aresetn = 1;
    axi_reset = 0;

    // the same shard at once: the written entry after a write, another entry after a read
    first = write ? target : neighbour;
    axi_araddr = first;
    axi_arvalid = 1;
    axi_rready = 1;
    axi_bready = 1;
    n = 0;
    do begin
      aclocks(1);
      n++;
      if (s_ar)
        axi_arvalid = 0;
      if (s_b)
        fail("axi write response after aresetn for a write accepted before it");
      if (s_r && axi_arvalid)
        fail("axi read response after aresetn before the next read was accepted");
    end while (!(s_r && !axi_arvalid) && n < 200);
    axi_arvalid = 0;
    axi_rready = 0;
    axi_bready = 0;
    axi_busy = 0;
    if (write) begin
      model.apply_write(target, value);
      intent.apply_write(target, value);
    end
    want = model.read_value(first, known);
    if (!s_r)
      fail($sformatf("read of %h in the first aclk cycle after aresetn never answered", first));
    else if (s_rresp != OKAY || s_rdata !== want)
      fail($sformatf("read of %h in the first aclk cycle after aresetn (%s in flight, reset %0d cycles after acceptance): resp %0d data %h, expected OKAY %h",
                     first, kind, delay, s_rresp, s_rdata, want));

    // the write changed its own entry only
    axi_check(target);
    axi_check(neighbour);
    axi_flush();
  endtask

  // conflicts

  // profile 2 feeds two firms a shard that can trip, and slots 48 to 55 send every stream to firm bank 0
  function automatic void conflicts_config();
    int slots[$];
    set_firm_profile(0, '1, '1, '1);
    set_firm_profile(1, '1, '1, '1);
    set_firm_profile(2, '1, 20000, 400000);
    set_firm_profile(3, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      moderate_profiles(s);
      slots.delete();
      for (int c = 0; c < 24; c++) begin
        int group;
        int firm;
        if (s == 1 || (s == 2 && c >= 16))
          group = 2 * ((c / 2) % 2);
        else
          group = c % 4;
        firm = (c % 4 == 2) ? 128 * s + 100 + (c / 4) % 2 : 128 * s + 8 * (c % 8) + (c / 8);
        set_class(s, c, c % 4, group, firm);
        slots.push_back(c);
      end
      for (int c = 48; c < 56; c++) begin
        set_class(s, c, c % 2, 4 + (c % 2), 128 * s + 8 * (c - 48));
        slots.push_back(c);
      end
      set_enable_list(s, slots);
      write_groups_from_table(s, slots);
    end
    for (int s = 0; s < 4; s++)
      write_missing_groups(s, 0, 5);
    for (int s = 0; s < 4; s++) begin
      write_firm_from_table(128 * s + 100);
      write_firm_from_table(128 * s + 101);
    end
  endfunction

  task automatic test_conflicts();
    knobs_t k[4];
    conflicts_config();
    for (int s = 0; s < 4; s++) begin
      purge_mode[s] = PURGE_RANDOM;
      purge_pct[s] = 70;
      ts_now[s] = 32'h0002_0000 + 32'h100 * s;
    end
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        k[s] = default_knobs();
        k[s].ts_step = 2;
      end

      // shard 0: both parties in one class bank
      for (int c = 0; c < 24; c += 2)
        k[0].slots0.push_back(c);
      for (int c = 0; c < 24; c += 4)
        k[0].slots1.push_back(c);
      k[0].slots1.push_back(3);

      // shard 1: class banks apart, one group bank
      for (int c = 0; c < 24; c += 2)
        k[1].slots0.push_back(c);
      for (int c = 1; c < 24; c += 2)
        k[1].slots1.push_back(c);

      // shard 2: the same entries again from either lane
      for (int c = 0; c < 8; c++) begin
        k[2].slots0.push_back(c);
        k[2].slots1.push_back(c + 1);
      end
      k[2].repeat_pct = 40;
      k[2].swap_pct = 40;

      // shard 3: anything, with gaps
      for (int c = 0; c < 24; c++) begin
        k[3].slots0.push_back(c);
        k[3].slots1.push_back(c);
      end
      k[3].idle = 20;
      k[3].present1 = 70;

      for (int s = 0; s < 4; s++)
        gen_fills(s, 350, k[s]);

      // shard 2: a group-conflict fill followed by a two-party fill, repeatedly
      for (int i = 0; i < 30; i++) begin
        push_fill(2, make_fill(ts_now[2], 20, 1, 8'd16, 100, 3, 1, 8'd19, 100, 3));
        push_fill(2, make_fill(ts_now[2], 20, 1, 8'd2, 100, 3, 1, 8'd5, 100, 3));
      end
      settle();
      check_state(round);
      check_state(round + 2);
      check_firm_tripped();
      rearm_all();
    end

    // Every stream into firm bank 0, so the firm banks push back on every lane of every shard.
    // Each of slots 48 to 55 feeds a firm of its own that trips on exactly its 100th update of
    // quantity 8197, which fails if a lane's FIFO loses or repeats an update or a quantity bit is lost.
    set_firm_profile(4, '1, 100 * 8197 - 1, '1);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 4);
      for (int c = 48; c < 56; c++)
        set_class(s, c, 4, 4 + (c % 2), 128 * s + 8 * (c - 48));
    end
    for (int s = 0; s < 4; s++)
      for (int c = 48; c < 56; c++) begin
        write_firm_from_table(128 * s + 8 * (c - 48));
        rearm_firm(128 * s + 8 * (c - 48));
      end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 400; i++) begin
        ts_now[s] += 2;
        push_fill(s, make_fill(ts_now[s], 8197, 1, 8'(48 + 2 * (i % 4)), 16'($urandom % 400), 15'($urandom % 60),
                               1, 8'(49 + 2 * (i % 4)), 16'($urandom % 400), 15'($urandom % 60)));
      end
    settle();
    for (int s = 0; s < 4; s++)
      check_state(s);
    check_firm_tripped();
    for (int s = 0; s < 4; s++)
      for (int c = 48; c < 56; c++)
        if (!model.firm_tripped[128 * s + 8 * (c - 48)])
          fail($sformatf("firm %0d of shard %0d slot %0d did not trip on its 100th update", 128 * s + 8 * (c - 48), s, c));

    firm_ready_sweep();
    front_hold_sweep();
  endtask

  function automatic bit [127:0] lane_fill(int s, bit party0, bit party1);
    ts_now[s] += 1;
    return make_fill(ts_now[s], 10, party0, 8'd60, 100, 3, party1, 8'd61, 100, 3);
  endfunction

  // Slots 60 and 61 feed firms of bank 0 through open profiles, so every party is counted and
  // nothing trips, and fill_ready is checked against the firm path model at every edge. Shard 2
  // fills its lane 1 buffer while shard 0 lane 0 shares the bank, pauses, and then sends back to
  // back while shards 1 and 3 load four more streams. The pauses and offsets place updates on an
  // empty lane FIFO behind a full stream buffer at each phase of the bank's grants.
  task automatic firm_ready_sweep();
    set_firm_profile(6, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 6);
      set_class(s, 60, 6, 6, 64 + 16 * s);
      set_class(s, 61, 6, 7, 72 + 16 * s);
      enable_slot(s, 60);
      enable_slot(s, 61);
    end
    no_purge_expected = 1;

    // a last grant to stream 7 leaves bank 0 starting from stream 0
    push_fill(3, lane_fill(3, 0, 1));
    settle();
    firm_timing_start();

    for (int pause = 1; pause <= 3; pause++)
      for (int offset = 0; offset < 4; offset++) begin
        for (int i = 0; i < 4; i++)
          push_fill(2, lane_fill(2, 0, 1));
        push_fill(2, lane_fill(2, 0, 1), pause);
        for (int i = 0; i < 60; i++)
          push_fill(2, lane_fill(2, 0, 1));
        push_fill(0, lane_fill(0, 1, 0), offset);
        for (int i = 1; i < pause; i++)
          push_fill(0, lane_fill(0, 1, 0));
        for (int s = 1; s < 4; s += 2) begin
          push_fill(s, lane_fill(s, 1, 1), 30);
          for (int i = 0; i < 40; i++)
            push_fill(s, lane_fill(s, 1, 1));
        end
        settle();
        firm_check_drained();
      end
    firm_timing = 0;
    no_purge_expected = 0;
    $display("firm path model: fill_ready checked on %0d edges", firm_timing_checked);
    if (firm_timing_checked < 1000)
      fail("firm path model ran on too few edges");
  endtask

  function automatic bit [127:0] bank_fill(int s, int slot0, int slot1);
    ts_now[s] += 1;
    return make_fill(ts_now[s], 10, 1, 8'(slot0), 100, 3, 1, 8'(slot1), 100, 3);
  endfunction

  // Fills held at issue under the firm path model. Slots 60 and 62 share class bank 0, so a fill
  // naming both is split. Slots 60 and 63 lie in different class banks, but their groups 6 and
  // 10 share group bank 0. Every firm is in bank 0, so the lane FIFOs push back as well. Shard 0
  // sends splits back to back, shard 1 group-bank conflicts, shard 2 a mix with gaps and shard 3
  // fills that wait for nothing.
  task automatic front_hold_sweep();
    for (int s = 0; s < 4; s++) begin
      set_class(s, 62, 6, 8, 128 + 16 * s);
      set_class(s, 63, 6, 10, 136 + 16 * s);
      enable_slot(s, 62);
      enable_slot(s, 63);
    end
    no_purge_expected = 1;
    push_fill(3, lane_fill(3, 0, 1));
    settle();
    firm_timing_start();

    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 40; i++) begin
        push_fill(0, bank_fill(0, 60, 62));
        push_fill(1, bank_fill(1, 60, 63));
        case ($urandom % 4)
          0: push_fill(2, bank_fill(2, 62, 60), burst == 1 ? $urandom % 3 : 0);
          1: push_fill(2, bank_fill(2, 63, 60), burst == 1 ? $urandom % 3 : 0);
          2: push_fill(2, bank_fill(2, 60, 61), burst == 1 ? $urandom % 3 : 0);
          default: push_fill(2, lane_fill(2, 0, 1), burst == 1 ? $urandom % 3 : 0);
        endcase
        push_fill(3, bank_fill(3, 61, 60), burst == 2 ? 1 : 0);
      end
      settle();
      firm_check_drained();
    end
    firm_timing = 0;
    no_purge_expected = 0;
    $display("firm path model: held fills checked on %0d edges, %0d behind a split, %0d behind a group-bank conflict",
             firm_timing_checked, firm_held(HELD_SPLIT), firm_held(HELD_GROUP));
    if (firm_held(HELD_SPLIT) == 0)
      fail("firm path model checked no fill held behind a split");
    if (firm_held(HELD_GROUP) == 0)
      fail("firm path model checked no fill held behind a group-bank conflict");
  endtask

  // trips

  task automatic expect_purge_within(int s, int c, longint from, int bound);
    int n;
    n = 0;
    while (presented_at[s][c] < from && n <= bound + 4) begin
      clocks(1);
      n++;
    end
    if (presented_at[s][c] < from)
      fail($sformatf("shard %0d slot %0d: no purge within %0d cycles", s, c, bound));
    else if (presented_at[s][c] - from > bound)
      fail($sformatf("shard %0d slot %0d: purge after %0d cycles, bound %0d", s, c, presented_at[s][c] - from, bound));
  endtask

  task automatic one_fill(int s, bit [127:0] data, output longint accepted);
    longint count_before;
    count_before = accepted_total[s];
    push_fill(s, data);
    while (accepted_total[s] == count_before)
      clocks(1);
    accepted = cyc - 1;
    clocks(10);
  endtask

  task automatic test_trips();
    int readback[6] = '{1, 65, 160, 167, 257, 449};
    longint t;
    int firm_a;
    int firm_b;
    verdict_bound = 8;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 4; p++)
        open_profile(s, p);
    set_firm_profile(0, '1, '1, '1);
    set_firm_profile(1, '1, 100, '1);
    set_firm_profile(2, 16'd4, '1, 5000);
    set_firm_profile(3, '1, '1, '1);

    // class trip on the fourth fill
    set_class_profile(0, 2, '1, 3, '1, '1, '1);
    set_class(0, 10, 2, 40, 300);
    set_class(0, 11, 0, 41, 301);
    set_enables(0, 0, 32'h0000_0C00);
    write_group_bitmap(0, 40, 256'(1) << 10);
    for (int i = 0; i < 3; i++) begin
      push_checked(0, make_fill(100 + i, 10, 1, 10, 10, 0, 1, 11, 10, 0), 10'b00011_00011, '1);
      clocks(12);
    end
    push_checked(0, make_fill(104, 10, 1, 10, 10, 0, 1, 11, 10, 0), 10'b00011_01011, '1);
    wait_fills_sent();
    t = cyc;
    expect_purge_within(0, 10, t - 2, 40);
    clocks(20);
    push_checked(0, make_fill(110, 10, 1, 10, 10, 0, 0, 0, 0, 0), 10'b00000_10011, '1);
    wait_fills_sent();
    settle();
    check_state(0);

    // class percentage, volume and delta, and both parties on one slot
    set_class_profile(0, 3, 1000, '1, 300, 500, 20000);
    set_class(0, 12, 3, 42, 302);
    set_class(0, 13, 3, 43, 303);
    set_class(0, 14, 3, 44, 304);
    set_enables(0, 0, 32'h0000_7C00);
    write_group_bitmap(0, 42, 256'(1) << 12);
    write_group_bitmap(0, 43, 256'(1) << 13);
    write_group_bitmap(0, 44, 256'(1) << 14);
    push_fill(0, make_fill(200, 100, 1, 12, 50, 0, 1, 12, 400, 0));
    push_fill(0, make_fill(201, 300, 1, 13, 600, 0, 1, 13, 600, 0));
    push_fill(0, make_fill(202, 150, 1, 14, 0, 15'h7FF0, 1, 14, 0, 15'h00A0));
    push_fill(0, make_fill(203, 150, 1, 14, 0, 15'h7FF0, 0, 0, 0, 0));
    wait_fills_sent();
    settle();

    // group trip purges every member
    set_group_profile(1, 1, 1000, '1, '1, 250, '1);
    set_class(1, 20, 1, 5, 310);
    set_class(1, 22, 1, 5, 310);
    set_class(1, 24, 0, 5, 311);
    set_class(1, 25, 0, 6, 311);
    set_enables(1, 0, 32'h0350_0000);
    write_group_bitmap(1, 5, (256'(1) << 20) | (256'(1) << 22) | (256'(1) << 24) | (256'(1) << 30));
    write_group_bitmap(1, 6, 256'(1) << 25);
    set_class(1, 30, 0, 5, 312);
    // the firms of these slots can trip, and their bitmaps name groups 5 and 6 in every shard
    write_firm_from_table(310);
    write_firm_from_table(311);
    write_firm_from_table(312);
    for (int s = 0; s < 4; s++)
      if (s != 1) begin
        write_group_bitmap(s, 5, 0);
        write_group_bitmap(s, 6, 0);
      end
    axi_flush();
    push_fill(1, make_fill(300, 100, 1, 20, 100, 0, 1, 25, 100, 0));
    push_fill(1, make_fill(301, 100, 1, 22, 100, 0, 0, 0, 0, 0));
    t = cyc;
    push_fill(1, make_fill(302, 100, 1, 20, 100, 0, 1, 25, 100, 0));
    push_fill(1, make_fill(303, 100, 1, 24, 100, 0, 0, 0, 0, 0));
    push_fill(1, make_fill(304, 100, 1, 22, 100, 0, 0, 0, 0, 0));
    wait_fills_sent();
    expect_purge_within(1, 20, t, 40);
    settle();
    check_state(1);
    rearm_group(1, 5);
    push_fill(1, make_fill(400, 100, 1, 20, 100, 0, 0, 0, 0, 0));
    push_fill(1, make_fill(401, 200, 1, 22, 100, 0, 0, 0, 0, 0));
    wait_fills_sent();
    settle();
    check_state(1);

    // group slot 7 is firm a's in shards 0, 2 and 3 and firm b's in shard 1
    firm_a = 5;
    firm_b = 6;
    set_class(0, 30, 1, 7, firm_a);
    set_class(0, 32, 0, 7, firm_a);
    set_class(0, 34, 0, 7, 9);
    set_class(1, 31, 0, 7, firm_b);
    set_class(1, 33, 0, 7, firm_b);
    set_class(2, 40, 0, 7, firm_a);
    set_class(3, 50, 0, 9, firm_a);
    set_class(3, 51, 0, 7, 12);
    write_group_bitmap(0, 7, (256'(1) << 30) | (256'(1) << 32) | (256'(1) << 34));
    write_group_bitmap(1, 7, (256'(1) << 31) | (256'(1) << 33));
    write_group_bitmap(2, 7, 256'(1) << 40);
    write_group_bitmap(3, 7, 256'(1) << 51);
    write_group_bitmap(3, 9, 256'(1) << 50);
    for (int s = 0; s < 4; s++)
      write_group_bitmap(s, 11, 0);
    for (int s = 0; s < 3; s++)
      write_group_bitmap(s, 9, 0);
    write_firm_bitmap(firm_a, (256'(1) << 7) | (256'(1) << 9) | (256'(1) << 11));
    write_firm_bitmap(firm_b, 256'(1) << 7);
    enable_slot(0, 30);
    enable_slot(0, 32);
    enable_slot(0, 34);
    enable_slot(1, 31);
    enable_slot(1, 33);
    enable_slot(2, 40);
    enable_slot(3, 50);
    enable_slot(3, 51);
    push_fill(0, make_fill(32'h500, 60, 1, 30, 100, 0, 0, 0, 0, 0));
    wait_fills_sent();
    clocks(12);
    one_fill(0, make_fill(32'h501, 60, 1, 30, 100, 0, 0, 0, 0, 0), t);
    expect_purge_within(0, 30, t, FIRM_PURGE_BOUND);
    expect_purge_within(0, 32, t, FIRM_PURGE_BOUND + 2);
    expect_purge_within(2, 40, t, FIRM_PURGE_BOUND);
    expect_purge_within(3, 50, t, FIRM_PURGE_BOUND);
    settle();
    if (model.pending[1][31].pend || presented_at[1][31] > t || presented_at[1][33] > t)
      fail("firm a's trip purged firm b's slots in shard 1");
    for (int s = 0; s < 4; s++)
      check_state(s);
    check_firm_tripped();

    // firm delta trip, a negative delta clipped to 20 bits
    rearm_firm(firm_a);
    set_class(2, 41, 2, 7, 20);
    write_firm_bitmap(20, 256'(1) << 7);
    write_group_bitmap(2, 7, (256'(1) << 40) | (256'(1) << 41));
    enable_slot(2, 41);
    push_fill(2, make_fill(32'h600, 1, 1, 41, 10, 15'h7FFE, 0, 0, 0, 0));
    push_fill(2, make_fill(32'h601, 1, 1, 41, 10, 15'h7FFE, 0, 0, 0, 0));
    wait_fills_sent();
    clocks(12);
    one_fill(2, make_fill(32'h602, 16'hFFFF, 1, 41, 10, 15'h4000, 0, 0, 0, 0), t);
    expect_purge_within(2, 41, t, FIRM_PURGE_BOUND);
    settle();
    check_firm_tripped();

    // a new firm window after re-arm
    rearm_firm(20);
    push_fill(2, make_fill(32'h2000, 1, 1, 41, 10, 15'h0100, 0, 0, 0, 0));
    push_fill(2, make_fill(32'h2300, 1, 1, 41, 10, 15'h0100, 0, 0, 0, 0));
    push_fill(2, make_fill(32'h2800, 30, 1, 41, 10, 15'h0100, 0, 0, 0, 0));
    wait_fills_sent();
    settle();
    check_firm_tripped();
    for (int s = 0; s < 4; s++)
      check_state(s);

    // Firms 1 and 65 share bank 1 and differ in address bit 3, and firms 160 to 167 sit at
    // address 20 of every bank. Firm 300's bitmap is written last before each trip, so a trip
    // that reads the membership at the configuration address sends the wrong groups.
    open_profile(3, 5);
    set_firm_profile(5, '1, 450, '1);
    for (int b = 0; b < 8; b++) begin
      set_class(3, 70 + b, 5, 30 + b, 160 + b);
      write_group_bitmap(3, 30 + b, 256'(1) << (70 + b));
      write_firm_bitmap(160 + b, 256'(1) << (30 + b));
      enable_slot(3, 70 + b);
    end
    set_class(3, 60, 5, 20, 65);
    set_class(3, 61, 5, 21, 1);
    write_group_bitmap(3, 20, 256'(1) << 60);
    write_group_bitmap(3, 21, 256'(1) << 61);
    enable_slot(3, 60);
    enable_slot(3, 61);
    for (int s = 0; s < 3; s++) begin
      write_missing_groups(s, 20, 21);
      write_missing_groups(s, 30, 37);
    end
    write_firm_bitmap(1, 256'(1) << 21);
    write_firm_bitmap(65, 256'(1) << 20);
    write_firm_bitmap(257, {8{32'h8421_0F3C}});
    write_firm_bitmap(449, {8{32'h3C0F_1248}});
    foreach (readback[i])
      for (int w = 0; w < 8; w++)
        axi_check(top_reg('h8000 + 'h20 * readback[i] + 4 * w));
    push_fill(3, make_fill(32'h3000, 400, 1, 60, 10, 0, 0, 0, 0, 0));
    push_fill(3, make_fill(32'h3001, 10, 1, 61, 10, 0, 0, 0, 0, 0));
    settle();

    // Firm 1 at 110 stays below the limit and firm 65 at 460 trips. Either one read at the
    // other's address gives the other outcome.
    write_firm_bitmap(300, 0);
    push_fill(3, make_fill(32'h3002, 100, 1, 61, 10, 0, 0, 0, 0, 0));
    push_fill(3, make_fill(32'h3003, 60, 1, 60, 10, 0, 0, 0, 0, 0));
    settle();
    check_firm_tripped();
    write_firm_bitmap(300, 0);
    push_fill(3, make_fill(32'h3004, 341, 1, 61, 10, 0, 0, 0, 0, 0));
    for (int b = 0; b < 8; b += 2)
      push_fill(3, make_fill(32'h3006 + b, 451, 1, 8'(70 + b), 10, 0, 1, 8'(71 + b), 10, 0));
    settle();
    check_firm_tripped();
    check_state(3);
    for (int f = 0; f < 8; f++)
      if (!model.firm_tripped[160 + f])
        fail($sformatf("firm %0d did not trip", 160 + f));

    // a re-arm in shard 3 as its last access: counting restarts and the third fill trips
    set_class_profile(3, 6, '1, 2, '1, '1, '1);
    set_group_profile(3, 6, '1, '1, '1, '1, '1);
    set_firm_profile(6, '1, '1, '1);
    set_class(3, 80, 6, 40, 2);
    write_group_bitmap(3, 40, 256'(1) << 80);
    enable_slot(3, 80);
    push_fill(3, make_fill(32'h3100, 1, 1, 80, 10, 0, 0, 0, 0, 0));
    settle();
    rearm_class(3, 80);
    push_checked(3, make_fill(32'h3101, 1, 1, 80, 10, 0, 0, 0, 0, 0), 10'b00000_00011, '1);
    push_checked(3, make_fill(32'h3102, 1, 1, 80, 10, 0, 0, 0, 0, 0), 10'b00000_00011, '1);
    push_checked(3, make_fill(32'h3103, 1, 1, 80, 10, 0, 0, 0, 0, 0), 10'b00000_01011, '1);
    settle();
    check_state(3);

    crossbar_sweep();
    pinned_limits();
  endtask

  // Group counters pinned at their ends against limits at and next to those ends. A full
  // percentage of 256 a party saturates the 16-bit group percentage on the 256th party, which
  // exceeds a limit of 0xFFFE and never one of 0xFFFF. Three parties of the largest delta pin
  // the 32-bit group delta at its maximum or minimum, and a minimum of -2^31 exceeds a limit of
  // 0x7FFFFFFF but not one of 0x80000000.
  task automatic pinned_limits();
    bit [31:0] delta_limit[2][2] = '{'{32'h7FFF_FFFF, 32'h7FFF_FFFF}, '{32'h7FFF_FFFE, 32'h8000_0000}};
    set_firm_profile(10, '1, '1, '1);
    set_firm_profile(11, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      set_class_profile(s, 10, '1, '1, '1, '1, '1);
      set_class_profile(s, 11, '1, '1, '1, '1, '1);
      for (int c = 90; c < 92; c++) begin
        set_class(s, c, 10 + c - 90, c, 400 + 2 * s + c - 90);
        write_group_bitmap(s, c, 256'(1) << c);
        enable_slot(s, c);
      end
    end
    set_group_profile(0, 10, '1, '1, 16'hFFFF, '1, '1);
    set_group_profile(1, 10, '1, '1, 16'hFFFE, '1, '1);
    for (int s = 2; s < 4; s++) begin
      set_group_profile(s, 10, '1, '1, '1, '1, delta_limit[s - 2][0]);
      set_group_profile(s, 11, '1, '1, '1, '1, delta_limit[s - 2][1]);
    end

    for (int i = 0; i < 300; i++)
      push_checked(0, make_fill(32'h5000 + i, 10, 1, 90, 10, 0, 0, 0, 0, 0), {5'b0, COUNTED}, '1);
    for (int i = 0; i < 256; i++)
      push_checked(1, make_fill(32'h5000 + i, 10, 1, 90, 10, 0, 0, 0, 0, 0), {5'b0, i == 255 ? TRIPPED : COUNTED}, '1);
    for (int i = 0; i < 3; i++) begin
      bit last;
      last = i == 2;
      push_checked(2, make_fill(32'h5000 + i, 16'hFFFF, 1, 90, 10, 15'h3FFF, 0, 0, 0, 0), {5'b0, COUNTED}, '1);
      push_checked(2, make_fill(32'h5100 + i, 16'hFFFF, 1, 91, 10, 15'h4000, 0, 0, 0, 0), {5'b0, last ? TRIPPED : COUNTED}, '1);
      push_checked(3, make_fill(32'h5000 + i, 16'hFFFF, 1, 90, 10, 15'h3FFF, 0, 0, 0, 0), {5'b0, last ? TRIPPED : COUNTED}, '1);
      push_checked(3, make_fill(32'h5100 + i, 16'hFFFF, 1, 91, 10, 15'h4000, 0, 0, 0, 0), {5'b0, COUNTED}, '1);
    end
    settle();
    for (int s = 0; s < 4; s++)
      check_state(s);
  endtask

  // Every stream into every firm bank. In pass p, party l of shard s (stream 2s + l) updates
  // firm 320 + b in bank b = (2s + l + p) mod 8, and each firm is re-armed after the pass. A
  // quantity of 65535 trips a volume limit of 65534 on a fresh entry only if every quantity bit
  // crosses the crossbar.
  task automatic crossbar_sweep();
    set_firm_profile(7, '1, 20'hFFFE, '1);
    for (int b = 0; b < 8; b++)
      write_firm_bitmap(320 + b, 0);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 7);
      for (int b = 0; b < 8; b++) begin
        set_class(s, 200 + 2 * b, 7, 200 + 2 * b, 320 + b);
        set_class(s, 201 + 2 * b, 7, 201 + 2 * b, 320 + b);
      end
      set_enables(s, 6, 32'h00FF_FF00);
    end
    for (int pass = 0; pass < 8; pass++) begin
      for (int s = 0; s < 4; s++)
        push_fill(s, make_fill(32'h4000 + pass, 16'hFFFF, 1, 8'(200 + 2 * ((2 * s + pass) % 8)), 10, 0,
                               1, 8'(201 + 2 * ((2 * s + 1 + pass) % 8)), 10, 0));
      settle();
      axi_check(top_reg('h1100 + 4 * 10));
      for (int b = 0; b < 8; b++)
        rearm_firm(320 + b);
    end
    axi_flush();
  endtask

  // fence

  task automatic wait_presented(int s);
    int n;
    n = 0;
    while (!purge_valid[s] && n < 100) begin
      clocks(1);
      n++;
    end
    if (!purge_valid[s])
      fail($sformatf("shard %0d: the trip raised no purge", s));
  endtask

  task automatic test_fence();
    longint trip_at;
    longint ack;
    bit [127:0] f12;
    bit [9:0] fenced;
    bit [9:0] fenced_care;
    bit [9:0] unarmed;
    bit [9:0] tripped;
    verdict_bound = 8;
    fenced = 10'b00000_00101;
    fenced_care = 10'b11111_11101;
    unarmed = 10'b00000_10011;
    tripped = 10'b00000_01011;
    for (int p = 0; p < 5; p++) begin
      open_profile(0, p);
      set_firm_profile(p, '1, '1, '1);
    end
    set_class_profile(0, 3, '1, 0, '1, '1, '1);
    set_group_profile(0, 1, '1, 1, '1, '1, '1);
    set_class_profile(0, 4, '1, 2, '1, '1, '1);
    set_class(0, 12, 3, 60, 400);
    set_class(0, 13, 0, 61, 401);
    set_class(0, 20, 1, 62, 402);
    set_class(0, 22, 1, 62, 403);
    set_class(0, 24, 4, 63, 404);
    write_group_bitmap(0, 60, 256'(1) << 12);
    write_group_bitmap(0, 61, 256'(1) << 13);
    write_group_bitmap(0, 62, (256'(1) << 20) | (256'(1) << 22));
    write_group_bitmap(0, 63, 256'(1) << 24);
    set_enables(0, 0, 32'h0150_3000);
    f12 = make_fill(50, 5, 1, 12, 10, 0, 0, 0, 0, 0);
    axi_flush();

    // one burst: fills at -3 to +1 cycles around the acknowledge
    purge_mode[0] = PURGE_OFF;
    push_checked(0, f12, tripped, '1, cyc + 2);
    wait_presented(0);
    ack = cyc + 12;
    purge_at[0] = ack;
    purge_mode[0] = PURGE_AT;
    for (int k = -3; k <= 1; k++)
      if (k <= 0)
        push_checked(0, f12, fenced, fenced_care, ack + k);
      else
        push_checked(0, f12, unarmed, '1, ack + k);
    wait_fills_sent();
    clocks(20);

    // each offset on its own, re-armed in between
    for (int k = -3; k <= 1; k++) begin
      settle();
      rearm_class(0, 12);
      purge_mode[0] = PURGE_OFF;
      axi_flush();
      push_checked(0, f12, tripped, '1, cyc + 2);
      wait_presented(0);
      ack = cyc + 10;
      purge_at[0] = ack;
      purge_mode[0] = PURGE_AT;
      if (k <= 0)
        push_checked(0, f12, fenced, fenced_care, ack + k);
      else
        push_checked(0, f12, unarmed, '1, ack + k);
      wait_fills_sent();
      clocks(16);
    end
    purge_mode[0] = PURGE_ON;
    settle();
    check_state(0);

    // fills right behind a trip come back fenced
    rearm_class(0, 12);
    purge_mode[0] = PURGE_OFF;
    axi_flush();
    trip_at = cyc + 4;
    push_checked(0, f12, tripped, '1, trip_at);
    for (int d = 1; d <= 4; d++)
      push_checked(0, f12, fenced, fenced_care, trip_at + d);
    wait_fills_sent();
    purge_mode[0] = PURGE_ON;
    settle();

    // a fill right behind the trip, split on a class-bank conflict, with the fenced slot
    // first as party 0, then as party 1
    rearm_class(0, 12);
    purge_mode[0] = PURGE_OFF;
    axi_flush();
    trip_at = cyc + 4;
    push_checked(0, make_fill(51, 5, 1, 12, 10, 0, 1, 24, 10, 0), {5'b0, TRIPPED}, {5'b0, 5'b11111}, trip_at);
    push_checked(0, make_fill(52, 5, 1, 12, 10, 0, 1, 24, 10, 0), {5'b0, FENCED}, {5'b0, FENCED_CARE}, trip_at + 1);
    push_checked(0, make_fill(53, 5, 1, 24, 10, 0, 1, 12, 10, 0), {FENCED, 5'b0}, {FENCED_CARE, 5'b0}, trip_at + 2);
    wait_fills_sent();
    purge_mode[0] = PURGE_ON;
    settle();

    // the same behind a group trip, for another member of the group
    push_checked(0, make_fill(60, 5, 1, 20, 10, 0, 0, 0, 0, 0), 10'b00000_00011, '1, cyc + 3);
    wait_fills_sent();
    clocks(12);
    purge_mode[0] = PURGE_OFF;
    trip_at = cyc + 3;
    push_checked(0, make_fill(61, 5, 1, 20, 10, 0, 1, 13, 10, 0), 10'b00011_01011, '1, trip_at);
    push_checked(0, make_fill(62, 5, 1, 22, 10, 0, 0, 0, 0, 0), fenced, fenced_care, trip_at + 1);
    push_checked(0, make_fill(63, 5, 1, 13, 10, 0, 1, 22, 10, 0), 10'b00101_00011, 10'b11101_11111, trip_at + 2);
    wait_fills_sent();

    // purge back-pressure: the link held off for a long stretch
    clocks(300);
    model.step(0);
    check_state(0);
    purge_mode[0] = PURGE_ON;
    settle();
    check_state(0);

    // re-arm before acceptance: purge and fence stay, counting restarts after the acknowledge
    rearm_group(0, 62);
    rearm_class(0, 12);
    purge_mode[0] = PURGE_OFF;
    axi_flush();
    push_checked(0, f12, tripped, '1, cyc + 2);
    wait_fills_sent();
    clocks(20);
    rearm_class(0, 12);
    check_state(0);
    axi_flush();
    push_checked(0, f12, fenced, fenced_care, cyc + 2);
    wait_fills_sent();
    clocks(12);
    purge_mode[0] = PURGE_ON;
    clocks(12);
    push_checked(0, f12, tripped, '1, cyc + 2);
    wait_fills_sent();
    settle();

    // between acknowledge and re-arm: counted, unarmed, no trip
    for (int i = 0; i < 3; i++)
      push_checked(0, f12, unarmed, '1, cyc + 2 + i);
    wait_fills_sent();
    settle();
    check_state(0);

    // after re-arm the counters are fresh: the third fill trips
    set_class(0, 12, 4, 60, 400);
    rearm_class(0, 12);
    axi_flush();
    push_checked(0, f12, 10'b00000_00011, '1, cyc + 2);
    push_checked(0, f12, 10'b00000_00011, '1, cyc + 4);
    push_checked(0, f12, tripped, '1, cyc + 8);
    wait_fills_sent();
    settle();
    check_state(0);

    // many slots pending behind a long stretch of back-pressure
    purge_mode[0] = PURGE_OFF;
    set_class(0, 12, 3, 60, 400);
    rearm_class(0, 12);
    for (int c = 0; c < 10; c++) begin
      set_class(0, 100 + c, 3, 70 + c, 410 + c);
      write_group_bitmap(0, 70 + c, 256'(1) << (100 + c));
    end
    set_enables(0, 3, 32'h0000_3FF0);
    for (int c = 0; c < 10; c++)
      push_fill(0, make_fill(70 + c, 5, 1, 8'(100 + c), 10, 0, 1, 12, 10, 0));
    wait_fills_sent();
    clocks(200);
    model.step(0);
    check_state(0);
    purge_mode[0] = PURGE_RANDOM;
    purge_pct[0] = 10;
    clocks(200);
    settle();
    check_state(0);
  endtask

  // axi

  // entries that walk every index bit: 0, all ones, and each single bit
  function automatic void index_walk(int count, ref int list[$]);
    list.delete();
    list.push_back(0);
    for (int bit_index = 0; (1 << bit_index) < count; bit_index++)
      list.push_back(1 << bit_index);
    list.push_back(count - 1);
  endfunction

  task automatic test_axi();
    knobs_t k;
    int walk[$];
    bit [19:0] unmapped[$];

    light_config();
    k = light_knobs();
    k.idle = 80;
    axi_ready_delay = 3;
    for (int s = 0; s < 4; s++)
      gen_fills(s, 12000, k);

    // class table: every entry of shard 0, the live slots written with what they hold
    for (int c = 0; c < 256; c++)
      axi_write(shard_reg(0, 4 * c), (c < 8) ? intent.class_table[0][c] : $urandom, 4'hF, c % 3);
    index_walk(256, walk);
    for (int s = 1; s < 4; s++)
      foreach (walk[i])
        if (walk[i] >= 8)
          axi_write(shard_reg(s, 4 * walk[i]), $urandom, 4'hF, i % 3);
    for (int c = 0; c < 256; c++)
      axi_check(shard_reg(0, 4 * c));
    for (int s = 1; s < 4; s++)
      foreach (walk[i])
        axi_check(shard_reg(s, 4 * walk[i]));

    // enables, the live word kept
    for (int s = 0; s < 4; s++) begin
      for (int w = 1; w < 8; w++)
        axi_write(shard_reg(s, 'h400 + 4 * w), $urandom);
      axi_write(shard_reg(s, 'h400), 32'h0000_00FF);
    end
    for (int s = 0; s < 4; s++)
      for (int w = 0; w < 8; w++)
        axi_check(shard_reg(s, 'h400 + 4 * w));

    // every profile field of shard 0 but profile 0, the holes between fields, one profile elsewhere
    for (int p = 1; p < 16; p++)
      for (int f = 0; f < 13; f++)
        if (f <= 4 || f >= 8)
          axi_write(shard_reg(0, 'h800 + 'h40 * p + 4 * f), $urandom);
    for (int p = 0; p < 16; p++)
      for (int f = 0; f < 13; f++)
        if (f <= 4 || f >= 8)
          axi_check(shard_reg(0, 'h800 + 'h40 * p + 4 * f));
    for (int f = 5; f < 16; f++)
      if (f <= 7 || f >= 13) begin
        axi_write(shard_reg(0, 'h800 + 'h40 * 3 + 4 * f), $urandom);
        axi_check(shard_reg(0, 'h800 + 'h40 * 3 + 4 * f));
      end
    for (int s = 1; s < 4; s++) begin
      for (int f = 0; f < 13; f++)
        if (f <= 4 || f >= 8)
          axi_write(shard_reg(s, 'h800 + 'h40 * 15 + 4 * f), $urandom);
      for (int f = 0; f < 13; f++)
        if (f <= 4 || f >= 8)
          axi_check(shard_reg(s, 'h800 + 'h40 * 15 + 4 * f));
    end

    // membership: first and last word of groups that walk the index, every word of group 255
    for (int s = 0; s < 4; s++) begin
      foreach (walk[i]) begin
        axi_write(shard_reg(s, 'h2000 + 'h20 * walk[i]), $urandom);
        axi_write(shard_reg(s, 'h2000 + 'h20 * walk[i] + 28), $urandom);
      end
      foreach (walk[i]) begin
        axi_check(shard_reg(s, 'h2000 + 'h20 * walk[i]));
        axi_check(shard_reg(s, 'h2000 + 'h20 * walk[i] + 28));
      end
    end
    for (int w = 0; w < 8; w++)
      axi_write(shard_reg(2, 'h2000 + 'h20 * 255 + 4 * w), $urandom);
    for (int w = 0; w < 8; w++)
      axi_check(shard_reg(2, 'h2000 + 'h20 * 255 + 4 * w));

    // top: every firm profile, bitmaps of firms that walk the index
    for (int p = 1; p < 16; p++)
      for (int f = 0; f < 3; f++)
        axi_write(top_reg('h10 * p + 4 * f), $urandom);
    for (int p = 0; p < 16; p++)
      for (int f = 0; f < 3; f++)
        axi_check(top_reg('h10 * p + 4 * f));
    index_walk(512, walk);
    foreach (walk[i]) begin
      axi_write(top_reg('h8000 + 'h20 * walk[i]), $urandom);
      axi_write(top_reg('h8000 + 'h20 * walk[i] + 28), $urandom);
    end
    for (int w = 0; w < 8; w++)
      axi_write(top_reg('h8000 + 'h20 * 300 + 4 * w), $urandom);
    foreach (walk[i]) begin
      axi_check(top_reg('h8000 + 'h20 * walk[i]));
      axi_check(top_reg('h8000 + 'h20 * walk[i] + 28));
    end
    for (int w = 0; w < 8; w++)
      axi_check(top_reg('h8000 + 'h20 * 300 + 4 * w));

    // partial writes change nothing
    axi_write(shard_reg(2, 4 * 100), 32'hDEAD_BEEF, 4'b0111);
    axi_write(shard_reg(2, 'h2000 + 'h20 * 255 + 4), 32'hDEAD_BEEF, 4'b1000);
    axi_write(top_reg(4), 32'hDEAD_BEEF, 4'b0000);
    axi_check(shard_reg(2, 4 * 100));
    axi_check(shard_reg(2, 'h2000 + 'h20 * 255 + 4));
    axi_check(top_reg(4));

    // access kinds and holes
    axi_write(shard_reg(1, 'h1100), 1);
    axi_write(shard_reg(1, 'h1200), 1);
    axi_write(top_reg('h1100), 1);
    axi_check(shard_reg(1, 'h1000));
    axi_check(shard_reg(1, 'h1004));
    axi_check(top_reg('h1000));
    unmapped = '{shard_reg(0, 'h420), shard_reg(0, 'h7FC), shard_reg(3, 'h0C00), shard_reg(0, 'h1008),
                 shard_reg(1, 'h10FC), shard_reg(2, 'h1160), shard_reg(3, 'h1204), shard_reg(0, 'h1FFC),
                 shard_reg(1, 'h4000), shard_reg(2, 'hFFFC), top_reg('hC), top_reg('h100), top_reg('h1004),
                 top_reg('h1140), top_reg('h7FFC), top_reg('hC000), top_reg('hFFFC), 20'h50000, 20'hFFFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom);
      axi_check(unmapped[i]);
    end
    axi_write(20'h80000, 1, 4'b0011);
    axi_flush();

    // a write and a read offered together: the write goes first
    axi_ready_delay = 0;
    axi_lock();
    @(posedge aclk);
    @(negedge clk);
    axi_awaddr = shard_reg(3, 4 * 77);
    axi_wdata = 32'hC0DE_0077;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_araddr = shard_reg(3, 4 * 77);
    axi_arvalid = 1;
    axi_bready = 1;
    axi_rready = 1;
    begin
      bit b_seen;
      bit r_seen;
      int n;
      b_seen = 0;
      r_seen = 0;
      n = 0;
      while (!(b_seen && r_seen) && n < 1000) begin
        aclocks(1);
        n++;
        if (s_aw)
          axi_awvalid = 0;
        if (s_w)
          axi_wvalid = 0;
        if (s_ar)
          axi_arvalid = 0;
        if (s_b) begin
          b_seen = 1;
          if (s_bresp != OKAY)
            fail($sformatf("write offered with a read: resp %0d", s_bresp));
          model.apply_write(shard_reg(3, 4 * 77), 32'hC0DE_0077);
          intent.apply_write(shard_reg(3, 4 * 77), 32'hC0DE_0077);
        end
        if (s_r) begin
          r_seen = 1;
          if (s_rresp != OKAY || s_rdata != 32'hC0DE_0077)
            fail($sformatf("read offered with a write: resp %0d data %h, want the written data", s_rresp, s_rdata));
        end
      end
      if (!(b_seen && r_seen))
        fail("write and read offered together did not both complete");
    end
    axi_bready = 0;
    axi_rready = 0;
    axi_busy = 0;

    // state registers once settled
    stop_traffic();
    settle();
    for (int s = 0; s < 4; s++)
      check_state(s);
    check_firm_tripped();

    class_table_holds();
  endtask

  // Class table accesses among back-to-back fills under the firm path model. Stream 2s + L
  // sends only to firm bank 2s + L, so no bank is shared and fill_ready falls only where an
  // access holds the front with a fill behind it. The profile, enable and membership reads in
  // between must hold nothing.
  task automatic class_table_holds();
    set_firm_profile(6, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 6);
      set_class(s, 60, 6, 6, 320 + 2 * s);
      set_class(s, 61, 6, 7, 321 + 2 * s);
      enable_slot(s, 60);
      enable_slot(s, 61);
    end
    no_purge_expected = 1;
    settle();
    firm_timing_start();

    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 3000; i++)
        push_fill(s, lane_fill(s, 1, 1));
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < 4; s++) begin
        axi_check(shard_reg(s, 4 * 60));
        axi_check(shard_reg(s, 'h800 + 'h40 * 6 + 4));
        axi_write(shard_reg(s, 4 * (120 + round)), $urandom);
        axi_check(shard_reg(s, 'h400 + 4));
        axi_write(shard_reg(s, 4 * 61), intent.class_table[s][61]);
        axi_check(shard_reg(s, 'h2000 + 'h20 * 6));
      end
    axi_flush();
    stop_traffic();
    settle();
    firm_check_drained();
    firm_timing = 0;
    no_purge_expected = 0;
    $display("firm path model: held fills checked on %0d edges, %0d behind a class table access (%0d accesses)",
             firm_timing_checked, firm_held(HELD_CONFIG), firm_config_windows);
    if (firm_held(HELD_CONFIG) == 0)
      fail("firm path model checked no fill held behind a class table access");
  endtask

  // tap

  task automatic test_tap();
    bit [3:0] codes[4];
    bit [799:0] out;
    bit [799:0] pattern;
    knobs_t k;

    // tck never toggled: the core works after rst_n
    light_config();
    k = light_knobs();
    for (int s = 0; s < 4; s++)
      gen_fills(s, 100, k);
    settle();
    if (model.checked_verdicts < 400)
      fail("fills did not flow with tck stopped");

    tck_running = 1;
    tap_reset();

    // idcode straight after test-logic-reset
    tap_dr(32, 0, out);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("idcode %h", out[31:0]));

    // bypass for 4'b1111 and for other codes
    codes = '{4'b1111, 4'b0000, 4'b0101, 4'b1110};
    foreach (codes[i]) begin
      tap_ir(codes[i]);
      pattern = 758'($urandom) | 758'b1;
      tap_dr(33, pattern, out);
      if (out[0] !== 0 || out[32:1] !== pattern[31:0])
        fail($sformatf("bypass for %b: shifted %h", codes[i], out[32:0]));
    end

    tap_ir(4'b0001);
    tap_dr(32, 0, out);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("idcode after the instruction %h", out[31:0]));

    // scan register
    tap_ir(4'b1001);
    tap_dr(1, 1, out);
    if (out[0] !== 0)
      fail("test_mode not clear after reset");
    tap_dr(1, 0, out);
    if (out[0] !== 1)
      fail("test_mode did not read back as set");
    tap_dr(1, 1, out);
    if (out[0] !== 0)
      fail("test_mode did not read back as clear");

    // test-logic-reset clears test_mode
    tap_reset();
    tap_ir(4'b1001);
    tap_dr(1, 0, out);
    if (out[0] !== 0)
      fail("test_mode survived test-logic-reset");

    // rst_n clears test_mode with tck running
    tap_dr(1, 1, out);
    core_reset_pulse(10);
    tap_dr(1, 0, out);
    if (out[0] !== 0)
      fail("test_mode survived rst_n");

    tap_paths();
    tap_reset();

    // the core still works, test_mode clear
    light_config();
    for (int s = 0; s < 4; s++)
      gen_fills(s, 100, k);
    settle();

    tap_first_reset();
  endtask

  // bist

  task automatic expect_fresh_after_bist();
    for (int s = 0; s < 4; s++)
      axi_check(shard_reg(s, 'h400));
    for (int s = 0; s < 4; s++)
      check_state(s);
    check_firm_tripped();
    axi_flush();
  endtask

  task automatic bist_probe();
    while (!bist_active)
      clocks(1);
    clocks(600);
    axi_check(shard_reg(0, 4 * 90));
    axi_check(top_reg(0));
    axi_write(shard_reg(1, 'h400), 32'hFFFF_FFFF);
    axi_flush();
  endtask

  // the slot-90 limit trips on the second counted fill
  function automatic void bist_slot_config();
    set_class_profile(0, 5, '1, 1, '1, '1, '1);
    set_group_profile(0, 5, '1, '1, '1, '1, '1);
    set_firm_profile(5, '1, '1, '1);
    set_class(0, 90, 5, 90, 500);
    write_group_bitmap(0, 90, 256'(1) << 90);
    set_enables(0, 2, 32'h0400_0000);
  endfunction

  task automatic test_bist();
    knobs_t k;
    knobs_t k_fault;
    bit [83:0] faulty;
    bit [3:0] faulty_shards;
    int fault_index;
    faulty = seeded_macros();
    for (int s = 0; s < 4; s++)
      faulty_shards[s] = faulty[12 + 18 * s +: 18] != 0;
    if ($value$plusargs("bist_fault_index=%d", fault_index) && (fault_index < 0 || fault_index > 83 || !faulty[fault_index]))
      fail($sformatf("bist_fault_index %0d is not among the macros the fault name matches", fault_index));

    // state that bist must clear: a class trip, counted entries, enables
    light_config();
    bist_slot_config();
    for (int i = 0; i < 3; i++)
      push_fill(0, make_fill(10 + i, 5, 1, 90, 10, 0, 0, 0, 0, 0));
    settle();
    check_state(0);

    // Bist is started under full traffic, and with the seeded fault on an idle block. The
    // fault sits on word 5 of each macro it names, so a shard with one leaves slot 5 out.
    k = light_knobs();
    k_fault = light_knobs();
    k_fault.slots1 = '{1, 3, 7};
    if (faulty == 0)
      for (int s = 0; s < 4; s++)
        gen_fills(s, 3000, k);
    axi_flush();
    while (faulty == 0 && model.checked_verdicts < 1200)
      clocks(1);
    no_purge_expected = 1;
    fork
      bist_run(faulty, 1, faulty != 0, 1);
      bist_probe();
    join
    stop_traffic();
    settle();
    no_purge_expected = 0;
    expect_fresh_after_bist();

    // tables written again: counting starts fresh, the second fill trips
    light_config();
    bist_slot_config();
    push_checked(0, make_fill(20, 5, 1, 90, 10, 0, 0, 0, 0, 0), 10'b00000_00011, '1);
    push_checked(0, make_fill(21, 5, 1, 90, 10, 0, 0, 0, 0, 0), 10'b00000_01011, '1);
    for (int s = 0; s < 4; s++)
      gen_fills(s, 100, faulty_shards[s] ? k_fault : k);
    settle();
    check_state(0);

    // a second bist on an idle block, ended through the register, and a third started after it
    if (faulty == 0) begin
      bist_run(0, 0, 1, 0);
      expect_fresh_after_bist();
      bist_restart();
    end

    // the held result read again through pause-ir and pause-dr
    bist_read_paused(faulty);
  endtask

  // The start bit is set again after a finished run, and each poll goes from Update-DR
  // straight to Select-DR-Scan. A capture shows done as it stood two rising tck edges before
  // the edge that leaves Capture-DR, so done may read 1 only where that point lies after the
  // 3,224th clk edge from the load. One clk period is allowed for the resolution window.
  task automatic bist_restart();
    bit [799:0] out;
    bit unused;
    realtime load_ns;
    realtime capture_ns;
    realtime seen_ns;
    realtime done_ns;
    longint first_edge;
    int polls;
    tap_ir(4'b1000);
    tap_step(1, 0, unused);
    tap_dr_from_select(758, 800'b1, out, 1);
    load_ns = $realtime - 0.001;
    bist_active = 1;
    first_edge = clk_edge_after(load_ns, 0);
    done_ns = clk_edge_ps(first_edge + BIST_DONE_EDGES - 1) / 1000.0;

    polls = 0;
    do begin
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      capture_ns = $realtime - 0.001;
      for (int i = 0; i < 758; i++)
        tap_step(i == 757, i == 0, out[i]);
      tap_step(1, 0, unused);
      tap_step(1, 0, unused);
      polls++;
      seen_ns = capture_ns - 4 * tck_half_ns;
      $display("bist restart: poll %0d captured %0.1f ns after the start bit, done %b, fail %b (done due at %0.1f ns)",
               polls, capture_ns - load_ns, out[0], out[1], done_ns - load_ns);
      if (out[0] && seen_ns + period_ns < done_ns)
        fail($sformatf("bist restart: poll %0d reads done 1 from %0.1f ns after the start bit, before the run set it at %0.1f ns",
                       polls, seen_ns - load_ns, done_ns - load_ns));
      if (!out[0] && seen_ns > done_ns + 4 * tck_half_ns + period_ns)
        fail($sformatf("bist restart: poll %0d reads done 0 from %0.1f ns after the start bit", polls, seen_ns - load_ns));
    end while (!out[0] && polls < 3);
    if (!out[0])
      fail("bist restart: done never set");
    if (polls < 2)
      fail("bist restart: the first poll already read done");
    if (out[1] !== 0)
      fail("bist restart: fail flag set");
    for (int m = 0; m < 84; m++)
      if (out[2 + 9 * m + 8] !== 0)
        fail($sformatf("bist restart: macro %0d failed at address %0d", m, out[2 + 9 * m +: 8]));

    // ended through the register from select-dr-scan
    model.step(1);
    model.bist_clear();
    intent.bist_clear();
    tap_dr_from_select(758, 758'b0, out, 0);
    clocks(8);
    bist_active = 0;
  endtask

  task automatic test_bist_fault();
    test_bist();
  endtask

  // random

  // profiles 2 and 3 can trip the firm level, so their slots use two firms a shard
  function automatic void random_config();
    int slots[$];
    set_firm_profile(0, '1, '1, '1);
    set_firm_profile(1, '1, '1, '1);
    for (int p = 2; p < 4; p++)
      set_firm_profile(p, ($urandom % 3 == 0) ? 16'(0) : 16'($urandom % 4 + 1), 20'(20000 + $urandom % 60000),
                       20'(100000 + $urandom % 400000));
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 0);
      for (int p = 1; p < 4; p++) begin
        set_class_profile(s, p, 32'(30 + $urandom % 600), 32'(8 + $urandom % 40), 32'(3000 + $urandom % 8000),
                          32'(8000 + $urandom % 40000), 32'(500000 + $urandom % 4000000));
        set_group_profile(s, p, 32'(30 + $urandom % 600), 16'(16 + $urandom % 60), 16'(6000 + $urandom % 16000),
                          32'(16000 + $urandom % 60000), 32'(1000000 + $urandom % 8000000));
      end
      slots.delete();
      for (int i = 0; i < 20; i++) begin
        int c;
        int p;
        int f;
        c = random_slot(s, i);
        p = $urandom % 4;
        f = (p >= 2) ? 128 * s + 120 + $urandom % 2 : 128 * s + $urandom % 120;
        set_class(s, c, p, 4 * s + $urandom % 4, f, i);
        slots.push_back(c);
      end
      set_enable_list(s, slots[0:17]);
      write_groups_from_table(s, slots);
    end
    for (int s = 0; s < 4; s++) begin
      write_firm_from_table(128 * s + 120);
      write_firm_from_table(128 * s + 121);
    end

    // a firm bitmap names its groups in every shard, so each shard holds a row for the
    // groups of the others too
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 16; g++)
        if (g / 4 != s)
          write_group_bitmap(s, g, 0);
  endfunction

  function automatic int random_slot(int s, int i);
    return (s * 53 + i * 13) % 256;
  endfunction

  task automatic test_random();
    knobs_t k[4];
    random_config();
    for (int s = 0; s < 4; s++) begin
      purge_mode[s] = PURGE_RANDOM;
      purge_pct[s] = 20 + $urandom % 80;
    end
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        int pool;
        k[s] = default_knobs();
        k[s].ts_step = $urandom % 4;
        k[s].idle = $urandom % 40;
        k[s].repeat_pct = $urandom % 30;
        k[s].swap_pct = $urandom % 30;
        k[s].present0 = 70 + $urandom % 31;
        k[s].present1 = 50 + $urandom % 51;
        k[s].qty_max = ($urandom % 2) ? 300 : 3000;
        k[s].delta_max = ($urandom % 2) ? 100 : 8000;
        k[s].size_max = ($urandom % 2) ? 300 : 5000;
        pool = 3 + $urandom % 12;
        for (int i = 0; i < pool; i++) begin
          k[s].slots0.push_back(random_slot(s, $urandom % 20));
          k[s].slots1.push_back(random_slot(s, $urandom % 20));
        end
        ts_now[s] = {ts_now[s][31:8] + 24'(1 + $urandom % 3), 8'h00};
        gen_fills(s, 250 + $urandom % 200, k[s]);
      end

      // reads of tables that do not move, between the fills
      for (int i = 0; i < 10; i++) begin
        int s;
        s = $urandom % 4;
        axi_check(shard_reg(s, 4 * random_slot(s, $urandom % 20)));
        axi_check(shard_reg(s, 'h800 + 'h40 * ($urandom % 4) + 4 * ($urandom % 5)));
      end
      if (round == 1) begin
        for (int s = 0; s < 4; s++)
          purge_mode[s] = PURGE_OFF;
        clocks(300);
        for (int s = 0; s < 4; s++)
          purge_mode[s] = PURGE_RANDOM;
      end
      settle();
      check_state($urandom % 4);
      check_firm_tripped();

      // re-arm, change limits, enables and membership while quiet
      rearm_all();
      for (int i = 0; i < 4; i++) begin
        int s;
        int c;
        s = $urandom % 4;
        c = random_slot(s, $urandom % 20);
        case ($urandom % 3)
          0: enable_slot(s, c, $urandom % 2);
          1: set_class_profile(s, 1 + $urandom % 3, 32'(30 + $urandom % 600), 32'(8 + $urandom % 40),
                               32'(3000 + $urandom % 8000), 32'(8000 + $urandom % 40000), 32'(500000 + $urandom % 4000000));
          default: set_class(s, c, (intent.class_table[s][c][20:12] >= 128 * s + 120) ? 2 + $urandom % 2 : $urandom % 2,
                             intent.class_table[s][c][11:4], intent.class_table[s][c][20:12], $urandom);
        endcase
      end
    end
  endtask

  // model-checker cases

  // common set-up of the cases on shard 0, whose tables survive the core reset between cases
  longint case_base;

  function automatic bit [127:0] case_fill(bit present0, int slot0, bit present1, int slot1);
    return make_fill(0, 1, present0, 8'(slot0), 1, 0, present1, 8'(slot1), 1, 0);
  endfunction

  function automatic void case_tables();
    set_class(0, 0, 0, 0, 8);
    set_class(0, 1, 0, 0, 9);
    set_class(0, 2, 0, 1, 10);
    set_class(0, 3, 0, 1, 11);
    write_group_bitmap(0, 0, 256'h3);
    write_group_bitmap(0, 1, 256'hC);
    for (int s = 1; s < 4; s++)
      write_missing_groups(s, 0, 1);
    write_firm_bitmap(9, 256'h1);
  endfunction

  // a fresh core with the case's limits, case edge n being edge case_base + n
  task automatic case_start(bit [31:0] class_count, bit [15:0] group_count);
    axi_flush();
    core_reset_pulse(4);
    set_firm_profile(0, '1, '1, '1);
    set_firm_profile(1, '1, 0, '1);
    for (int p = 0; p < 2; p++) begin
      set_class_profile(0, p, '1, class_count, '1, '1, '1);
      set_group_profile(0, p, '1, group_count, '1, '1, '1);
    end
    set_enables(0, 0, 32'h0000_000F);
    purge_mode[0] = PURGE_OFF;
    axi_flush();
    while (!fill_ready[0])
      clocks(1);
    case_base = cyc - 1;
  endtask

  task automatic case_fill_at(int edge_number, bit [127:0] data, bit [4:0] want0, bit [4:0] care0,
                              bit [4:0] want1, bit [4:0] care1);
    push_checked(0, data, {want1, want0}, {care1, care0}, case_base + edge_number);
  endtask

  task automatic test_murphi();
    longint ack_edge;
    longint accepted_before;
    case_tables();

    // party order: party 1 of the tripping fill is fenced
    case_start(1, 1);
    case_fill_at(1, case_fill(1, 0, 0, 0), COUNTED, '1, 0, '1);
    case_fill_at(2, case_fill(1, 0, 1, 0), TRIPPED, '1, FENCED, FENCED_CARE);
    case_fill_at(3, case_fill(1, 0, 0, 0), FENCED, FENCED_CARE, 0, '1);
    wait_fills_sent();
    clocks(40);
    if (!purge_valid[0])
      fail("party order case: no purge held");
    settle();

    // forwarding at distances 2, 1 and 3 on one entry
    case_start(3, 3);
    case_fill_at(1, case_fill(0, 0, 1, 1), 0, '1, COUNTED, '1);
    case_fill_at(3, case_fill(0, 0, 1, 1), 0, '1, COUNTED, '1);
    case_fill_at(4, case_fill(0, 0, 1, 1), 0, '1, COUNTED, '1);
    case_fill_at(7, case_fill(0, 0, 1, 1), 0, '1, TRIPPED, '1);
    wait_fills_sent();
    settle();

    // group-bank conflict followed by a two-party fill, then a class-bank conflict
    case_start(3, 3);
    accepted_before = accepted_total[0];
    case_fill_at(1, case_fill(1, 0, 1, 1), COUNTED, '1, COUNTED, '1);
    case_fill_at(2, case_fill(1, 2, 1, 1), COUNTED, '1, COUNTED, '1);
    case_fill_at(3, case_fill(1, 0, 1, 2), TRIPPED, '1, COUNTED, '1);
    case_fill_at(4, case_fill(1, 1, 1, 2), FENCED, FENCED_CARE, COUNTED, '1);
    while (cyc <= case_base + 6)
      clocks(1);
    if (accepted_total[0] - accepted_before != 4)
      fail($sformatf("group conflict case: %0d of 4 fills taken by edge 6", accepted_total[0] - accepted_before));
    settle();

    // the class purge is acknowledged before the group trip reaches the fence
    case_start(1, 1);
    case_fill_at(1, case_fill(1, 0, 0, 0), COUNTED, '1, 0, '1);
    case_fill_at(2, case_fill(1, 0, 1, 0), TRIPPED, '1, FENCED, FENCED_CARE);
    purge_at[0] = case_base + 8;
    purge_mode[0] = PURGE_AT;
    for (int n = 9; n <= 12; n++)
      case_fill_at(n, case_fill(1, 0, 0, 0), 0, 0, 0, '1);
    wait_fills_sent();
    clocks(20);
    settle();

    // A fill on a fenced slot at every offset from the acknowledge. The first pass finds the
    // edge at which the purge is first presented.
    case_start(1, 16'hFFFF);
    case_fill_at(1, case_fill(1, 2, 0, 0), COUNTED, '1, 0, '1);
    case_fill_at(2, case_fill(1, 2, 0, 0), TRIPPED, '1, 0, '1);
    wait_fills_sent();
    while (!purge_valid[0])
      clocks(1);
    ack_edge = cyc - case_base;
    settle();
    for (int d = -3; d <= 1; d++) begin
      case_start(1, 16'hFFFF);
      case_fill_at(1, case_fill(1, 2, 0, 0), COUNTED, '1, 0, '1);
      case_fill_at(2, case_fill(1, 2, 0, 0), TRIPPED, '1, 0, '1);
      purge_at[0] = case_base + ack_edge;
      purge_mode[0] = PURGE_AT;
      if (d <= 0)
        case_fill_at(int'(ack_edge) + d, case_fill(1, 2, 0, 0), FENCED, FENCED_CARE, 0, '1);
      else
        case_fill_at(int'(ack_edge) + d, case_fill(1, 2, 0, 0), UNARMED, '1, 0, '1);
      wait_fills_sent();
      clocks(12);
      if (presented_at[0][2] > case_base + ack_edge)
        fail($sformatf("fence offset %0d: a new purge of slot 2 after the acknowledge", d));
      settle();
    end

    // a firm purge and a fill of its slot at a sweep of distances
    set_class(0, 1, 1, 0, 9);
    for (int k = 2; k <= 32; k += 3) begin
      case_start('1, '1);
      case_fill_at(1, case_fill(1, 1, 0, 0), COUNTED, '1, 0, '1);
      case_fill_at(k, case_fill(1, 1, 0, 0), 0, 0, 0, '1);
      purge_at[0] = case_base + 40;
      purge_mode[0] = PURGE_AT;
      wait_fills_sent();
      while (cyc <= case_base + 42)
        clocks(1);
      if (purge_valid[0] || presented_at[0][1] <= case_base || presented_at[0][0] > case_base)
        fail($sformatf("firm case at %0d: the purge of slot 1 alone was not taken at edge 40", k));
      settle();
      rearm_firm(9);
    end
    set_class(0, 1, 0, 0, 9);

    rearm_in_flight();
    test_sweeps();
  endtask

  // A re-arm of slot 2 (class) or of its group 1 meets the fill B that trips it, with fill C of
  // the slot right behind. Either B trips, its purge is raised and C is fenced, or the re-arm
  // comes first and B is counted from an invalid entry without a trip. The model takes the
  // order from B's answer. Edge offsets are B's acceptance less the AXI write's.
  task automatic rearm_trial(bit group, int delay);
    longint start;
    longint b_at;
    bit [4:0] b;
    bit [4:0] c;
    int offset;
    bit purged;
    string level;
    level = group ? "group" : "class";
    if (group)
      case_start('1, 1);
    else
      case_start(1, 16'hFFFF);
    presented_at[0][2] = -1;
    presented_at[0][3] = -1;
    case_fill_at(1, case_fill(1, 2, 0, 0), COUNTED, '1, 0, '1);
    wait_fills_sent();
    clocks(12);

    keep_verdicts = 1;
    verdict_fill_at[0].delete();
    verdict_value[0].delete();
    @(posedge aclk);
    @(negedge clk);
    start = cyc;
    push_fill(0, case_fill(1, 2, 0, 0), 0, start + delay);
    push_fill(0, case_fill(1, 2, 0, 0), 0, start + delay + 1);
    model.open_rearm(0, group, group ? 1 : 2);
    if (group)
      rearm_group(0, 1);
    else
      rearm_class(0, 2);
    axi_flush();
    wait_fills_sent();
    clocks(16);
    keep_verdicts = 0;

    if (verdict_value[0].size() != 2) begin
      fail($sformatf("%s re-arm in flight: %0d verdicts for fills B and C", level, verdict_value[0].size()));
      settle();
      return;
    end
    b_at = verdict_fill_at[0][0];
    b = verdict_value[0][0][4:0];
    c = verdict_value[0][1][4:0];
    offset = int'(b_at - axi_write_taken);
    purged = presented_at[0][2] > b_at || (group && presented_at[0][3] > b_at);
    $display("rearm in flight: %s re-arm, B accepted %0d edges after the write: B %b C %b, %s", level, offset, b, c,
             purged ? "purge presented" : "no purge");
    if (b[3]) begin
      if (!purged)
        fail($sformatf("%s re-arm at offset %0d: B tripped and no purge was presented", level, offset));
      if (((c ^ FENCED) & FENCED_CARE) != 0)
        fail($sformatf("%s re-arm at offset %0d: B tripped and C answered %b, not fenced", level, offset, c));
    end else if (b !== COUNTED) begin
      fail($sformatf("%s re-arm at offset %0d: B answered %b, neither tripped nor counted", level, offset, b));
    end

    // held purges in the fence bitmap, then counting after the acknowledge
    check_state(0);
    settle();
    for (int i = 0; i < 3; i++)
      push_fill(0, case_fill(1, 2, 0, 0));
    settle();
  endtask

  task automatic rearm_in_flight();
    for (int group = 0; group < 2; group++)
      for (int delay = 0; delay < 8; delay++)
        rearm_trial(group, delay);
  endtask

  // sweeps of shard 0 over slots, groups and counter ends, each from a fresh core

  bit [31:0] sweep_time;

  task automatic sweep_start(int profile, bit [31:0] class_window);
    axi_flush();
    core_reset_pulse(4);
    purge_mode[0] = PURGE_ON;
    set_firm_profile(profile, '1, '1, '1);
    set_class_profile(0, profile, class_window, '1, '1, '1, '1);
    set_group_profile(0, profile, '1, '1, '1, '1, '1);
  endtask

  function automatic bit [127:0] party_fill(int party, int slot, bit [15:0] qty, bit [15:0] size, bit [14:0] delta);
    sweep_time++;
    if (party == 0)
      return make_fill(sweep_time, qty, 1, 8'(slot), size, delta, 0, 0, 0, 0);
    return make_fill(sweep_time, qty, 0, 0, 0, 0, 1, 8'(slot), size, delta);
  endfunction

  function automatic bit [127:0] pair_fill(int slot0, int slot1, bit [15:0] qty, bit [15:0] size,
                                           bit [14:0] delta0, bit [14:0] delta1);
    sweep_time++;
    return make_fill(sweep_time, qty, 1, 8'(slot0), size, delta0, 1, 8'(slot1), size, delta1);
  endfunction

  function automatic bit [9:0] party_want(int party, bit [4:0] result);
    return (party == 0) ? {5'b0, result} : {result, 5'b0};
  endfunction

  // one slot in its own group, with the membership row where the group can trip
  function automatic void sweep_slot(int slot, int profile, int group, bit member);
    set_class(0, slot, profile, group, 256 + slot % 16);
    if (member)
      write_group_bitmap(0, group, 256'(1) << slot);
    enable_slot(0, slot);
  endfunction

  task automatic test_sweeps();
    int groups[$];
    bit [4:0] want;
    bit [4:0] want0;
    bit [4:0] want1;

    // every class slot of every shard trips on its first fill, alone in the purge queue, once
    // from each lane with a core reset in between
    sweep_time = 32'h100;
    for (int pass = 0; pass < 2; pass++) begin
      sweep_start(6, '1);
      for (int s = 0; s < 4; s++) begin
        set_class_profile(s, 6, '1, 0, '1, '1, '1);
        set_group_profile(s, 6, '1, '1, '1, '1, '1);
        if (pass == 0)
          for (int c = 0; c < 256; c++)
            set_class(s, c, 6, c, 256 + c % 16);
        for (int w = 0; w < 8; w++)
          set_enables(s, w, '1);
      end
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 256; c++)
          push_checked(s, party_fill((c + s + pass) % 2, c, 1, 1, 0), party_want((c + s + pass) % 2, TRIPPED), '1, 0, 14);
      settle();
      for (int s = 0; s < 4; s++)
        check_state(s);
    end

    // The SRAM entries still hold a count of 1, which the reset must have made invalid. The
    // fourth fill in the window trips a count limit of 3 on either bank and either lane.
    sweep_start(6, '1);
    axi_write(shard_reg(0, 'h800 + 'h40 * 6 + 4), 3);
    for (int w = 0; w < 8; w++)
      set_enables(0, w, '1);
    for (int round = 0; round < 4; round++) begin
      want = (round == 3) ? TRIPPED : COUNTED;
      for (int i = 0; i < 128; i++)
        if (i % 2)
          push_checked(0, pair_fill(2 * i + 1, 2 * i, 1, 1, 0, 0), {want, want}, '1);
        else
          push_checked(0, pair_fill(2 * i, 2 * i + 1, 1, 1, 0, 0), {want, want}, '1);
    end
    settle();
    check_state(0);

    // group trips over every range of the group index, each purging both members once
    groups = '{5, 36, 70, 100, 140, 170, 250, 210, 242};
    sweep_start(7, '1);
    axi_write(shard_reg(0, 'h800 + 'h40 * 7 + 36), 0);
    foreach (groups[i]) begin
      set_class(0, groups[i], 7, groups[i], 300);
      set_class(0, groups[i] ^ 1, 7, groups[i], 301);
      write_group_bitmap(0, groups[i], (256'(1) << groups[i]) | (256'(1) << (groups[i] ^ 1)));
      enable_slot(0, groups[i]);
      enable_slot(0, groups[i] ^ 1);
    end
    foreach (groups[i])
      push_checked(0, party_fill(groups[i] % 2, groups[i], 1, 1, 0), party_want(groups[i] % 2, TRIPPED), '1, 0, 20);
    settle();
    check_state(0);

    // after acceptance the members count unarmed, and after the re-arm the group trips again
    foreach (groups[i])
      push_checked(0, party_fill(1 - groups[i] % 2, groups[i] ^ 1, 1, 1, 0), party_want(1 - groups[i] % 2, UNARMED), '1);
    settle();
    foreach (groups[i])
      rearm_group(0, groups[i]);
    check_state(0);
    foreach (groups[i])
      push_checked(0, party_fill(1 - groups[i] % 2, groups[i] ^ 1, 1, 1, 0), party_want(1 - groups[i] % 2, TRIPPED), '1, 0, 20);
    settle();
    check_state(0);

    // A percentage at the limit passes and one above it trips. The class window is zero, so
    // every fill starts a window of its own.
    sweep_start(8, 0);
    for (int i = 0; i < 40; i++)
      sweep_slot(16 + i, 8, 16 + i, 0);
    for (int i = 0; i < 40; i++) begin
      int size;
      int qty;
      int percent;
      case (i % 8)
        0: size = 1 + $urandom % 255;
        1: size = 256 + $urandom % 3840;
        2: size = 4096 + $urandom % 61440;
        3: size = 0;
        default: size = 1 + $urandom % 65535;
      endcase
      if (i % 8 == 4)
        qty = size + $urandom % 100;
      else
        qty = (size + 255) / 256 + $urandom % (size + 1 - (size + 255) / 256);
      qty = (qty < 1) ? 1 : (qty > 65535) ? 65535 : qty;
      percent = (size == 0) ? 256 : (((qty < size) ? qty : size) * 256) / size;
      axi_write(shard_reg(0, 'h800 + 'h40 * 8 + 8), percent);
      push_checked(0, party_fill(i % 2, 16 + i, 16'(qty), 16'(size), 0), party_want(i % 2, COUNTED), '1);
      axi_write(shard_reg(0, 'h800 + 'h40 * 8 + 8), percent - 1);
      push_checked(0, party_fill(i % 2, 16 + i, 16'(qty), 16'(size), 0), party_want(i % 2, TRIPPED), '1);
    end
    settle();

    // Group delta sums held at the signed 32-bit ends. A limit of 2^31 - 2 trips at either end
    // and 2^31 - 1 only at the negative end. A sum held at the top must come back down from 2^31 - 1.
    sweep_start(9, '1);
    set_firm_profile(10, '1, '1, '1);
    set_class_profile(0, 10, '1, '1, '1, '1, '1);
    set_group_profile(0, 10, '1, '1, '1, '1, 32'h7FFF_FFFF);
    axi_write(shard_reg(0, 'h800 + 'h40 * 9 + 48), 32'h7FFF_FFFE);
    for (int c = 64; c < 70; c++)
      sweep_slot(c, (c == 64 || c == 65 || c == 68) ? 9 : 10, c, 1);
    for (int round = 0; round < 3; round++) begin
      want = (round == 2) ? TRIPPED : COUNTED;
      push_checked(0, pair_fill(64, 65, 16'hFFFF, 0, 15'h3FFF, 15'h3FFF), {want, want}, '1);
      push_checked(0, pair_fill(66, 67, 16'hFFFF, 0, 15'h3FFF, 15'h4000), {want, COUNTED}, '1);
      push_checked(0, pair_fill(68, 69, 16'hFFFF, 0, 15'h4000, 15'h3FFF), {COUNTED, want}, '1);
    end
    push_checked(0, pair_fill(66, 69, 16'hFFFF, 0, 15'h4000, 15'h4000), {COUNTED, COUNTED}, '1);
    settle();

    // group percentage sums saturate at 65535: a limit of 65534 trips on the 256th full fill
    // and 65535 never does
    sweep_start(11, '1);
    set_firm_profile(12, '1, '1, '1);
    set_class_profile(0, 12, '1, '1, '1, '1, '1);
    set_group_profile(0, 12, '1, '1, 16'hFFFF, '1, '1);
    axi_write(shard_reg(0, 'h800 + 'h40 * 11 + 40), 16'hFFFE);
    sweep_slot(70, 12, 70, 1);
    sweep_slot(71, 11, 71, 1);
    sweep_slot(72, 11, 72, 1);
    sweep_slot(73, 12, 73, 1);
    for (int i = 0; i < 257; i++) begin
      want0 = COUNTED;
      want1 = (i == 255) ? TRIPPED : COUNTED;
      push_checked(0, pair_fill(70, 71, 1, 0, 0, 0), {want1, want0}, (i > 255) ? 10'b00000_11111 : '1);
      push_checked(0, pair_fill(72, 73, 1, 0, 0, 0), {want0, want1}, (i > 255) ? 10'b11111_00000 : '1);
    end
    settle();

    // the sums held at 65535 trip as soon as the limit drops below it
    axi_write(shard_reg(0, 'h800 + 'h40 * 12 + 40), 16'hFFFE);
    push_checked(0, pair_fill(70, 73, 1, 0, 0, 0), {TRIPPED, TRIPPED}, '1);
    settle();
  endtask
