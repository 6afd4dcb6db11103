  // tap paths off the run-test/idle round trip

  function automatic void tap_expect_disabled(string where);
    if (tdo_en_sample !== 0)
      fail($sformatf("tdo_en high in %s", where));
  endfunction

  // dr scan entered from select-dr-scan, leaving update-dr for select-dr-scan or run-test/idle
  task automatic tap_dr_from_select(int n, bit [799:0] data_in, output bit [799:0] data_out, input bit to_select);
    bit unused;
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    data_out = 0;
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, data_in[i], data_out[i]);
      if (tdo_en_sample !== 1)
        fail($sformatf("tdo_en low in shift-dr bit %0d after select-dr-scan", i));
    end
    tap_step(1, 0, unused);
    tap_step(to_select, 0, unused);
    tap_expect_disabled("update-dr");
  endtask

  task automatic tap_ir_from_select(bit [3:0] code, output bit [3:0] captured, input bit to_select);
    bit unused;
    bit [3:0] out;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out[i]);
      if (tdo_en_sample !== 1)
        fail($sformatf("tdo_en low in shift-ir bit %0d after select-dr-scan", i));
    end
    tap_step(1, 0, unused);
    tap_step(to_select, 0, unused);
    tap_expect_disabled("update-ir");
    captured = out;
  endtask

  // capture-dr to exit1-dr and on to update-dr, tdi held at value
  task automatic tap_dr_no_shift(bit value);
    bit unused;
    tap_step(1, value, unused);
    tap_step(0, value, unused);
    tap_step(1, value, unused);
    tap_expect_disabled("capture-dr");
    tap_step(1, value, unused);
    tap_expect_disabled("exit1-dr");
    tap_step(0, value, unused);
    tap_expect_disabled("update-dr");
  endtask

  // Stay in pause for run cycles, stop tck low for hold ns with tdi toggling, then leave
  // through exit2 for shift or update. Tck stops after a falling edge, so the edge that
  // restarts it adds one pause cycle.
  task automatic tap_pause(int run, realtime hold, bit update, string path);
    bit unused;
    tap_step(0, 1, unused);
    tap_expect_disabled($sformatf("exit1-%s", path));
    for (int i = 0; i < run; i++) begin
      tap_step(0, i % 2, unused);
      tap_expect_disabled($sformatf("pause-%s", path));
    end
    if (hold > 0) begin
      tck_held = 1;
      @(negedge tck);
      for (int i = 0; i < 4; i++) begin
        #(hold / 4);
        tdi = !tdi;
        if (tdo_en !== 0)
          fail($sformatf("tdo_en high in pause-%s with tck stopped", path));
      end
      tck_held = 0;
    end
    tap_step(1, 1, unused);
    tap_expect_disabled($sformatf("pause-%s", path));
    tap_step(update, 1, unused);
    tap_expect_disabled($sformatf("exit2-%s", path));
  endtask

  // tap_shift with a pause after every bit set in pause_after
  task automatic tap_shift_paused(bit ir, int n, bit [799:0] data_in, bit [799:0] pause_after, int run, realtime hold,
                                  output bit [799:0] data_out);
    bit unused;
    string path;
    path = ir ? "ir" : "dr";
    tap_step(1, 0, unused);
    if (ir)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    data_out = 0;
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1 || pause_after[i], data_in[i], data_out[i]);
      if (tdo_en_sample !== 1)
        fail($sformatf("tdo_en low in shift-%s bit %0d of a paused scan", path, i));
      if (pause_after[i])
        tap_pause(run, hold, i == n - 1, path);
    end
    if (!pause_after[n - 1])
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_expect_disabled($sformatf("update-%s", path));
  endtask

  // capture-dr to exit1-dr, a pause, then exit2-dr into the shift
  task automatic tap_dr_shift_after_exit1(int n, bit [799:0] data_in, int run, output bit [799:0] data_out);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(0, 1, unused);
    tap_step(1, 1, unused);
    tap_expect_disabled("capture-dr");
    tap_pause(run, 0, 0, "dr");
    data_out = 0;
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, data_in[i], data_out[i]);
      if (tdo_en_sample !== 1)
        fail($sformatf("tdo_en low in shift-dr bit %0d after exit2-dr", i));
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_expect_disabled("update-dr");
  endtask

  function automatic void tap_compare(bit [799:0] out, bit [799:0] plain, string what);
    int first;
    if (out === plain)
      return;
    first = 0;
    while (out[first] === plain[first])
      first++;
    fail($sformatf("%s: %0d bits differ from the scan without pause, the first at bit %0d", what, $countones(out ^ plain), first));
  endfunction

  // a scan with its pauses must read exactly as the same scan without them
  task automatic tap_compare_paused(bit ir, int n, bit [799:0] data_in, bit [799:0] pause_after, bit [799:0] plain,
                                    string what);
    bit [799:0] out;
    tap_shift_paused(ir, n, data_in, pause_after, 6, 0, out);
    tap_compare(out, plain, $sformatf("%s with tck running in pause", what));
    tap_shift_paused(ir, n, data_in, pause_after, 0, 2000, out);
    tap_compare(out, plain, $sformatf("%s with tck stopped in pause", what));
    tap_shift_paused(ir, n, data_in, pause_after | (800'b1 << (n - 1)), 3, 600, out);
    tap_compare(out, plain, $sformatf("%s paused before update", what));
  endtask

  task automatic tap_paths();
    bit [799:0] out;
    bit [799:0] plain;
    bit [799:0] pattern;
    bit [3:0] captured;
    bit unused;

    // update-dr and update-ir straight to select-dr-scan
    tap_reset();
    pattern = {$urandom, $urandom};
    tap_step(1, 0, unused);
    tap_dr_from_select(32, pattern, out, 1);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("idcode, first of two scans back to back: %h", out[31:0]));
    tap_dr_from_select(32, pattern, out, 1);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("idcode from update-dr through select-dr-scan: %h", out[31:0]));
    tap_ir_from_select(4'b1111, captured, 1);
    if (captured !== 4'b0001)
      fail($sformatf("ir captured %b after update-dr and select-dr-scan", captured));
    tap_dr_from_select(33, pattern, out, 1);
    if (out[0] !== 0 || out[32:1] !== pattern[31:0])
      fail($sformatf("bypass from update-ir through select-dr-scan: %h", out[32:0]));
    tap_dr_from_select(33, ~pattern, out, 1);
    if (out[0] !== 0 || out[32:1] !== ~pattern[31:0])
      fail($sformatf("bypass, second scan back to back: %h", out[32:0]));
    tap_ir_from_select(4'b1001, captured, 1);
    tap_dr_from_select(1, 1, out, 1);
    if (out[0] !== 0)
      fail("scan register from update-ir: test_mode not clear");
    tap_dr_from_select(1, 1, out, 1);
    if (out[0] !== 1)
      fail("test_mode not set by the update-dr before select-dr-scan");

    // update-ir through select-dr-scan to select-ir-scan
    tap_ir_from_select(4'b1111, captured, 1);
    tap_ir_from_select(4'b1001, captured, 1);
    if (captured !== 4'b0001)
      fail($sformatf("ir captured %b after update-ir, select-dr-scan and select-ir-scan", captured));
    tap_dr_from_select(1, 0, out, 1);
    if (out[0] !== 1)
      fail("scan register not selected by the second of two ir scans");
    tap_ir_from_select(4'b0001, captured, 1);
    tap_dr_from_select(32, pattern, out, 0);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("idcode loaded by update-ir before select-dr-scan: %h", out[31:0]));
    tap_ir(4'b1001);
    tap_dr(1, 0, out);
    if (out[0] !== 0)
      fail("test_mode not cleared by the update-dr before select-ir-scan");

    // capture-dr to exit1-dr with no shift: update loads the captured value
    tap_dr(1, 1, out);
    tap_dr_no_shift(0);
    tap_dr(1, 0, out);
    if (out[0] !== 1)
      fail("test_mode lost by update-dr after capture and exit1 with tdi 0");
    tap_dr_no_shift(1);
    tap_dr(1, 0, out);
    if (out[0] !== 0)
      fail("test_mode set by update-dr after capture and exit1 with tdi 1");

    // capture-only registers: nothing is shifted from capture-dr to exit2-dr
    tap_ir(4'b0001);
    tap_dr_shift_after_exit1(64, pattern, 3, out);
    if (out[31:0] !== 32'h1D4D_0001 || out[63:32] !== pattern[31:0])
      fail($sformatf("idcode shifted after capture, exit1, pause and exit2: %h", out[63:0]));
    tap_dr_no_shift(1);
    tap_dr(32, 0, out);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("idcode after a capture with no shift: %h", out[31:0]));
    tap_ir(4'b1111);
    tap_dr_no_shift(1);
    tap_dr(33, pattern, out);
    if (out[0] !== 0 || out[32:1] !== pattern[31:0])
      fail($sformatf("bypass after a capture with no shift: %h", out[32:0]));

    // pause-ir and pause-dr in scan register accesses
    tap_shift(1, 8, 8'b1001_0110, plain);
    if (plain[7:0] !== 8'b0110_0001)
      fail($sformatf("eight-bit ir scan read %b", plain[7:0]));
    tap_compare_paused(1, 8, 8'b1001_0110, 800'b100_0100, plain, "ir scan loading scan");
    tap_dr(9, 9'b0_1011_0011, plain);
    if (plain[8:0] !== 9'b1_0110_0110)
      fail($sformatf("nine-bit scan register read %b", plain[8:0]));
    tap_compare_paused(0, 9, 9'b0_1011_0011, 800'b1_0001, plain, "scan register");
    tap_reset();
  endtask

  // Read the held bist result through pause-ir and pause-dr. Bit 8 of the data, which
  // update-dr loads into the start bit, is 0 so that no bist starts.
  task automatic bist_read_paused(bit [83:0] faulty);
    bit [799:0] plain;
    bit [799:0] pauses;
    bit [799:0] out;

    tap_reset();
    tap_shift(1, 8, 8'b1000_0110, plain);
    if (plain[7:0] !== 8'b0110_0001)
      fail($sformatf("eight-bit ir scan read %b", plain[7:0]));
    tap_compare_paused(1, 8, 8'b1000_0110, 800'b10_0010, plain, "ir scan loading bist");

    tap_dr(766, 800'h0A5, plain);
    if (plain[0] !== 1 || plain[1] !== (faulty != 0) || plain[758 +: 8] !== 8'hA5)
      fail($sformatf("bist register read done %b, fail %b, marker %h", plain[0], plain[1], plain[758 +: 8]));
    pauses = (800'b1 << 7) | (800'b1 << 300) | (800'b1 << 757) | (800'b1 << 760);
    tap_compare_paused(0, 766, 800'h0A5, pauses, plain, "bist register");
    tap_dr_shift_after_exit1(766, 800'h0A5, 5, out);
    tap_compare(out, plain, "bist register shifted after capture, exit1, pause and exit2");
    tap_reset();
    check_state(0);
    axi_flush();
  endtask

  // The TAP has no power-up reset, so after power-up it can sit in a DR scan with BIST or
  // SCAN selected. The case leaves it so through the ports (state 0 Shift-DR, 1 Exit1-DR,
  // 2 Pause-DR, 3 Exit2-DR, with bit 0 of the shift register at 1) and stops tck. Then come
  // both resets, configuration and fills, and tck starts with TMS high for five edges. The walk
  // to Test-Logic-Reset passes Update-DR, and the core must not see it. TDI is held at 1, so
  // that leaving Shift-DR keeps a 1 in bit 0.
  task automatic first_reset_case(bit [3:0] code, int state);
    string names[4] = '{"shift-dr", "exit1-dr", "pause-dr", "exit2-dr"};
    string name;
    bit unused;
    bit [799:0] out;
    int length;
    knobs_t k;
    int errors_before;
    name = $sformatf("first reset from %s with %s", names[state], code == 4'b1000 ? "bist" : "scan");
    errors_before = errors + model.errors;

    // the tap left in a dr scan, bit 0 at 1, tck stopped; the bist register is loaded at 5 ns
    tap_ir(code);
    length = (code == 4'b1000) ? 758 : 1;
    if (length > 1)
      tck_half_ns = 2.5;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      tap_step(state != 0 && i == length - 1, 1, unused);
    if (state >= 2)
      tap_step(0, 0, unused);
    if (state == 3)
      tap_step(1, 0, unused);
    tck_held = 1;
    @(negedge tck);
    tck_half_ns = 10.0;

    // resets, configuration and traffic with tck stopped
    settle();
    both_resets();

    // Each lane's stream has a firm bank of its own, so no firm-bank contention can take
    // fill_ready low while it is watched.
    set_firm_profile(0, '1, '1, '1);
    for (int s = 0; s < 4; s++) begin
      open_profile(s, 0);
      for (int c = 0; c < 8; c++)
        set_class(s, c, 0, c % 16, 16 * c + 2 * s + c % 2, c);
      set_enables(s, 0, 32'h0000_00FF);
    end
    k = light_knobs();
    k.idle = 50;
    for (int s = 0; s < 4; s++)
      gen_fills(s, 80, k);
    axi_flush();
    clocks(40);

    // tms high for five tck edges while fills and reads go on
    for (int s = 0; s < 4; s++)
      ready_low[s] = 0;
    ready_watch = 1;
    for (int i = 0; i < 24; i++)
      axi_check(shard_reg(i % 4, 'h800 + 4 * (i % 5)));
    tms = 1;
    tdi = 1;
    tck_held = 0;
    repeat (5)
      @(posedge tck);
    tap_step(0, 0, unused);
    clocks(60);
    ready_watch = 0;
    for (int s = 0; s < 4; s++)
      if (ready_low[s] != 0)
        fail($sformatf("%s: shard %0d fill_ready low for %0d cycles", name, s, ready_low[s]));
    settle();

    // tables and enables as configured, state registers of shard 0, idcode selected
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 8; c++)
        axi_check(shard_reg(s, 4 * c));
      axi_check(shard_reg(s, 'h400));
    end
    check_state(0);
    tap_dr(32, 0, out);
    if (out[31:0] !== 32'h1D4D_0001)
      fail($sformatf("%s: idcode %h after test-logic-reset", name, out[31:0]));
    $display("tap: %s: fill_ready low on %0d/%0d/%0d/%0d cycles, %0d errors", name,
             ready_low[0], ready_low[1], ready_low[2], ready_low[3], errors + model.errors - errors_before);
  endtask

  task automatic tap_first_reset();
    for (int ir = 0; ir < 2; ir++)
      for (int state = 0; state < 4; state++)
        first_reset_case(ir ? 4'b1001 : 4'b1000, state);
  endtask
