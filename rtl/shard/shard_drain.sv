module shard_drain (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fill_ready,
  input  logic       cfg_req_ready,
  input  logic       firm_purge_valid,
  input  logic       ingress_busy,
  input  logic       lookup_busy,
  input  logic       pipeline_busy,
  input  logic [1:0] firm_fifo_empty,
  input  logic       fence_busy,
  input  logic       config_busy,

  output logic       bist_idle
);

  // idle also needs both readies low and no firm purge offered, so that no transfer can
  // arrive at the edge after the one that sets it
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_idle <= 1'b0;
    else
      bist_idle <= ~fill_ready & ~cfg_req_ready & ~firm_purge_valid & ~ingress_busy & ~lookup_busy & ~pipeline_busy
                 & (&firm_fifo_empty) & ~fence_busy & ~config_busy;
  end

endmodule
