module tb_tap;

`include "jtag_tasks.svh"

  logic         rst_n = 1'b1;
  logic         test_mode;
  logic         bist_start_bit;
  logic         bist_done = 1'b0;
  logic         bist_fail = 1'b0;
  logic [755:0] bist_results = '0;

  logic         unknown = 1'bx;
  bit           four_state;
  int           errors = 0;
  logic [3:0]   ir_out;
  logic [1023:0] dr_out;
  logic [1023:0] dr_in;
  logic [757:0] expected;

  mmp_tap u_tap (
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_start_bit (bist_start_bit),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_results   (bist_results)
  );

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  initial begin
    four_state = $isunknown(unknown);

    // system reset with tck stopped
    #7;
    rst_n = 1'b0;
    #13;
    rst_n = 1'b1;
    #5;
    check(test_mode === 1'b0 && bist_start_bit === 1'b0, "test controls after rst_n with tck stopped");
    if (four_state)
      $display("four-state: test_mode=%b bist_start_bit=%b tdo_en=%b before any tck", test_mode, bist_start_bit, tdo_en);

    jtag_reset();
    enable_errors = 0;
    check(tdo_en === 1'b0, "tdo_en low outside shift");

    // idcode selected by test-logic-reset
    jtag_dr(32, '0, dr_out);
    check(dr_out[31:0] == 32'h1D4D_0001, "idcode after reset");
    $display("idcode %h", dr_out[31:0]);

    jtag_ir(4'b0001, ir_out);
    check(ir_out == 4'b0001, "ir capture");
    jtag_dr(32, '0, dr_out);
    check(dr_out[31:0] == 32'h1D4D_0001, "idcode instruction");

    // bypass, for 4'b1111 and an unused code
    foreach (dr_in[i])
      dr_in[i] = 1'(i % 3 == 0);
    jtag_ir(4'b1111, ir_out);
    jtag_dr(17, dr_in, dr_out);
    check(dr_out[0] == 1'b0 && dr_out[16:1] == dr_in[15:0], "bypass 4'b1111");
    jtag_ir(4'b0110, ir_out);
    jtag_dr(17, dr_in, dr_out);
    check(dr_out[0] == 1'b0 && dr_out[16:1] == dr_in[15:0], "bypass unused code");

    // scan register
    jtag_ir(4'b1001, ir_out);
    jtag_dr(1, 1024'd1, dr_out);
    check(dr_out[0] == 1'b0, "scan captures test_mode 0");
    check(test_mode == 1'b1, "scan update sets test_mode");
    jtag_dr(1, 1024'd1, dr_out);
    check(dr_out[0] == 1'b1, "scan captures test_mode 1");
    jtag_reset();
    check(test_mode == 1'b0, "test-logic-reset clears test_mode");
    jtag_ir(4'b1001, ir_out);
    jtag_dr(1, 1024'd1, dr_out);
    check(test_mode == 1'b1, "test_mode set again");
    #3;
    rst_n = 1'b0;
    #1;
    check(test_mode == 1'b0, "rst_n clears test_mode at once");
    #3;
    rst_n = 1'b1;

    // bist register, with a responder standing in for the clk domain
    foreach (bist_results[i])
      bist_results[i] = 1'((i * 7 + 3) % 5 == 0);
    jtag_ir(4'b1000, ir_out);
    jtag_dr(758, 1024'd1, dr_out);
    check(dr_out[0] == 1'b0, "done low before the run");
    check(bist_start_bit == 1'b1, "start bit set by update-dr");
    bist_fail = 1'b1;
    #100;
    bist_done = 1'b1;
    #200;
    jtag_dr(758, 1024'd1, dr_out);
    expected = {bist_results, 1'b1, 1'b1};
    check(dr_out[757:0] == expected, "bist results and status");
    check(bist_start_bit == 1'b1, "start bit kept while polling");
    jtag_dr(758, 1024'd0, dr_out);
    check(bist_start_bit == 1'b0, "start bit cleared");
    jtag_dr(758, 1024'd1, dr_out);
    check(bist_start_bit == 1'b1, "start bit set again");
    jtag_reset();
    check(bist_start_bit == 1'b0, "test-logic-reset clears the start bit");
    jtag_ir(4'b1000, ir_out);
    jtag_dr(758, 1024'd1, dr_out);
    #3;
    rst_n = 1'b0;
    #1;
    check(bist_start_bit == 1'b0, "rst_n clears the start bit at once");
    #3;
    rst_n = 1'b1;

    check(enable_errors == 0, "tdo_en high exactly in shift states");

    if (errors == 0)
      $display("PASS tb_tap");
    else
      $display("FAIL tb_tap (%0d errors)", errors);
    $finish;
  end

endmodule
