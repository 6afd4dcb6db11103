module sram_1rw_64x256 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  input  logic           ce,
  input  logic           we,
  input  logic [5:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata,

  input  logic           bist_run,
  output logic           bist_done,
  output logic           bist_fail,
  output logic [7:0]     bist_fail_addr
);

  logic           test_active;
  logic           test_read;
  logic           test_write;
  logic [5:0]     test_addr;
  logic [255:0]   test_wdata;

  logic           macro_ce;
  logic           macro_we;
  logic [5:0]     macro_addr;
  logic [255:0]   macro_wdata;
  logic [255:0]   macro_rdata;

  bist_march #(
    .ADDR_WIDTH(6),
    .DATA_WIDTH(256)
  ) u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .test_active    (test_active),
    .test_read      (test_read),
    .test_write     (test_write),
    .test_addr      (test_addr),
    .test_wdata     (test_wdata),
    .macro_rdata    (macro_rdata)
  );

  // collar muxes on the macro side
  assign macro_ce = test_active ? (test_read | test_write) : ce;
  assign macro_we = test_active ? test_write : we;
  assign macro_addr = test_active ? test_addr : addr;
  assign macro_wdata = test_active ? test_wdata : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // scan bypass keeps macro X out of the capture flops
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
