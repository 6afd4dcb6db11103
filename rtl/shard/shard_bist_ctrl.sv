module shard_bist_ctrl (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           bist_run,
  input  logic [17:0]    macro_done,
  input  logic [17:0]    macro_fail,
  input  logic [18*8-1:0] macro_fail_addr,

  output logic           bist_done,
  output logic           bist_fail,
  output logic           bist_end,

  input  logic           bist_shift,
  input  logic           bist_sdi,
  output logic           bist_sdo
);

  localparam int MACROS = 18;
  localparam int RESULT_BITS = 9 * MACROS;

  logic [2:0]             run_delay;
  logic                   all_done;
  logic                   done_seen;
  logic                   load;
  logic [RESULT_BITS-1:0] result;
  logic [RESULT_BITS-1:0] sr;

  // collars clear their done flags at the third edge after bist_run rises, so bist_run must have been seen at three edges in a row
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_delay <= 3'b000;
    else
      run_delay <= {run_delay[1:0], bist_run};
  end

  assign all_done = bist_run & (&run_delay) & (&macro_done);

  // status, bist_done rises with the result load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      done_seen <= all_done;
      bist_done <= done_seen & all_done;
      bist_fail <= |macro_fail;
      bist_end <= load;
    end
  end

  assign load = done_seen & ~bist_done;

  // result chain, macro 0 in the low bits
  for (genvar j = 0; j < MACROS; j++) begin : g_result
    assign result[9*j +: 9] = {macro_fail[j], macro_fail_addr[8*j +: 8]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sr <= '0;
    else if (load)
      sr <= result;
    else if (bist_shift)
      sr <= {bist_sdi, sr[RESULT_BITS-1:1]};
  end

  assign bist_sdo = sr[0];

endmodule
