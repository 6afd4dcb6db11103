// verilator lint_off DECLFILENAME
// verilator lint_off LATCH
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg    enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

module BUFx2_ASAP7_75t_R (
  Y,
  A
);
  output Y;
  input  A;

  assign Y = A;
endmodule
