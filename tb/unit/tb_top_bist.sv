module tb_top_bist;

`include "jtag_tasks.svh"

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          start_tck;
  logic          test_mode;
  logic          bist_start;
  logic          bist_run;
  logic          bist_shift;
  logic          bist_end;
  logic          done;
  logic          fail;
  logic [755:0]  results;
  logic [3:0]    shard_idle = 4'b1111;
  logic          top_idle = 1'b1;

  logic [4:0]    chain;
  logic [3:0]    shard_done;
  logic [3:0]    shard_fail;
  logic [3:0]    shard_end;

  logic [17:0]   macro_done [4];
  logic [17:0]   macro_fail [4];
  logic [143:0]  macro_fail_addr [4];
  logic [11:0]   top_done;
  logic [11:0]   top_fail;
  logic [95:0]   top_fail_addr;

  int            errors = 0;
  int            top_end_pulses = 0;
  int            shard_end_pulses = 0;
  logic [3:0]    ir_out;
  logic [1023:0] dr_out;
  logic [757:0]  expected;

  always #1 clk = ~clk;

  mmp_tap u_tap (
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_start_bit (start_tck),
    .bist_done      (done),
    .bist_fail      (fail),
    .bist_results   (results)
  );

  top_bist_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_tck       (start_tck),
    .bist_start      (bist_start),
    .shard_idle      (shard_idle),
    .top_idle        (top_idle),
    .bist_run        (bist_run),
    .shard_done      (shard_done),
    .shard_fail      (shard_fail),
    .macro_done      (top_done),
    .macro_fail      (top_fail),
    .macro_fail_addr (top_fail_addr),
    .bist_shift      (bist_shift),
    .bist_sdi        (chain[4]),
    .bist_sdo        (chain[0]),
    .bist_end        (bist_end),
    .done            (done),
    .fail            (fail),
    .results         (results)
  );

  // chain: top, shard 3, 2, 1, 0, top
  for (genvar s = 0; s < 4; s++) begin : g_shard
    shard_bist_ctrl u_ctrl (
      .clk             (clk),
      .rst_n           (rst_n),
      .bist_run        (bist_run),
      .macro_done      (macro_done[s]),
      .macro_fail      (macro_fail[s]),
      .macro_fail_addr (macro_fail_addr[s]),
      .bist_done       (shard_done[s]),
      .bist_fail       (shard_fail[s]),
      .bist_end        (shard_end[s]),
      .bist_shift      (bist_shift),
      .bist_sdi        (chain[s+1]),
      .bist_sdo        (chain[s])
    );
  end

  // collar stand-ins: done after a latency of their own, with a fixed result
  function automatic logic [8:0] shard_result(input int s, input int j);
    return {1'((s * 18 + j) % 7 == 3), 8'((s * 37 + j * 11 + 1) % 256)};
  endfunction

  function automatic logic [8:0] top_result(input int j);
    return {1'(j == 4), 8'(j * 19 + 5)};
  endfunction

  logic       run_seen = 1'b0;
  logic [2:0] run_pipe = 3'b000;
  logic       collar_start;
  int         run_cycles = 0;

  // like the collars, results clear at the third edge after bist_run rises
  assign collar_start = run_pipe[1] & ~run_pipe[2];

  always @(posedge clk) begin
    run_seen <= bist_run;
    run_pipe <= {run_pipe[1:0], bist_run};
    if (bist_run && !run_seen)
      run_cycles <= 0;
    else if (bist_run)
      run_cycles <= run_cycles + 1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_collar
    for (genvar j = 0; j < 18; j++) begin : g_macro
      always @(posedge clk) begin
        if (!rst_n || collar_start) begin
          macro_done[s][j] <= 1'b0;
          macro_fail[s][j] <= 1'b0;
          macro_fail_addr[s][8*j +: 8] <= '0;
        end else if (bist_run && run_cycles == 40 + 3 * j + s) begin
          macro_done[s][j] <= 1'b1;
          {macro_fail[s][j], macro_fail_addr[s][8*j +: 8]} <= shard_result(s, j);
        end
      end
    end
  end

  for (genvar j = 0; j < 12; j++) begin : g_top_collar
    always @(posedge clk) begin
      if (!rst_n || collar_start) begin
        top_done[j] <= 1'b0;
        top_fail[j] <= 1'b0;
        top_fail_addr[8*j +: 8] <= '0;
      end else if (bist_run && run_cycles == 60 + 2 * j) begin
        top_done[j] <= 1'b1;
        {top_fail[j], top_fail_addr[8*j +: 8]} <= top_result(j);
      end
    end
  end

  always @(posedge clk) begin
    if (bist_end)
      top_end_pulses++;
    if (shard_end[2])
      shard_end_pulses++;
  end

  // bist_run must wait for every idle flag
  always @(posedge clk) begin
    if (bist_run && !run_seen && (shard_idle != 4'b1111 || !top_idle)) begin
      errors++;
      $display("FAIL bist_run rose while not idle at %0t", $time);
    end
  end

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic poll_done(output int polls);
    polls = 0;
    do begin
      jtag_dr(758, 1024'd1, dr_out);
      polls++;
    end while (dr_out[0] !== 1'b1 && polls < 50);
  endtask

  int polls;
  logic unused;
  logic bit_out;

  initial begin
    #3;
    rst_n = 1'b1;
    jtag_reset();
    jtag_ir(4'b1000, ir_out);

    // start while shard 2 and the top are still busy
    shard_idle = 4'b1011;
    top_idle = 1'b0;
    jtag_dr(758, 1024'd1, dr_out);
    check(dr_out[0] == 1'b0, "done low before the first run");
    #50;
    check(bist_start == 1'b1, "bist_start raised");
    check(bist_run == 1'b0, "bist_run waits for idle");
    shard_idle = 4'b1111;
    #10;
    check(bist_run == 1'b0, "bist_run waits for the top");
    top_idle = 1'b1;

    poll_done(polls);
    expected[0] = 1'b1;
    expected[1] = 1'b0;
    for (int j = 0; j < 12; j++)
      expected[2 + 9 * j +: 9] = top_result(j);
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 18; j++)
        expected[2 + 108 + 162 * s + 9 * j +: 9] = shard_result(s, j);
    for (int i = 0; i < 84; i++)
      expected[1] = expected[1] | expected[2 + 9 * i + 8];
    check(dr_out[757:0] == expected, "results through the tap");
    check(expected[1] == 1'b1, "the expected result holds failures");
    check(bist_run == 1'b1 && bist_shift == 1'b0, "run held until start falls");
    check(top_end_pulses == 1 && shard_end_pulses == 1, "one end pulse at the top and in a shard");
    $display("done after %0d polls, fail=%b", polls, dr_out[1]);

    // clearing the start bit returns to function
    jtag_dr(758, 1024'd0, dr_out);
    #100;
    check(bist_start == 1'b0 && bist_run == 1'b0, "start and run fall with the start bit");
    check(done == 1'b1, "done kept until the next start");

    // the next start clears done, and the run finishes again within one scan
    jtag_dr(758, 1024'd1, dr_out);
    #10;
    check(done == 1'b0, "done cleared by the next start");
    poll_done(polls);
    check(dr_out[757:0] == expected, "second run through the tap");
    jtag_dr(758, 1024'd0, dr_out);
    #100;
    check(bist_run == 1'b0 && done == 1'b1, "second run stopped");

    // a third start, each scan leaving update-dr straight for select-dr-scan
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    for (int scan = 0; scan < 2; scan++) begin
      jtag_clock(1'b0, 1'b0, unused, 1'b0);
      jtag_clock(1'b0, 1'b0, unused, 1'b0);
      for (int i = 0; i < 758; i++) begin
        jtag_clock(i == 757, i == 0, bit_out, 1'b1);
        dr_out[i] = bit_out;
      end
      jtag_clock(1'b1, 1'b0, unused, 1'b0);
      jtag_clock(scan == 0, 1'b0, unused, 1'b0);
    end
    check(dr_out[0] === 1'b0, "done clear in the first poll after a restart from update-dr");
    poll_done(polls);
    check(dr_out[757:0] == expected, "third run through the tap");
    jtag_dr(758, 1024'd0, dr_out);
    #100;

    // core reset in the middle of a run
    jtag_dr(758, 1024'd1, dr_out);
    #60;
    rst_n = 1'b0;
    #1;
    check(start_tck == 1'b0, "rst_n clears the start bit");
    #5;
    rst_n = 1'b1;
    #5;
    check(bist_start == 1'b0 && bist_run == 1'b0 && done == 1'b0, "core reset stops the run");

    if (errors == 0)
      $display("PASS tb_top_bist");
    else
      $display("FAIL tb_top_bist (%0d errors)", errors);
    $finish;
  end

endmodule
