`timescale 1ns/10ps

module scan_shift_shard_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // 10 ns shift clock
  always #5 clk = ~clk;

  mmp_shard dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .fill_valid       (1'b0),
    .purge_ready      (1'b0),
    .firm_upd_ready   (2'b0),
    .firm_purge_valid (1'b0),
    .cfg_req_valid    (1'b0),
    .bist_start       (1'b0),
    .bist_run         (1'b0),
    .bist_shift       (1'b0),
    .bist_sdi         (1'b0),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) check (
    .clk      (clk),
    .start    (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
