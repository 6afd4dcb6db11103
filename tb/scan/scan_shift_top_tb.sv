`timescale 1ns/10ps

module scan_shift_top_tb;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        rst_n = 1'b0;
  logic        ready = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // both core clocks at 10 ns in shift, rising edges aligned
  always #5 clk = ~clk;
  always #5 aclk = ~aclk;

  mmp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s0_fill_valid  (1'b0),
    .s1_fill_valid  (1'b0),
    .s2_fill_valid  (1'b0),
    .s3_fill_valid  (1'b0),
    .s0_purge_ready (1'b0),
    .s1_purge_ready (1'b0),
    .s2_purge_ready (1'b0),
    .s3_purge_ready (1'b0),
    .aclk           (aclk),
    .aresetn        (1'b1),
    .axi_awvalid    (1'b0),
    .axi_wvalid     (1'b0),
    .axi_bready     (1'b0),
    .axi_arvalid    (1'b0),
    .axi_rready     (1'b0),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.CHAINS(16)) check (
    .clk      (clk),
    .start    (ready),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // one tck period of 20 ns
  task automatic jtag(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  // test_mode is set as the tester does: reset, then 1 into the SCAN register
  localparam logic [3:0] SCAN = 4'b1001;

  initial begin
    #20 rst_n = 1'b1;
    repeat (5) jtag(1'b1, 1'b0);
    jtag(1'b0, 1'b0);
    jtag(1'b1, 1'b0);
    jtag(1'b1, 1'b0);
    jtag(1'b0, 1'b0);
    jtag(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      jtag(i == 3, SCAN[i]);
    jtag(1'b1, 1'b0);
    jtag(1'b0, 1'b0);
    jtag(1'b1, 1'b0);
    jtag(1'b0, 1'b0);
    jtag(1'b0, 1'b0);
    jtag(1'b1, 1'b1);
    jtag(1'b1, 1'b0);
    jtag(1'b0, 1'b0);
    if (dut.\u_tap.u_test_mode_buf .Y !== 1'b1)
      $fatal(1, "test_mode is %b after loading the SCAN register", dut.\u_tap.u_test_mode_buf .Y);
    $display("test_mode set at %0t", $time);
    ready = 1'b1;
  end

endmodule
