module shard_level_update #(
  parameter int COUNT_WIDTH = 32,
  parameter int PERCENT_WIDTH = 64,
  parameter int VOLUME_WIDTH = 64,
  parameter int DELTA_WIDTH = 64,
  parameter int COUNT_LIMIT_WIDTH = 32,
  parameter int PERCENT_LIMIT_WIDTH = 32,
  parameter int ENTRY_WIDTH = 32 + COUNT_WIDTH + PERCENT_WIDTH + VOLUME_WIDTH + DELTA_WIDTH
) (
  input  logic [ENTRY_WIDTH-1:0] old_entry,
  input  logic                   fresh,
  input  logic [31:0]            fill_time,
  input  logic [8:0]             percent,
  input  logic [15:0]            quantity,
  input  logic [30:0]            delta,
  input  logic [127:0]           limits,
  output logic [ENTRY_WIDTH-1:0] new_entry,
  output logic                   exceed
);

  localparam int CW = COUNT_WIDTH;
  localparam int PW = PERCENT_WIDTH;
  localparam int VW = VOLUME_WIDTH;
  localparam int DW = DELTA_WIDTH;
  localparam int COUNT_LOW = 32;
  localparam int PERCENT_LOW = COUNT_LOW + CW;
  localparam int VOLUME_LOW = PERCENT_LOW + PW;
  localparam int DELTA_LOW = VOLUME_LOW + VW;
  localparam int PX = PW + 2;
  localparam int VX = VW + 2;
  localparam int DX = (DW > 33 ? DW : 33) + 2;

  logic [31:0]    start;

  logic [CW-1:0]  count_old;
  logic [CW-1:0]  count_limit;
  logic [CW:0]    count_sum;
  logic [CW-1:0]  count_new;
  logic           count_open;
  logic           count_over;

  logic [PW-1:0]  percent_old;
  logic [PW-1:0]  percent_limit;
  logic [PW:0]    percent_sum;
  logic [PW-1:0]  percent_new;
  logic [PX-1:0]  percent_a;
  logic [PX-1:0]  percent_b;
  logic [PX-1:0]  percent_n;
  logic [PX-1:0]  percent_total;
  logic           percent_open;
  logic           percent_over;

  logic [VW-1:0]  volume_old;
  logic [VW-1:0]  volume_limit;
  logic [VW:0]    volume_sum;
  logic [VW-1:0]  volume_new;
  logic [VX-1:0]  volume_a;
  logic [VX-1:0]  volume_b;
  logic [VX-1:0]  volume_n;
  logic [VX-1:0]  volume_total;
  logic           volume_open;
  logic           volume_over;

  logic [DW-1:0]  delta_old;
  logic [DW-1:0]  delta_add;
  logic [31:0]    delta_limit;
  logic [DW:0]    delta_sum;
  logic [DW-1:0]  delta_saturated;
  logic [DW-1:0]  delta_new;
  logic [DX-1:0]  delta_a;
  logic [DX-1:0]  delta_b;
  logic [DX-1:0]  delta_high;
  logic [DX-1:0]  delta_low;
  logic [DX-1:0]  delta_high_total;
  logic [DX-1:0]  delta_low_total;
  logic [30:0]    delta_magnitude;
  logic           delta_high_open;
  logic           delta_low_open;
  logic           delta_over;

  // a + b + c through one carry-save row, so each trip compare costs one carry chain
  function automatic logic [67:0] carry_save_sum(input logic [67:0] a, input logic [67:0] b, input logic [67:0] c);
    logic [67:0] sum;
    logic [67:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return sum + carry;
  endfunction

  if (COUNT_LIMIT_WIDTH < 32) begin : g_narrow_count_limit
    logic unused_count_limit;
    assign unused_count_limit = ^limits[31:COUNT_LIMIT_WIDTH];
  end

  if (PERCENT_LIMIT_WIDTH < 32) begin : g_narrow_percent_limit
    logic unused_percent_limit;
    assign unused_percent_limit = ^limits[63:32 + PERCENT_LIMIT_WIDTH];
  end

  assign start = old_entry[31:0];

  // count
  assign count_old = old_entry[COUNT_LOW +: CW];
  assign count_limit = CW'(limits[COUNT_LIMIT_WIDTH-1:0]);
  assign count_sum = {1'b0, count_old} + 1'b1;
  assign count_new = fresh ? CW'(1) : (count_sum[CW] ? '1 : count_sum[CW-1:0]);
  assign count_open = (COUNT_LIMIT_WIDTH < CW) | (count_limit != '1);
  assign count_over = fresh ? (count_limit == '0) : ((count_old >= count_limit) & count_open);

  // percentage
  assign percent_old = old_entry[PERCENT_LOW +: PW];
  assign percent_limit = PW'(limits[32 +: PERCENT_LIMIT_WIDTH]);
  assign percent_sum = {1'b0, percent_old} + (PW + 1)'(percent);
  assign percent_new = fresh ? PW'(percent) : (percent_sum[PW] ? '1 : percent_sum[PW-1:0]);
  assign percent_a = PX'(percent_old);
  assign percent_b = PX'(percent);
  assign percent_n = ~PX'(percent_limit);
  assign percent_total = PX'(carry_save_sum(68'(percent_a), 68'(percent_b), 68'(percent_n)));
  assign percent_open = (PERCENT_LIMIT_WIDTH < PW) | (percent_limit != '1);
  assign percent_over = fresh ? (PW'(percent) > percent_limit) : (~percent_total[PX-1] & percent_open);

  // volume
  assign volume_old = old_entry[VOLUME_LOW +: VW];
  assign volume_limit = VW'(limits[95:64]);
  assign volume_sum = {1'b0, volume_old} + (VW + 1)'(quantity);
  assign volume_new = fresh ? VW'(quantity) : (volume_sum[VW] ? '1 : volume_sum[VW-1:0]);
  assign volume_a = VX'(volume_old);
  assign volume_b = VX'(quantity);
  assign volume_n = ~VX'(volume_limit);
  assign volume_total = VX'(carry_save_sum(68'(volume_a), 68'(volume_b), 68'(volume_n)));
  assign volume_open = (VW > 32) | (volume_limit != '1);
  assign volume_over = fresh ? (VW'(quantity) > volume_limit) : (~volume_total[VX-1] & volume_open);

  // delta, signed, limit on the magnitude
  assign delta_old = old_entry[DELTA_LOW +: DW];
  assign delta_add = {{(DW - 31){delta[30]}}, delta};
  assign delta_limit = limits[127:96];
  assign delta_sum = {delta_old[DW-1], delta_old} + {delta_add[DW-1], delta_add};
  assign delta_saturated = (delta_sum[DW] == delta_sum[DW-1]) ? delta_sum[DW-1:0]
                         : {delta_sum[DW], {(DW - 1){~delta_sum[DW]}}};
  assign delta_new = fresh ? delta_add : delta_saturated;
  assign delta_a = {{(DX - DW){delta_old[DW-1]}}, delta_old};
  assign delta_b = {{(DX - 31){delta[30]}}, delta};
  assign delta_high = ~DX'(delta_limit);
  assign delta_low = DX'(delta_limit);
  assign delta_high_total = DX'(carry_save_sum(68'(delta_a), 68'(delta_b), 68'(delta_high)));
  assign delta_low_total = DX'(carry_save_sum(68'(delta_a), 68'(delta_b), 68'(delta_low)));
  assign delta_magnitude = delta[30] ? (31'd0 - delta) : delta;

  // a narrow counter pinned at its end can no longer pass a limit at or beyond that end
  if (DW > 33) begin : g_wide_delta
    assign delta_high_open = 1'b1;
    assign delta_low_open = 1'b1;
  end else begin : g_narrow_delta
    assign delta_high_open = 33'(delta_limit) < ((33'd1 << (DW - 1)) - 33'd1);
    assign delta_low_open = 33'(delta_limit) < (33'd1 << (DW - 1));
  end

  assign delta_over = fresh ? ({1'b0, delta_magnitude} > delta_limit)
                    : ((~delta_high_total[DX-1] & delta_high_open) | (delta_low_total[DX-1] & delta_low_open));

  assign new_entry = {delta_new, volume_new, percent_new, count_new, (fresh ? fill_time : start)};
  assign exceed = count_over | percent_over | volume_over | delta_over;

endmodule
