module mmp_shard #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         verdict_valid,
  output logic [15:0]  verdict_data,

  output logic         purge_valid,
  input  logic         purge_ready,
  output logic [47:0]  purge_data,

  output logic [1:0]   firm_upd_valid,
  input  logic [1:0]   firm_upd_ready,
  output logic [183:0] firm_upd_data,

  input  logic         firm_purge_valid,
  output logic         firm_purge_ready,
  input  logic [74:0]  firm_purge_data,

  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic         cfg_req_write,
  input  logic [15:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_error,

  input  logic         bist_start,
  output logic         bist_idle,
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         bist_shift,
  input  logic         bist_sdi,
  output logic         bist_sdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
