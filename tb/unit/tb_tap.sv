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
  logic         tdo_bit;
  logic         unused;
  int           enable_errors_before;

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

  // dr scan entered from select-dr-scan, leaving update-dr for select-dr-scan or run-test/idle
  task automatic dr_from_select(input int length, input logic [1023:0] data_in, output logic [1023:0] data_out,
                                input logic to_select);
    logic unused;
    logic bit_out;
    data_out = '0;
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], bit_out, 1'b1);
      data_out[i] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(to_select, 1'b0, unused, 1'b0);
  endtask

  task automatic ir_from_select(input logic [3:0] code, output logic [3:0] captured, input logic to_select);
    logic unused;
    logic bit_out;
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, code[i], bit_out, 1'b1);
      captured[i] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(to_select, 1'b0, unused, 1'b0);
  endtask

  // capture-dr to exit1-dr and on to update-dr, tdi held at value
  task automatic dr_no_shift(input logic value);
    logic unused;
    jtag_clock(1'b1, value, unused, 1'b0);
    jtag_clock(1'b0, value, unused, 1'b0);
    jtag_clock(1'b1, value, unused, 1'b0);
    jtag_clock(1'b1, value, unused, 1'b0);
    jtag_clock(1'b0, value, unused, 1'b0);
  endtask

  // capture-dr to exit1-dr, a pause, then exit2-dr into the shift
  task automatic dr_shift_after_exit1(input int length, input int hold, input logic [1023:0] data_in,
                                      output logic [1023:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b1, unused, 1'b0);
    jtag_clock(1'b1, 1'b1, unused, 1'b0);
    jtag_pause(hold, 1'b0);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], bit_out, 1'b1);
      data_out[i] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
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
    check(tdo_en === 1'b0, "tdo_en after rst_n with tck stopped");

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

    // bypass for every code without a register of its own
    for (int code = 0; code < 16; code++) begin
      if (code == 4'b0001 || code == 4'b1000 || code == 4'b1001)
        continue;
      foreach (dr_in[i])
        dr_in[i] = 1'((i * 5 + code) % 7 < 3);
      dr_in[16] = 1'b1;
      jtag_ir(4'(code), ir_out);
      for (int scan = 0; scan < 2; scan++) begin
        jtag_dr(17, dr_in, dr_out);
        check(dr_out[0] === 1'b0 && dr_out[16:1] === dr_in[15:0], $sformatf("bypass %b scan %0d", 4'(code), scan));
      end
    end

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
    jtag_reset();

    // pause and exit2 in both paths
    enable_errors_before = enable_errors;
    jtag_scan_paused(1'b1, 8, 3, 4, 1024'b1111_0110, dr_out);
    check(dr_out[7:0] === 8'b0110_0001, "ir capture and shift through pause-ir");
    foreach (dr_in[i])
      dr_in[i] = 1'((i * 11 + 4) % 6 < 2);
    jtag_scan_paused(1'b0, 40, 7, 5, dr_in, dr_out);
    check(dr_out[0] === 1'b0 && dr_out[39:1] === dr_in[38:0], "bypass through pause-dr");
    jtag_scan_paused(1'b1, 4, 1, 2, 1024'b0001, dr_out);
    check(dr_out[3:0] === 4'b0001, "ir loaded through exit2-ir");
    jtag_scan_paused(1'b0, 64, 5, 3, dr_in, dr_out);
    check(dr_out[31:0] === 32'h1D4D_0001 && dr_out[63:32] === dr_in[31:0], "idcode through pause-dr");
    jtag_ir(4'b1001, ir_out);
    jtag_scan_paused(1'b0, 1, 1, 6, 1024'd1, dr_out);
    check(dr_out[0] === 1'b0 && test_mode === 1'b1, "scan update from exit2-dr");
    jtag_reset();
    check(enable_errors == enable_errors_before, "tdo_en low in pause and exit states");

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
    jtag_reset();

    // paused bist scan, start bit loaded from exit2-dr
    enable_errors_before = enable_errors;
    jtag_ir(4'b1000, ir_out);
    jtag_scan_paused(1'b0, 758, 100, 3, 1024'd1, dr_out);
    check(dr_out[757:0] === expected, "bist register through pause-dr");
    check(bist_start_bit === 1'b1, "start bit set from exit2-dr");
    check(enable_errors == enable_errors_before, "tdo_en low in pause-dr during bist");

    // rst_n in the middle of a bist shift with tck stopped
    foreach (dr_in[i])
      dr_in[i] = 1'(i % 4 == 0);
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    for (int i = 0; i < 300; i++) begin
      jtag_clock(1'b0, dr_in[i], tdo_bit, 1'b1);
      dr_out[i] = tdo_bit;
    end
    check(tdo_en === 1'b1 && bist_start_bit === 1'b1, "tdo_en and start bit before rst_n in shift-dr");
    #3;
    rst_n = 1'b0;
    #1;
    check(tdo_en === 1'b0 && bist_start_bit === 1'b0, "rst_n clears tdo_en and the start bit with tck stopped");
    #12;
    rst_n = 1'b1;
    #20;
    check(tdo_en === 1'b0 && bist_start_bit === 1'b0, "tdo_en and start bit stay clear until tck runs");

    // tdo_en returns at the first falling edge and the shift carries on
    jtag_clock(1'b0, dr_in[300], tdo_bit, 1'b0);
    dr_out[300] = tdo_bit;
    for (int i = 301; i < 758; i++) begin
      jtag_clock(i == 757, dr_in[i], tdo_bit, 1'b1);
      dr_out[i] = tdo_bit;
    end
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    check(dr_out[757:0] === expected, "bist shift resumes after rst_n");
    check(bist_start_bit === 1'b0, "start bit left clear by the update after rst_n, before test-logic-reset");
    jtag_reset();

    // update-dr and update-ir straight to select-dr-scan
    enable_errors_before = enable_errors;
    foreach (dr_in[i])
      dr_in[i] = 1'((i * 3 + 1) % 5 < 2);
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    dr_from_select(32, dr_in, dr_out, 1'b1);
    check(dr_out[31:0] === 32'h1D4D_0001, "idcode, first of two scans back to back");
    dr_from_select(32, dr_in, dr_out, 1'b1);
    check(dr_out[31:0] === 32'h1D4D_0001, "idcode from update-dr through select-dr-scan");
    ir_from_select(4'b1111, ir_out, 1'b1);
    check(ir_out === 4'b0001, "ir capture from update-dr through select-dr-scan");
    dr_from_select(17, dr_in, dr_out, 1'b1);
    check(dr_out[0] === 1'b0 && dr_out[16:1] === dr_in[15:0], "bypass from update-ir through select-dr-scan");
    dr_from_select(17, ~dr_in, dr_out, 1'b1);
    check(dr_out[0] === 1'b0 && dr_out[16:1] === ~dr_in[15:0], "bypass, second scan back to back");
    ir_from_select(4'b1001, ir_out, 1'b1);
    dr_from_select(1, 1024'd1, dr_out, 1'b1);
    check(dr_out[0] === 1'b0 && test_mode === 1'b1, "scan register from update-ir, test_mode set");
    dr_from_select(1, 1024'd1, dr_out, 1'b1);
    check(dr_out[0] === 1'b1, "test_mode set by the update before select-dr-scan");

    // update-ir through select-dr-scan to select-ir-scan
    ir_from_select(4'b1111, ir_out, 1'b1);
    ir_from_select(4'b1001, ir_out, 1'b1);
    check(ir_out === 4'b0001, "ir capture after update-ir, select-dr-scan and select-ir-scan");
    dr_from_select(1, 1024'd0, dr_out, 1'b1);
    check(dr_out[0] === 1'b1 && test_mode === 1'b0, "scan register selected by the second of two ir scans");
    ir_from_select(4'b0001, ir_out, 1'b1);
    dr_from_select(32, dr_in, dr_out, 1'b0);
    check(dr_out[31:0] === 32'h1D4D_0001, "idcode loaded by update-ir before select-dr-scan");
    check(enable_errors == enable_errors_before, "tdo_en low outside shift on the select-dr-scan paths");

    // capture-dr to exit1-dr with no shift: update loads the captured value
    enable_errors_before = enable_errors;
    jtag_ir(4'b1001, ir_out);
    jtag_dr(1, 1024'd1, dr_out);
    dr_no_shift(1'b0);
    check(test_mode === 1'b1, "test_mode kept by update-dr after capture and exit1 with tdi 0");
    jtag_dr(1, 1024'd0, dr_out);
    check(dr_out[0] === 1'b1, "test_mode reads 1 after update-dr with no shift");
    dr_no_shift(1'b1);
    check(test_mode === 1'b0, "test_mode kept by update-dr after capture and exit1 with tdi 1");
    jtag_ir(4'b1000, ir_out);
    dr_no_shift(1'b0);
    check(bist_start_bit === 1'b1, "start bit loaded from captured done 1 with no shift");
    bist_done = 1'b0;
    for (int i = 0; i < 3; i++)
      jtag_clock(1'b0, 1'b0, unused, 1'b0);
    dr_no_shift(1'b1);
    check(bist_start_bit === 1'b0, "start bit loaded from captured done 0 with no shift");
    bist_done = 1'b1;
    for (int i = 0; i < 3; i++)
      jtag_clock(1'b0, 1'b0, unused, 1'b0);

    // capture-only registers: nothing is shifted from capture-dr to exit2-dr
    dr_shift_after_exit1(758, 4, 1024'd0, dr_out);
    check(dr_out[757:0] === expected, "bist register shifted after capture, exit1, pause and exit2");
    jtag_ir(4'b0001, ir_out);
    dr_shift_after_exit1(64, 3, dr_in, dr_out);
    check(dr_out[31:0] === 32'h1D4D_0001 && dr_out[63:32] === dr_in[31:0], "idcode shifted after capture, exit1, pause and exit2");
    dr_no_shift(1'b1);
    jtag_dr(32, 1024'd0, dr_out);
    check(dr_out[31:0] === 32'h1D4D_0001, "idcode after a capture with no shift");
    jtag_ir(4'b1111, ir_out);
    dr_no_shift(1'b1);
    jtag_dr(17, dr_in, dr_out);
    check(dr_out[0] === 1'b0 && dr_out[16:1] === dr_in[15:0], "bypass after a capture with no shift");
    jtag_reset();
    check(enable_errors == enable_errors_before, "tdo_en low from capture-dr to update-dr with no shift");

    // First reset by TMS from the states that a power-up can leave, with the flops deposited and
    // tck stopped. The walk passes Update-DR, which must not reach test_mode or the start bit.
    // The shift register and tdi are all ones, so that leaving Shift-DR keeps a 1 in bit 0.
    for (int code = 0; code < 2; code++)
      for (int state = 4; state <= 7; state++) begin
        logic raised;
        string name;
        name = $sformatf("first reset from state %0d with ir %b", state, code ? 4'b1001 : 4'b1000);
        #7;
        u_tap.state = 4'(state);
        u_tap.ir = code ? 4'b1001 : 4'b1000;
        u_tap.dr = '1;
        #5;
        rst_n = 1'b0;
        #13;
        rst_n = 1'b1;
        #20;
        raised = 1'b0;
        for (int i = 0; i < 5; i++) begin
          jtag_clock(1'b1, 1'b1, unused, 1'b0);
          raised |= test_mode | bist_start_bit;
        end
        check(raised === 1'b0, {name, ": test_mode or the start bit raised"});
        jtag_clock(1'b0, 1'b0, unused, 1'b0);
        jtag_dr(32, '0, dr_out);
        check(dr_out[31:0] === 32'h1D4D_0001, {name, ": idcode after test-logic-reset"});
      end

    // after test-logic-reset the scan register acts again
    jtag_ir(4'b1001, ir_out);
    jtag_dr(1, 1024'd1, dr_out);
    check(test_mode === 1'b1, "scan update after the first reset by tms");
    jtag_reset();
    check(test_mode === 1'b0, "test-logic-reset after the first reset by tms");

    check(enable_errors == 0, "tdo_en high exactly in shift states");

    if (errors == 0)
      $display("PASS tb_tap");
    else
      $display("FAIL tb_tap (%0d errors)", errors);
    $finish;
  end

endmodule
