module shard_party_result #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_party,
  input  logic [7:0]             in_slot,
  input  logic [7:0]             in_group,
  input  logic [8:0]             in_firm,
  input  logic [3:0]             in_profile,
  input  logic [31:0]            in_time,
  input  logic [15:0]            in_quantity,
  input  logic [30:0]            in_delta,
  input  logic [8:0]             in_percent,
  input  logic                   in_fence,
  input  logic                   in_enabled,
  input  logic                   in_class_tripped,
  input  logic                   in_group_tripped,

  input  logic [LANES-1:0]       near_valid,
  input  logic [LANES-1:0]       near_class_trip,
  input  logic [LANES-1:0]       near_group_trip,
  input  logic [LANES-1:0][7:0]  near_slot,
  input  logic [LANES-1:0][7:0]  near_group_slot,

  input  logic [1:0]             class_exceed,
  input  logic [1:0]             group_exceed,

  output logic [8:0]             s3_percent,

  output logic                   counted,
  output logic                   firm_push,
  output logic                   firm_party,
  output logic [91:0]            firm_update,

  output logic                   s4_valid,
  output logic                   s4_party,
  output logic [7:0]             s4_slot,
  output logic [7:0]             s4_group,
  output logic                   s4_class_trip,
  output logic                   s4_group_trip,
  output logic [4:0]             s4_result
);

  logic             s3_valid;
  logic             s3_party;
  logic [7:0]       s3_slot;
  logic [7:0]       s3_group;
  logic [8:0]       s3_firm;
  logic [3:0]       s3_profile;
  logic [31:0]      s3_time;
  logic [15:0]      s3_quantity;
  logic [30:0]      s3_delta;
  logic             s3_fence;
  logic             s3_enabled;
  logic             s3_class_tripped;
  logic             s3_group_tripped;

  logic [LANES-1:0] near_class;
  logic [LANES-1:0] near_group;
  logic             fenced;
  logic             class_is_tripped;
  logic             group_is_tripped;
  logic             class_trip;
  logic             group_trip;
  logic             unarmed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s3_party <= in_party;
    s3_slot <= in_slot;
    s3_group <= in_group;
    s3_firm <= in_firm;
    s3_profile <= in_profile;
    s3_time <= in_time;
    s3_quantity <= in_quantity;
    s3_delta <= in_delta;
    s3_percent <= in_percent;
    s3_fence <= in_fence;
    s3_enabled <= in_enabled;
    s3_class_tripped <= in_class_tripped;
    s3_group_tripped <= in_group_tripped;
  end

  // trips reach the fence, pending and tripped flops at the end of stage 4, so the stage
  // ahead is compared here. party 0 of a split fill is in that stage when party 1 is here.
  for (genvar l = 0; l < LANES; l++) begin : g_near
    assign near_class[l] = near_valid[l] & near_class_trip[l] & (near_slot[l] == s3_slot);
    assign near_group[l] = near_valid[l] & near_group_trip[l] & (near_group_slot[l] == s3_group);
  end

  assign fenced = s3_fence | (|near_class) | (|near_group);
  assign class_is_tripped = s3_class_tripped | (|near_class);
  assign group_is_tripped = s3_group_tripped | (|near_group);

  // fence decision and trips
  assign counted = s3_valid & s3_enabled & ~fenced;
  assign class_trip = counted & class_exceed[s3_slot[0]] & ~class_is_tripped;
  assign group_trip = counted & group_exceed[s3_group[0]] & ~group_is_tripped;
  assign unarmed = counted & (class_is_tripped | group_is_tripped);

  assign firm_push = counted;
  assign firm_party = s3_party;
  assign firm_update = {s3_delta, s3_quantity, s3_time, s3_profile, s3_firm};

  // stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_class_trip <= 1'b0;
      s4_group_trip <= 1'b0;
      s4_result <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_class_trip <= class_trip;
      s4_group_trip <= group_trip;
      s4_result <= s3_valid ? {unarmed, class_trip | group_trip, s3_enabled & fenced, s3_enabled, 1'b1} : 5'b0;
    end
  end

  always_ff @(posedge clk) begin
    s4_party <= s3_party;
    s4_slot <= s3_slot;
    s4_group <= s3_group;
  end

endmodule
