module tb_sram;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         bist_run = 1'b0;

  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;

  logic         ren = 1'b0;
  logic [6:0]   raddr = '0;
  logic         wen = 1'b0;
  logic [6:0]   waddr = '0;
  logic [63:0]  rf_wdata = '0;

  logic [31:0]  rdata_a;
  logic [255:0] rdata_b;
  logic [127:0] rdata_c;
  logic [63:0]  rdata_d;
  logic [63:0]  rdata_e;

  logic [4:0]   done;
  logic [4:0]   fail;
  logic [7:0]   fail_addr [5];

  logic         fault_on = 1'b0;
  logic         early_fault_on = 1'b0;
  int           errors = 0;
  int           cycles;
  logic         unknown = 1'bx;
  bit           four_state;

  always #5 clk = ~clk;

  sram_1rw_256x32 u_a (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .ce(ce), .we(we), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata_a),
    .bist_run(bist_run), .bist_done(done[0]), .bist_fail(fail[0]), .bist_fail_addr(fail_addr[0])
  );

  sram_1rw_64x256 u_b (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .ce(ce), .we(we), .addr(addr[5:0]), .wdata(wdata), .rdata(rdata_b),
    .bist_run(bist_run), .bist_done(done[1]), .bist_fail(fail[1]), .bist_fail_addr(fail_addr[1])
  );

  sram_1rw_256x128 u_c (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .ce(ce), .we(we), .addr(addr), .wdata(wdata[127:0]), .rdata(rdata_c),
    .bist_run(bist_run), .bist_done(done[2]), .bist_fail(fail[2]), .bist_fail_addr(fail_addr[2])
  );

  sram_1r1w_128x64 u_d (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .ren(ren), .raddr(raddr), .rdata(rdata_d),
    .wen(wen), .waddr(waddr), .wdata(rf_wdata),
    .bist_run(bist_run), .bist_done(done[3]), .bist_fail(fail[3]), .bist_fail_addr(fail_addr[3])
  );

  sram_1r1w_64x64 u_e (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
    .ren(ren), .raddr(raddr[5:0]), .rdata(rdata_e),
    .wen(wen), .waddr(waddr[5:0]), .wdata(rf_wdata),
    .bist_run(bist_run), .bist_done(done[4]), .bist_fail(fail[4]), .bist_fail_addr(fail_addr[4])
  );

  // seeded faults, one stuck cell per macro, rewritten after every edge; the 256x32 also gets a later
  // failing cell at 200 while its cell at 37 fails only early, so a last-address record would show 200
  localparam int FAULT_A = 37;
  localparam int FAULT_B = 50;
  localparam int FAULT_C = 255;
  localparam int FAULT_D = 100;
  localparam int FAULT_E = 3;

  always @(negedge clk) begin
    if (early_fault_on)
      u_a.u_macro.mem[FAULT_A][5] = 1'b1;
    if (fault_on) begin
      u_a.u_macro.mem[200][9] = 1'b0;
      u_b.u_macro.mem[FAULT_B][200] = 1'b0;
      u_c.u_macro.mem[FAULT_C][127] = 1'b1;
      u_d.u_macro.mem[FAULT_D][63] = 1'b1;
      u_e.u_macro.mem[FAULT_E][0] = 1'b0;
    end
  end

  function automatic logic [255:0] pattern(input int a);
    logic [31:0] h;
    h = 32'(a) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
    return {h, ~h, h ^ 32'hFFFF_0000, h + 32'd7, ~h + 32'd3, h ^ 32'h0F0F_0F0F, h - 32'd11, {h[15:0], h[31:16]}};
  endfunction

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic idle_pins();
    ce = 1'b0;
    we = 1'b0;
    ren = 1'b0;
    wen = 1'b0;
  endtask

  // functional writes and reads through every wrapper
  task automatic functional_pass(input int offset);
    logic [255:0] p;
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata = pattern(a + offset);
      wen = 1'b1;
      waddr = 7'(a);
      rf_wdata = wdata[63:0];
      ren = a > 0;
      raddr = 7'(a - 1);
      if (a > 1) begin
        p = pattern(a - 2 + offset);
        check(rdata_d == p[63:0], "1r1w 128x64 read beside write");
        check(rdata_e == p[63:0], "1r1w 64x64 read beside write");
      end
    end
    for (int a = 0; a <= 64; a++) begin
      @(negedge clk);
      if (a > 0) begin
        p = pattern(a - 1 + offset);
        check(rdata_a == p[31:0], "1rw 256x32 read");
        check(rdata_b == p, "1rw 64x256 read");
        check(rdata_c == p[127:0], "1rw 256x128 read");
        check(rdata_d == p[63:0], "1r1w 128x64 read");
        check(rdata_e == p[63:0], "1r1w 64x64 read");
      end
      ce = a < 64;
      we = 1'b0;
      addr = 8'(a);
      wen = 1'b0;
      ren = a < 64;
      raddr = 7'(a);
    end
    @(negedge clk);
    idle_pins();

    // a write leaves the 1rw read data alone
    p = pattern(63 + offset);
    ce = 1'b1;
    we = 1'b1;
    addr = 8'd5;
    wdata = ~p;
    @(negedge clk);
    check(rdata_a == p[31:0], "1rw read data held over write");
    check(rdata_b == p, "1rw 64x256 read data held over write");
    idle_pins();
    wdata = pattern(5 + offset);
    ce = 1'b1;
    we = 1'b1;
    @(negedge clk);
    idle_pins();
  endtask

  task automatic run_bist(output int length);
    @(negedge clk);
    bist_run = 1'b1;
    repeat (3) @(negedge clk);
    check(done == '0 && fail == '0, "results cleared at start");
    length = 3;
    while (done != 5'b11111 && length < 4000) begin
      @(negedge clk);
      length++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check(done == '0 && fail == '0, "collar state after reset");

    functional_pass(0);

    // same-entry read and write gives X, seen only by a four-state simulator
    four_state = $isunknown(unknown);
    @(negedge clk);
    ren = 1'b1;
    wen = 1'b1;
    raddr = 7'd9;
    waddr = 7'd9;
    @(negedge clk);
    idle_pins();
    if (four_state) begin
      check($isunknown(rdata_d) && $isunknown(rdata_e), "collision read is X");
      $display("collision read: %h", rdata_d);
    end

    // scan bypass
    test_mode = 1'b1;
    wdata = {8{32'hC0DE_F00D}};
    rf_wdata = 64'h1234_5678_9ABC_DEF0;
    #1;
    check(rdata_a == wdata[31:0] && rdata_b == wdata && rdata_c == wdata[127:0], "1rw test_mode bypass");
    check(rdata_d == rf_wdata && rdata_e == rf_wdata, "1r1w test_mode bypass");
    test_mode = 1'b0;

    // clean run, functional pins active to show they are ignored
    ce = 1'b1;
    we = 1'b1;
    wen = 1'b1;
    ren = 1'b1;
    run_bist(cycles);
    $display("clean run: all done after %0d cycles", cycles);
    check(done == 5'b11111, "clean run done");
    check(fail == '0, "clean run pass");
    idle_pins();
    repeat (5) @(negedge clk);
    check(done == 5'b11111 && fail == '0, "done held while run stays high");
    bist_run = 1'b0;
    repeat (3) @(negedge clk);
    check(done == 5'b11111 && fail == '0, "done held after run falls");

    functional_pass(1000);

    // seeded faults
    fault_on = 1'b1;
    early_fault_on = 1'b1;
    fork
      begin
        repeat (700) @(negedge clk);
        early_fault_on = 1'b0;
      end
    join_none
    run_bist(cycles);
    check(done == 5'b11111, "faulty run done");
    check(fail == 5'b11111, "faulty run fails every macro");
    check(fail_addr[0] == 8'(FAULT_A), "first failing address 256x32");
    check(fail_addr[1] == 8'(FAULT_B), "first failing address 64x256");
    check(fail_addr[2] == 8'(FAULT_C), "first failing address 256x128");
    check(fail_addr[3] == 8'(FAULT_D), "first failing address 128x64");
    check(fail_addr[4] == 8'(FAULT_E), "first failing address 64x64");
    $display("faulty run: fail=%b addr=%0d %0d %0d %0d %0d", fail, fail_addr[0], fail_addr[1], fail_addr[2], fail_addr[3], fail_addr[4]);
    bist_run = 1'b0;
    fault_on = 1'b0;
    repeat (3) @(negedge clk);
    check(fail == 5'b11111, "fail held after run falls");

    // a new run clears the old result, an early stop leaves done low
    @(negedge clk);
    bist_run = 1'b1;
    repeat (3) @(negedge clk);
    check(done == '0 && fail == '0, "results cleared at start");
    repeat (100) @(negedge clk);
    bist_run = 1'b0;
    repeat (5) @(negedge clk);
    check(done == '0, "aborted run not done");

    functional_pass(2000);

    // reset clears a finished result
    run_bist(cycles);
    bist_run = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(done == '0 && fail == '0, "reset clears results");

    if (errors == 0)
      $display("PASS tb_sram");
    else
      $display("FAIL tb_sram (%0d errors)", errors);
    $finish;
  end

endmodule
