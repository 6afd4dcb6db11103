module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input            rclk;
  input            ren_in;
  input  [6:0]     raddr_in;
  output [63:0]    rdata_out;
  input            wclk;
  input            wen_in;
  input  [6:0]     waddr_in;
  input  [63:0]    wdata_in;
  input  [63:0]    wmask_in;

  reg    [63:0]    mem [0:127];
  reg    [63:0]    rdata_q;

  assign rdata_out = rdata_q;

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read of the entry written at the same edge is undefined
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_q <= {64{1'bx}};
      else
        rdata_q <= mem[raddr_in];
    end
  end
endmodule
