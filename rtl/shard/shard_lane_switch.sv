module shard_lane_switch #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][7:0]  lane_slot,
  input  logic [LANES-1:0][7:0]  lane_group,
  input  logic [LANES-1:0][3:0]  lane_profile,
  input  logic [LANES-1:0][31:0] lane_time,
  input  logic [LANES-1:0][15:0] lane_quantity,
  input  logic [LANES-1:0][30:0] lane_delta,
  input  logic [LANES-1:0][32:0] lane_class_expiry,
  input  logic [LANES-1:0][32:0] lane_group_expiry,
  input  logic [15:0][127:0]     class_limit_table,
  input  logic [15:0][127:0]     group_limit_table,

  output logic [1:0]             class_request,
  output logic [1:0]             class_lane,
  output logic [1:0][6:0]        class_address,
  output logic [1:0][127:0]      class_limits,
  output logic [1:0][31:0]       class_time,
  output logic [1:0][32:0]       class_expiry,
  output logic [1:0][15:0]       class_quantity,
  output logic [1:0][30:0]       class_delta,

  output logic [1:0]             group_request,
  output logic [1:0]             group_lane,
  output logic [1:0][6:0]        group_address,
  output logic [1:0][127:0]      group_limits,
  output logic [1:0][31:0]       group_time,
  output logic [1:0][32:0]       group_expiry,
  output logic [1:0][15:0]       group_quantity,
  output logic [1:0][30:0]       group_delta
);

  logic [1:0][LANES-1:0] class_hit;
  logic [1:0][LANES-1:0] group_hit;

  // the checks start once a reset has been seen, because gate-level runs
  // start from random states
  // verilator lint_off PROCASSINIT
  logic checks_on = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign class_hit[b][l] = lane_valid[l] & (lane_slot[l][0] == 1'(b));
      assign group_hit[b][l] = lane_valid[l] & (lane_group[l][0] == 1'(b));
    end

    assign class_request[b] = |class_hit[b];
    assign group_request[b] = |group_hit[b];

    // the front splits a fill whose parties meet on a bank, so one lane at most
    if (LANES == 2) begin : g_two
      assign class_lane[b] = class_hit[b][1];
      assign group_lane[b] = group_hit[b][1];
    end else begin : g_one
      assign class_lane[b] = 1'b0;
      assign group_lane[b] = 1'b0;
    end

    assign class_address[b] = lane_slot[class_lane[b]][7:1];
    assign group_address[b] = lane_group[group_lane[b]][7:1];
    assign class_limits[b] = class_limit_table[lane_profile[class_lane[b]]];
    assign group_limits[b] = group_limit_table[lane_profile[group_lane[b]]];
    assign class_time[b] = lane_time[class_lane[b]];
    assign class_expiry[b] = lane_class_expiry[class_lane[b]];
    assign class_quantity[b] = lane_quantity[class_lane[b]];
    assign class_delta[b] = lane_delta[class_lane[b]];
    assign group_time[b] = lane_time[group_lane[b]];
    assign group_expiry[b] = lane_group_expiry[group_lane[b]];
    assign group_quantity[b] = lane_quantity[group_lane[b]];
    assign group_delta[b] = lane_delta[group_lane[b]];

    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert ((class_hit[b] & (class_hit[b] - 1'b1)) == '0);
        assert ((group_hit[b] & (group_hit[b] - 1'b1)) == '0);
      end
    end
  end

endmodule
