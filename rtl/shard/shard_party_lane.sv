module shard_party_lane #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  logic                    in_valid,
  input  logic                    in_party,
  input  logic [7:0]              in_slot,
  input  logic [15:0]             in_size,
  input  logic [14:0]             in_quoted_delta,
  input  logic                    in_fence,
  input  logic [31:0]             in_time,
  input  logic [15:0]             in_quantity,

  input  logic                    emit,
  input  logic [3:0]              emit_profile,
  input  logic [7:0]              emit_group,
  input  logic [8:0]              emit_firm,

  input  logic [15:0][1:0][31:0]  windows,

  input  logic [255:0]            fence,
  input  logic [255:0]            group_pending,
  input  logic [255:0]            class_tripped,
  input  logic [255:0]            group_tripped,
  input  logic [255:0]            enable,

  input  logic [LANES-1:0]        near_valid,
  input  logic [LANES-1:0]        near_class_trip,
  input  logic [LANES-1:0]        near_group_trip,
  input  logic [LANES-1:0][7:0]   near_slot,
  input  logic [LANES-1:0][7:0]   near_group,
  input  logic                    class_rearm,
  input  logic                    group_rearm,
  input  logic [7:0]              rearm_slot,

  output logic                    s1_enabled,

  output logic                    s2_valid,
  output logic                    s2_party,
  output logic [7:0]              s2_slot,
  output logic [7:0]              s2_group,
  output logic [8:0]              s2_firm,
  output logic [3:0]              s2_profile,
  output logic [31:0]             s2_time,
  output logic [15:0]             s2_quantity,
  output logic                    s2_fence,
  output logic                    s2_enabled,
  output logic                    s2_class_tripped,
  output logic                    s2_group_tripped,
  output logic [8:0]              s2_percent,
  output logic [30:0]             s2_delta,
  output logic [32:0]             s2_class_expiry,
  output logic [32:0]             s2_group_expiry
);

  // one restoring step, returns {quotient bit, remainder}
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] doubled;
    logic [15:0] difference;
    doubled = {remainder, 1'b0};
    difference = doubled[15:0] - divisor;
    if (doubled < {1'b0, divisor})
      return {1'b0, doubled[15:0]};
    else
      return {1'b1, difference};
  endfunction

  logic                    s1_valid;
  logic                    s1_party;
  logic [7:0]              s1_slot;
  logic [15:0]             s1_size;
  logic [14:0]             s1_quoted_delta;
  logic                    s1_fence;
  logic [31:0]             s1_time;
  logic [15:0]             s1_quantity;
  logic                    s1_full;
  logic [15:0]             s1_remainder;
  logic [2:0]              s1_quotient;

  logic                    s2_full;
  logic [15:0]             s2_size;
  logic [15:0]             s2_remainder;
  logic [5:0]              s2_quotient;
  logic [23:0]             s2_product_low;
  logic [22:0]             s2_product_high;
  logic                    s2_fence_q;

  logic                    s0_full;
  logic [16:0]             s0_step_a;
  logic [16:0]             s0_step_b;
  logic [16:0]             s0_step_c;
  logic [16:0]             s1_step_a;
  logic [16:0]             s1_step_b;
  logic [16:0]             s1_step_c;
  logic [16:0]             s2_step_a;
  logic                    s2_last_bit;
  logic [LANES-1:0]        near_class_hit;
  logic [LANES-1:0]        near_group_hit;
  logic [23:0]             s1_product_low;
  logic signed [22:0]      s1_product_high;
  logic signed [16:0]      quantity_signed;
  logic signed [6:0]       delta_high_signed;

  // percentage, 256 when the quantity covers the size (size zero included)
  assign s0_full = in_quantity >= in_size;
  assign s0_step_a = divide_step(in_quantity, in_size);
  assign s0_step_b = divide_step(s0_step_a[15:0], in_size);
  assign s0_step_c = divide_step(s0_step_b[15:0], in_size);
  assign s1_step_a = divide_step(s1_remainder, s1_size);
  assign s1_step_b = divide_step(s1_step_a[15:0], s1_size);
  assign s1_step_c = divide_step(s1_step_b[15:0], s1_size);
  assign s2_step_a = divide_step(s2_remainder, s2_size);
  assign s2_last_bit = {s2_step_a[15:0], 1'b0} >= {1'b0, s2_size};
  assign s2_percent = s2_full ? 9'd256 : {1'b0, s2_quotient, s2_step_a[16], s2_last_bit};

  // delta, partial products in stage 1, sum in stage 2
  assign s1_product_low = s1_quantity * s1_quoted_delta[7:0];
  assign quantity_signed = {1'b0, s1_quantity};
  assign delta_high_signed = s1_quoted_delta[14:8];
  assign s1_product_high = quantity_signed * delta_high_signed;
  assign s2_delta = {7'b0, s2_product_low} + {s2_product_high, 8'b0};

  // window edges, t - W with the borrow kept
  assign s2_class_expiry = {1'b0, s2_time} - {1'b0, windows[s2_profile][0]};
  assign s2_group_expiry = {1'b0, s2_time} - {1'b0, windows[s2_profile][1]};

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fence <= 1'b0;
    end else if (load) begin
      s1_valid <= in_valid;
      s1_fence <= in_fence;
    end else begin
      s1_fence <= s1_fence | fence[s1_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (load && in_valid) begin
      s1_party <= in_party;
      s1_slot <= in_slot;
      s1_size <= in_size;
      s1_quoted_delta <= in_quoted_delta;
      s1_time <= in_time;
      s1_quantity <= in_quantity;
      s1_full <= s0_full;
      s1_remainder <= s0_step_c[15:0];
      s1_quotient <= {s0_step_a[16], s0_step_b[16], s0_step_c[16]};
    end
  end

  // the lookup's group-conflict check takes the same enable bit that stage 2 registers
  assign s1_enabled = enable[s1_slot];

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fence_q <= 1'b0;
      s2_enabled <= 1'b0;
    end else begin
      s2_valid <= emit & s1_valid;
      s2_fence_q <= s1_fence | fence[s1_slot];
      s2_enabled <= s1_enabled;
    end
  end

  // nothing behind stage 1 stalls, so stage 2 loads every cycle
  always_ff @(posedge clk) begin
    s2_party <= s1_party;
    s2_slot <= s1_slot;
    s2_group <= emit_group;
    s2_firm <= emit_firm;
    s2_profile <= emit_profile;
    s2_time <= s1_time;
    s2_quantity <= s1_quantity;
    s2_full <= s1_full;
    s2_size <= s1_size;
    s2_remainder <= s1_step_c[15:0];
    s2_quotient <= {s1_quotient, s1_step_a[16], s1_step_b[16], s1_step_c[16]};
    s2_product_low <= s1_product_low;
    s2_product_high <= s1_product_high;
  end

  // state as it will stand in stage 3, with the trips of stage 4 that land at this edge, so
  // stage 3 only compares with the next stage 4. fence bits from a membership read are not
  // looked for here, because a member of its tripped group is covered by the pending bit up
  // to that edge and the fence of a firm purge may start late.
  for (genvar l = 0; l < LANES; l++) begin : g_near
    assign near_class_hit[l] = near_valid[l] & near_class_trip[l] & (near_slot[l] == s2_slot);
    assign near_group_hit[l] = near_valid[l] & near_group_trip[l] & (near_group[l] == s2_group);
  end

  assign s2_fence = s2_fence_q | fence[s2_slot] | (|near_class_hit) | group_pending[s2_group] | (|near_group_hit);
  assign s2_class_tripped = (class_tripped[s2_slot] | (|near_class_hit)) & ~(class_rearm & (rearm_slot == s2_slot));
  assign s2_group_tripped = (group_tripped[s2_group] | (|near_group_hit)) & ~(group_rearm & (rearm_slot == s2_group));

endmodule
