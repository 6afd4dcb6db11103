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

  localparam int PROFILE_BITS = 288;

  // ingress and stage 0
  logic                                intake_stop;
  logic                                front_hold;
  logic                                issue;
  logic                                issue_last;
  logic [5:0]                          issue_sequence;
  logic [31:0]                         issue_time;
  logic [15:0]                         issue_quantity;
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0]                    lane_party;
  logic [LANES-1:0][7:0]               lane_slot;
  logic [LANES-1:0][15:0]              lane_size;
  logic [LANES-1:0][14:0]              lane_quoted_delta;
  logic [LANES-1:0]                    lane_fence;
  logic [1:0]                          table_read;
  logic [1:0][7:0]                     table_slot;
  logic [31:0]                         fill_count;
  logic                                ingress_busy;

  // stage 1
  logic                                lookup_hold;
  logic                                emit;
  logic                                emit_last;
  logic [5:0]                          emit_sequence;
  logic [LANES-1:0]                    emit_lane;
  logic [LANES-1:0][3:0]               emit_profile;
  logic [LANES-1:0][7:0]               emit_group;
  logic [LANES-1:0][8:0]               emit_firm;
  logic [LANES-1:0]                    s1_enabled;
  logic                                lookup_busy;

  // stage 2
  logic [LANES-1:0]                    s2_valid;
  logic [LANES-1:0]                    s2_party;
  logic [LANES-1:0][7:0]               s2_slot;
  logic [LANES-1:0][7:0]               s2_group;
  logic [LANES-1:0][8:0]               s2_firm;
  logic [LANES-1:0][3:0]               s2_profile;
  logic [LANES-1:0][31:0]              s2_time;
  logic [LANES-1:0][15:0]              s2_quantity;
  logic [LANES-1:0]                    s2_fence;
  logic [LANES-1:0]                    s2_enabled;
  logic [LANES-1:0]                    s2_class_tripped;
  logic [LANES-1:0]                    s2_group_tripped;
  logic [LANES-1:0][8:0]               s2_percent;
  logic [LANES-1:0][30:0]              s2_delta;
  logic [LANES-1:0][32:0]              s2_class_expiry;
  logic [LANES-1:0][32:0]              s2_group_expiry;

  // bank requests
  logic [1:0]                          class_request;
  logic [1:0]                          class_lane;
  logic [1:0][6:0]                     class_address;
  logic [1:0][127:0]                   class_limits;
  logic [1:0][31:0]                    class_time;
  logic [1:0][32:0]                    class_expiry;
  logic [1:0][15:0]                    class_quantity;
  logic [1:0][30:0]                    class_delta;
  logic [1:0]                          group_request;
  logic [1:0]                          group_lane;
  logic [1:0][6:0]                     group_address;
  logic [1:0][127:0]                   group_limits;
  logic [1:0][31:0]                    group_time;
  logic [1:0][32:0]                    group_expiry;
  logic [1:0][15:0]                    group_quantity;
  logic [1:0][30:0]                    group_delta;
  logic [1:0]                          class_exceed;
  logic [1:0]                          group_exceed;
  logic [15:0][1:0][31:0]              windows;
  logic [15:0][127:0]                  class_limit_table;
  logic [15:0][127:0]                  group_limit_table;

  // stages 3 and 4
  logic [LANES-1:0][8:0]               s3_percent;
  logic [LANES-1:0]                    counted;
  logic [LANES-1:0]                    firm_push;
  logic [LANES-1:0]                    firm_party;
  logic [LANES-1:0][91:0]              firm_update;
  logic [LANES-1:0]                    s4_valid;
  logic [LANES-1:0]                    s4_party;
  logic [LANES-1:0][7:0]               s4_slot;
  logic [LANES-1:0][7:0]               s4_group;
  logic [LANES-1:0]                    s4_class_trip;
  logic [LANES-1:0]                    s4_group_trip;
  logic [LANES-1:0][4:0]               s4_result;
  logic                                verdict_busy;

  // firm streams
  logic [1:0]                          fifo_push;
  logic [1:0][91:0]                    fifo_data;
  logic [1:0]                          fifo_above;
  logic [1:0]                          fifo_empty;

  // fence engine
  logic [255:0]                        fence;
  logic [255:0]                        group_pending;
  logic [255:0]                        class_tripped;
  logic [255:0]                        group_tripped;
  logic                                fence_busy;

  // configuration
  logic                                table_cycle;
  logic                                table_write;
  logic [7:0]                          table_cfg_slot;
  logic [31:0]                         table_wdata;
  logic [31:0]                         table_rdata;
  logic                                member_request;
  logic                                member_write;
  logic [7:0]                          member_group;
  logic [255:0]                        member_wdata;
  logic                                member_grant;
  logic                                member_rvalid;
  logic [255:0]                        member_rdata;
  logic                                class_rearm;
  logic                                group_rearm;
  logic [7:0]                          rearm_slot;
  logic [255:0]                        enable;
  logic [15:0][PROFILE_BITS-1:0]       profiles;
  logic [255:0][8:0]                   firm_slot;
  logic                                config_busy;

  // BIST
  logic                                bist_end;
  logic [17:0]                         macro_done;
  logic [17:0]                         macro_fail;
  logic [18*8-1:0]                     macro_fail_addr;

  logic                                unused_scan_in;

  assign intake_stop = bist_start | bist_run | (|fifo_above);
  assign front_hold = lookup_hold | table_cycle;

  shard_fill_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .intake_stop       (intake_stop),
    .front_hold        (front_hold),
    .fence             (fence),
    .issue             (issue),
    .issue_last        (issue_last),
    .issue_sequence    (issue_sequence),
    .issue_time        (issue_time),
    .issue_quantity    (issue_quantity),
    .lane_valid        (lane_valid),
    .lane_party        (lane_party),
    .lane_slot         (lane_slot),
    .lane_size         (lane_size),
    .lane_quoted_delta (lane_quoted_delta),
    .lane_fence        (lane_fence),
    .table_read        (table_read),
    .table_slot        (table_slot),
    .fill_count        (fill_count),
    .busy              (ingress_busy)
  );

  shard_class_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_run        (bist_run),
    .bist_done       (macro_done[13:12]),
    .bist_fail       (macro_fail[13:12]),
    .bist_fail_addr  (macro_fail_addr[8*12 +: 16]),
    .issue           (issue),
    .issue_last      (issue_last),
    .issue_sequence  (issue_sequence),
    .lane_valid      (lane_valid),
    .lane_party      (lane_party),
    .table_read      (table_read),
    .table_slot      (table_slot),
    .lane_enabled    (s1_enabled),
    .cfg_table_cycle (table_cycle),
    .cfg_table_write (table_write),
    .cfg_table_slot  (table_cfg_slot),
    .cfg_table_wdata (table_wdata),
    .cfg_table_rdata (table_rdata),
    .hold            (lookup_hold),
    .emit            (emit),
    .emit_last       (emit_last),
    .emit_sequence   (emit_sequence),
    .emit_lane       (emit_lane),
    .emit_profile    (emit_profile),
    .emit_group      (emit_group),
    .emit_firm       (emit_firm),
    .busy            (lookup_busy)
  );

  // party lanes, stages 1 to 4
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    shard_party_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .load            (issue),
      .in_valid        (lane_valid[l]),
      .in_party        (lane_party[l]),
      .in_slot         (lane_slot[l]),
      .in_size         (lane_size[l]),
      .in_quoted_delta (lane_quoted_delta[l]),
      .in_fence        (lane_fence[l]),
      .in_time         (issue_time),
      .in_quantity     (issue_quantity),
      .emit            (emit_lane[l]),
      .emit_profile    (emit_profile[l]),
      .emit_group      (emit_group[l]),
      .emit_firm       (emit_firm[l]),
      .windows         (windows),
      .fence           (fence),
      .group_pending   (group_pending),
      .class_tripped   (class_tripped),
      .group_tripped   (group_tripped),
      .enable          (enable),
      .near_valid      (s4_valid),
      .near_class_trip (s4_class_trip),
      .near_group_trip (s4_group_trip),
      .near_slot       (s4_slot),
      .near_group      (s4_group),
      .class_rearm     (class_rearm),
      .group_rearm     (group_rearm),
      .rearm_slot      (rearm_slot),
      .s1_enabled      (s1_enabled[l]),
      .s2_valid        (s2_valid[l]),
      .s2_party        (s2_party[l]),
      .s2_slot         (s2_slot[l]),
      .s2_group        (s2_group[l]),
      .s2_firm         (s2_firm[l]),
      .s2_profile      (s2_profile[l]),
      .s2_time         (s2_time[l]),
      .s2_quantity     (s2_quantity[l]),
      .s2_fence        (s2_fence[l]),
      .s2_enabled      (s2_enabled[l]),
      .s2_class_tripped (s2_class_tripped[l]),
      .s2_group_tripped (s2_group_tripped[l]),
      .s2_percent      (s2_percent[l]),
      .s2_delta        (s2_delta[l]),
      .s2_class_expiry (s2_class_expiry[l]),
      .s2_group_expiry (s2_group_expiry[l])
    );

    shard_party_result #(
      .LANES (LANES)
    ) u_result (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (s2_valid[l]),
      .in_party        (s2_party[l]),
      .in_slot         (s2_slot[l]),
      .in_group        (s2_group[l]),
      .in_firm         (s2_firm[l]),
      .in_profile      (s2_profile[l]),
      .in_time         (s2_time[l]),
      .in_quantity     (s2_quantity[l]),
      .in_delta        (s2_delta[l]),
      .in_percent      (s2_percent[l]),
      .in_fence        (s2_fence[l]),
      .in_enabled      (s2_enabled[l]),
      .in_class_tripped (s2_class_tripped[l]),
      .in_group_tripped (s2_group_tripped[l]),
      .near_valid      (s4_valid),
      .near_class_trip (s4_class_trip),
      .near_group_trip (s4_group_trip),
      .near_slot       (s4_slot),
      .near_group_slot (s4_group),
      .class_exceed    (class_exceed),
      .group_exceed    (group_exceed),
      .s3_percent      (s3_percent[l]),
      .counted         (counted[l]),
      .firm_push       (firm_push[l]),
      .firm_party      (firm_party[l]),
      .firm_update     (firm_update[l]),
      .s4_valid        (s4_valid[l]),
      .s4_party        (s4_party[l]),
      .s4_slot         (s4_slot[l]),
      .s4_group        (s4_group[l]),
      .s4_class_trip   (s4_class_trip[l]),
      .s4_group_trip   (s4_group_trip[l]),
      .s4_result       (s4_result[l])
    );
  end

  shard_lane_switch #(
    .LANES (LANES)
  ) u_switch (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (s2_valid & s2_enabled),
    .lane_slot     (s2_slot),
    .lane_group    (s2_group),
    .lane_profile  (s2_profile),
    .lane_time     (s2_time),
    .lane_quantity (s2_quantity),
    .lane_delta    (s2_delta),
    .lane_class_expiry (s2_class_expiry),
    .lane_group_expiry (s2_group_expiry),
    .class_limit_table (class_limit_table),
    .group_limit_table (group_limit_table),
    .class_request (class_request),
    .class_lane    (class_lane),
    .class_address (class_address),
    .class_limits  (class_limits),
    .class_time    (class_time),
    .class_expiry  (class_expiry),
    .class_quantity (class_quantity),
    .class_delta   (class_delta),
    .group_request (group_request),
    .group_lane    (group_lane),
    .group_address (group_address),
    .group_limits  (group_limits),
    .group_time    (group_time),
    .group_expiry  (group_expiry),
    .group_quantity (group_quantity),
    .group_delta   (group_delta)
  );

  // profile fields as the lanes and banks use them
  for (genvar p = 0; p < 16; p++) begin : g_profile
    assign windows[p][0] = profiles[p][31:0];
    assign windows[p][1] = profiles[p][191:160];
    assign class_limit_table[p] = profiles[p][159:32];
    assign group_limit_table[p] = {profiles[p][287:224], 16'b0, profiles[p][223:208], 16'b0, profiles[p][207:192]};
  end

  // counter banks, by slot bit 0
  for (genvar b = 0; b < 2; b++) begin : g_bank
    shard_counter_bank #(
      .LANES               (LANES),
      .WORDS               (4),
      .COUNT_WIDTH         (32),
      .PERCENT_WIDTH       (64),
      .VOLUME_WIDTH        (64),
      .DELTA_WIDTH         (64),
      .COUNT_LIMIT_WIDTH   (32),
      .PERCENT_LIMIT_WIDTH (32)
    ) u_class (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .bist_run         (bist_run),
      .bist_end         (bist_end),
      .bist_done        (macro_done[4*b +: 4]),
      .bist_fail        (macro_fail[4*b +: 4]),
      .bist_fail_addr   (macro_fail_addr[32*b +: 32]),
      .request          (class_request[b]),
      .request_lane     (class_lane[b]),
      .request_address  (class_address[b]),
      .request_limits   (class_limits[b]),
      .request_time     (class_time[b]),
      .request_expiry   (class_expiry[b]),
      .request_quantity (class_quantity[b]),
      .request_delta    (class_delta[b]),
      .lane_percent     (s3_percent),
      .lane_counted     (counted),
      .exceed           (class_exceed[b]),
      .rearm            (class_rearm & (rearm_slot[0] == 1'(b))),
      .rearm_address    (rearm_slot[7:1])
    );

    shard_counter_bank #(
      .LANES               (LANES),
      .WORDS               (2),
      .COUNT_WIDTH         (16),
      .PERCENT_WIDTH       (16),
      .VOLUME_WIDTH        (32),
      .DELTA_WIDTH         (32),
      .COUNT_LIMIT_WIDTH   (16),
      .PERCENT_LIMIT_WIDTH (16)
    ) u_group (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .bist_run         (bist_run),
      .bist_end         (bist_end),
      .bist_done        (macro_done[8 + 2*b +: 2]),
      .bist_fail        (macro_fail[8 + 2*b +: 2]),
      .bist_fail_addr   (macro_fail_addr[64 + 16*b +: 16]),
      .request          (group_request[b]),
      .request_lane     (group_lane[b]),
      .request_address  (group_address[b]),
      .request_limits   (group_limits[b]),
      .request_time     (group_time[b]),
      .request_expiry   (group_expiry[b]),
      .request_quantity (group_quantity[b]),
      .request_delta    (group_delta[b]),
      .lane_percent     (s3_percent),
      .lane_counted     (counted),
      .exceed           (group_exceed[b]),
      .rearm            (group_rearm & (rearm_slot[0] == 1'(b))),
      .rearm_address    (rearm_slot[7:1])
    );
  end

  // firm update FIFOs, one per party
  always_comb begin
    fifo_push = '0;
    fifo_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (firm_push[l]) begin
        fifo_push[firm_party[l]] = 1'b1;
        fifo_data[firm_party[l]] = firm_update[l];
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_fifo
    shard_firm_fifo #(
      .WIDTH         (92),
      .ADDRESS_WIDTH (4),
      .THRESHOLD     (8)
    ) u_fifo (
      .clk             (clk),
      .rst_n           (rst_n),
      .push            (fifo_push[f]),
      .push_data       (fifo_data[f]),
      .pop_valid       (firm_upd_valid[f]),
      .pop_ready       (firm_upd_ready[f]),
      .pop_data        (firm_upd_data[92*f +: 92]),
      .above_threshold (fifo_above[f]),
      .empty           (fifo_empty[f])
    );
  end

  shard_verdict #(
    .LANES (LANES)
  ) u_verdict (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_run      (bist_run),
    .emit          (emit),
    .emit_last     (emit_last),
    .emit_sequence (emit_sequence),
    .lane_valid    (s4_valid),
    .lane_party    (s4_party),
    .lane_result   (s4_result),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .busy          (verdict_busy)
  );

  shard_fence_engine #(
    .LANES (LANES)
  ) u_fence (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bist_run           (bist_run),
    .bist_end           (bist_end),
    .bist_done          (macro_done[17:14]),
    .bist_fail          (macro_fail[17:14]),
    .bist_fail_addr     (macro_fail_addr[8*14 +: 32]),
    .class_trip         (s4_class_trip),
    .class_slot         (s4_slot),
    .group_trip         (s4_group_trip),
    .group_slot         (s4_group),
    .class_rearm        (class_rearm),
    .group_rearm        (group_rearm),
    .rearm_slot         (rearm_slot),
    .firm_slot          (firm_slot),
    .cfg_member_request (member_request),
    .cfg_member_write   (member_write),
    .cfg_member_group   (member_group),
    .cfg_member_wdata   (member_wdata),
    .cfg_member_grant   (member_grant),
    .cfg_member_rvalid  (member_rvalid),
    .member_rdata       (member_rdata),
    .firm_purge_valid   (firm_purge_valid),
    .firm_purge_ready   (firm_purge_ready),
    .firm_purge_data    (firm_purge_data),
    .purge_valid        (purge_valid),
    .purge_ready        (purge_ready),
    .purge_data         (purge_data),
    .fence              (fence),
    .group_pending      (group_pending),
    .class_tripped      (class_tripped),
    .group_tripped      (group_tripped),
    .busy               (fence_busy)
  );

  shard_config #(
    .PROFILE_BITS (PROFILE_BITS)
  ) u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_run       (bist_run),
    .bist_end       (bist_end),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .cfg_rsp_error  (cfg_rsp_error),
    .table_cycle    (table_cycle),
    .table_write    (table_write),
    .table_slot     (table_cfg_slot),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata),
    .member_request (member_request),
    .member_write   (member_write),
    .member_group   (member_group),
    .member_wdata   (member_wdata),
    .member_grant   (member_grant),
    .member_rvalid  (member_rvalid),
    .member_rdata   (member_rdata),
    .class_rearm    (class_rearm),
    .group_rearm    (group_rearm),
    .rearm_slot     (rearm_slot),
    .fence          (fence),
    .class_tripped  (class_tripped),
    .group_tripped  (group_tripped),
    .fill_count     (fill_count),
    .enable         (enable),
    .profiles       (profiles),
    .firm_slot      (firm_slot),
    .busy           (config_busy)
  );

  shard_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_ready       (fill_ready),
    .cfg_req_ready    (cfg_req_ready),
    .firm_purge_valid (firm_purge_valid),
    .ingress_busy     (ingress_busy),
    .lookup_busy      (lookup_busy),
    .pipeline_busy    (verdict_busy),
    .firm_fifo_empty  (fifo_empty),
    .fence_busy       (fence_busy),
    .config_busy      (config_busy),
    .bist_idle        (bist_idle)
  );

  shard_bist_ctrl u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_run        (bist_run),
    .macro_done      (macro_done),
    .macro_fail      (macro_fail),
    .macro_fail_addr (macro_fail_addr),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_end        (bist_end),
    .bist_shift      (bist_shift),
    .bist_sdi        (bist_sdi),
    .bist_sdo        (bist_sdo)
  );

  // scan chains are stitched into the netlist after placement
  assign scan_out = 4'b0;
  assign unused_scan_in = ^scan_in;

endmodule
