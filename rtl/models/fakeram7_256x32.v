module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input            clk;
  input            ce_in;
  input            we_in;
  input  [7:0]     addr_in;
  input  [31:0]    wd_in;
  output [31:0]    rd_out;

  reg    [31:0]    mem [0:255];
  reg    [31:0]    rd_q;

  assign rd_out = rd_q;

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

  // plain write, read data held over a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_q <= mem[addr_in] | (fault_on && addr_in == 5);
    end
  end
endmodule
