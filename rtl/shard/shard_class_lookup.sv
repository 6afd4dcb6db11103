module shard_class_lookup #(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                bist_run,
  output logic [1:0]                          bist_done,
  output logic [1:0]                          bist_fail,
  output logic [15:0]                         bist_fail_addr,

  input  logic                                issue,
  input  logic                                issue_last,
  input  logic [5:0]                          issue_sequence,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0]                    lane_party,
  input  logic [1:0]                          table_read,
  input  logic [1:0][7:0]                     table_slot,
  input  logic [LANES-1:0]                    lane_enabled,

  input  logic                                cfg_table_cycle,
  input  logic                                cfg_table_write,
  input  logic [7:0]                          cfg_table_slot,
  input  logic [31:0]                         cfg_table_wdata,
  output logic [31:0]                         cfg_table_rdata,

  output logic                                hold,
  output logic                                emit,
  output logic                                emit_last,
  output logic [5:0]                          emit_sequence,
  output logic [LANES-1:0]                    emit_lane,
  output logic [LANES-1:0][3:0]               emit_profile,
  output logic [LANES-1:0][7:0]               emit_group,
  output logic [LANES-1:0][8:0]               emit_firm,
  output logic                                busy
);

  logic [1:0][31:0]       table_rdata;

  logic                   s1_valid;
  logic                   s1_last;
  logic [5:0]             s1_sequence;
  logic [LANES-1:0]       s1_lane_valid;
  logic                   s1_phase;
  logic                   conflict;
  logic [LANES-1:0][20:0] entry;

  // class table copies, one per party
  for (genvar p = 0; p < 2; p++) begin : g_copy
    sram_1rw_256x32 u_table (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .ce             (cfg_table_cycle | table_read[p]),
      .we             (cfg_table_cycle & cfg_table_write),
      .addr           (cfg_table_cycle ? cfg_table_slot : table_slot[p]),
      .wdata          (cfg_table_wdata),
      .rdata          (table_rdata[p]),
      .bist_run       (bist_run),
      .bist_done      (bist_done[p]),
      .bist_fail      (bist_fail[p]),
      .bist_fail_addr (bist_fail_addr[8*p +: 8])
    );
  end

  assign cfg_table_rdata = table_rdata[0];

  // table fields, held for the second cycle of a group split
  if (LANES == 2) begin : g_two
    logic [20:0] saved_entry;
    logic        unused_party;

    always_ff @(posedge clk) begin
      if (conflict)
        saved_entry <= table_rdata[1][20:0];
    end

    assign unused_party = ^lane_party;

    // a party of a disabled slot takes no bank, and its table entry may never have been written
    assign conflict = s1_valid & ~s1_phase & s1_lane_valid[0] & s1_lane_valid[1]
                    & lane_enabled[0] & lane_enabled[1]
                    & (table_rdata[0][4] == table_rdata[1][4]);
    assign entry[0] = table_rdata[0][20:0];
    assign entry[1] = s1_phase ? saved_entry : table_rdata[1][20:0];
    assign emit_lane[0] = s1_lane_valid[0] & ~s1_phase;
    assign emit_lane[1] = s1_lane_valid[1] & ~conflict;
  end else begin : g_one
    logic s1_lane_party;
    logic unused_enabled;

    assign unused_enabled = lane_enabled[0];

    always_ff @(posedge clk) begin
      if (issue)
        s1_lane_party <= lane_party[0];
    end

    assign conflict = 1'b0;
    assign entry[0] = s1_lane_party ? table_rdata[1][20:0] : table_rdata[0][20:0];
    assign emit_lane[0] = s1_lane_valid[0] & ~s1_phase;
  end

  assign hold = conflict;
  assign emit = s1_valid;
  assign emit_last = s1_last & ~conflict;
  assign emit_sequence = s1_sequence;

  for (genvar l = 0; l < LANES; l++) begin : g_fields
    assign emit_profile[l] = entry[l][3:0];
    assign emit_group[l] = entry[l][11:4];
    assign emit_firm[l] = entry[l][20:12];
  end

  // stage 1 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_phase <= 1'b0;
      s1_lane_valid <= '0;
    end else if (conflict) begin
      s1_phase <= 1'b1;
    end else begin
      s1_valid <= issue;
      s1_phase <= 1'b0;
      s1_lane_valid <= issue ? lane_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_last <= issue_last;
      s1_sequence <= issue_sequence;
    end
  end

  assign busy = s1_valid;

endmodule
