module sram_1r1w_128x64 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  input  logic           ren,
  input  logic [6:0]     raddr,
  output logic [63:0]    rdata,

  input  logic           wen,
  input  logic [6:0]     waddr,
  input  logic [63:0]    wdata,

  input  logic           bist_run,
  output logic           bist_done,
  output logic           bist_fail,
  output logic [7:0]     bist_fail_addr
);

  logic           test_active;
  logic           test_read;
  logic           test_write;
  logic [6:0]     test_addr;
  logic [63:0]    test_wdata;

  logic           macro_ren;
  logic [6:0]     macro_raddr;
  logic [63:0]    macro_rdata;
  logic           macro_wen;
  logic [6:0]     macro_waddr;
  logic [63:0]    macro_wdata;

  bist_march #(
    .ADDR_WIDTH(7),
    .DATA_WIDTH(64)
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
  assign macro_ren = test_active ? test_read : ren;
  assign macro_raddr = test_active ? test_addr : raddr;
  assign macro_wen = test_active ? test_write : wen;
  assign macro_waddr = test_active ? test_addr : waddr;
  assign macro_wdata = test_active ? test_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // scan bypass keeps macro X out of the capture flops
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
