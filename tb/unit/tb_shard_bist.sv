module tb_shard_bist;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          bist_run = 1'b0;
  logic          bist_shift = 1'b0;
  logic          bist_sdi = 1'b0;
  logic          bist_sdo;
  logic          bist_done;
  logic          bist_fail;
  logic          bist_end;

  logic [17:0]   macro_done;
  logic [17:0]   macro_fail;
  logic [143:0]  macro_fail_addr;

  logic [63:0]   rdata_rf [12];
  logic [31:0]   rdata_table [2];
  logic [255:0]  rdata_member [4];

  logic          fault_on = 1'b0;
  int            errors = 0;
  int            end_pulses = 0;
  int            cycles;
  logic [161:0]  expected;
  logic [161:0]  shifted;
  logic [161:0]  pattern;

  always #5 clk = ~clk;

  // class banks 0 to 7, group banks 8 to 11
  for (genvar j = 0; j < 12; j++) begin : g_rf
    sram_1r1w_128x64 u_mem (
      .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
      .ren(1'b0), .raddr(7'd0), .rdata(rdata_rf[j]),
      .wen(1'b0), .waddr(7'd0), .wdata(64'd0),
      .bist_run(bist_run), .bist_done(macro_done[j]), .bist_fail(macro_fail[j]),
      .bist_fail_addr(macro_fail_addr[8*j +: 8])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_table
    sram_1rw_256x32 u_mem (
      .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
      .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(rdata_table[j]),
      .bist_run(bist_run), .bist_done(macro_done[12+j]), .bist_fail(macro_fail[12+j]),
      .bist_fail_addr(macro_fail_addr[8*(12+j) +: 8])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_member
    sram_1rw_64x256 u_mem (
      .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
      .ce(1'b0), .we(1'b0), .addr(6'd0), .wdata(256'd0), .rdata(rdata_member[j]),
      .bist_run(bist_run), .bist_done(macro_done[14+j]), .bist_fail(macro_fail[14+j]),
      .bist_fail_addr(macro_fail_addr[8*(14+j) +: 8])
    );
  end

  shard_bist_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_run        (bist_run),
    .macro_done      (macro_done),
    .macro_fail      (macro_fail),
    .macro_fail_addr (macro_fail_addr),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_end        (bist_end),
    .bist_shift      (bist_shift),
    .bist_sdi        (bist_sdi),
    .bist_sdo        (bist_sdo)
  );

  // faults in class bank 5 (address 120) and class table copy 1 (address 77)
  always @(negedge clk) begin
    if (fault_on) begin
      g_rf[5].u_mem.u_macro.mem[120][10] = 1'b0;
      g_table[1].u_mem.u_macro.mem[77][4] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (bist_end)
      end_pulses++;
  end

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic run_and_shift(input logic [161:0] want, input string what);
    @(negedge clk);
    bist_run = 1'b1;
    cycles = 0;
    end_pulses = 0;
    @(negedge clk);
    check(bist_done == 1'b0, {what, ": done low at start"});
    while (!bist_done && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    check(bist_done == 1'b1, {what, ": done"});
    check(bist_fail == |want, {what, ": fail flag"});
    repeat (3) @(negedge clk);
    check(end_pulses == 1, {what, ": one end pulse"});

    // shift the result out with a pattern behind it
    for (int i = 0; i < 2 * 162; i++) begin
      bist_shift = 1'b1;
      bist_sdi = pattern[i % 162];
      if (i < 162)
        shifted[i] = bist_sdo;
      else
        check(bist_sdo == pattern[i - 162], {what, ": pattern through the chain"});
      @(negedge clk);
    end
    bist_shift = 1'b0;
    check(shifted == want, {what, ": result register"});
    $display("%s: done after %0d cycles, result %h", what, cycles, shifted);
    bist_run = 1'b0;
    @(negedge clk);
    check(bist_done == 1'b0, {what, ": done falls with bist_run"});
  endtask

  initial begin
    pattern = {81{2'b10}} ^ 162'h3_0F0F_00FF_1234_5678_9ABC_DEF0_1357_9BDF_2468;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_and_shift('0, "clean");

    fault_on = 1'b1;
    expected = '0;
    expected[9*5 +: 9] = {1'b1, 8'd120};
    expected[9*13 +: 9] = {1'b1, 8'd77};
    run_and_shift(expected, "faulty");

    if (errors == 0)
      $display("PASS tb_shard_bist");
    else
      $display("FAIL tb_shard_bist (%0d errors)", errors);
    $finish;
  end

endmodule
