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

  // seeded fault: +bist_fault=NAME, with NAME part of this instance's path, makes bit 0
  // of word 5 read as 1
  reg              fault_on;
  reg              fault_match;
  reg [8*64-1:0]   fault_name;
  reg [8*192-1:0]  fault_path;
  integer          fault_i;
  integer          fault_j;
  integer          fault_len;

  initial begin
    fault_on = 0;
    if ($value$plusargs("bist_fault=%s", fault_name)) begin
      $sformat(fault_path, "%m");
      fault_len = 0;
      for (fault_i = 0; fault_i < 64; fault_i = fault_i + 1)
        if (fault_name[8*fault_i +: 8] != 0)
          fault_len = fault_i + 1;
      for (fault_i = 0; fault_i + fault_len <= 192; fault_i = fault_i + 1) begin
        fault_match = (fault_len > 0);
        for (fault_j = 0; fault_j < fault_len; fault_j = fault_j + 1)
          if (fault_path[8*(fault_i+fault_j) +: 8] != fault_name[8*fault_j +: 8])
            fault_match = 0;
        if (fault_match)
          fault_on = 1;
      end
    end
  end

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
        rdata_q <= mem[raddr_in] | (fault_on && raddr_in == 5);
    end
  end
endmodule
