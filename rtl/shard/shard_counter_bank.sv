module shard_counter_bank #(
  parameter int LANES = 2,
  parameter int WORDS = 4,
  parameter int COUNT_WIDTH = 32,
  parameter int PERCENT_WIDTH = 64,
  parameter int VOLUME_WIDTH = 64,
  parameter int DELTA_WIDTH = 64,
  parameter int COUNT_LIMIT_WIDTH = 32,
  parameter int PERCENT_LIMIT_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 bist_run,
  input  logic                 bist_end,
  output logic [WORDS-1:0]     bist_done,
  output logic [WORDS-1:0]     bist_fail,
  output logic [WORDS*8-1:0]   bist_fail_addr,

  input  logic                 request,
  input  logic                 request_lane,
  input  logic [6:0]           request_address,
  input  logic [127:0]         request_limits,
  input  logic [31:0]          request_time,
  input  logic [32:0]          request_expiry,
  input  logic [15:0]          request_quantity,
  input  logic [30:0]          request_delta,

  input  logic [LANES-1:0][8:0]  lane_percent,
  input  logic [LANES-1:0]       lane_counted,
  output logic                 exceed,

  input  logic                 rearm,
  input  logic [6:0]           rearm_address
);

  localparam int ENTRY_WIDTH = 64 * WORDS;

  logic                   s3_op;
  logic                   s3_lane;
  logic [6:0]             s3_address;
  logic [COUNT_LIMIT_WIDTH-1:0]   s3_count_limit;
  logic [PERCENT_LIMIT_WIDTH-1:0] s3_percent_limit;
  logic [63:0]            s3_upper_limits;
  logic [127:0]           limits;
  logic [31:0]            s3_time;
  logic [32:0]            s3_expiry;
  logic [15:0]            s3_quantity;
  logic [30:0]            s3_delta;
  logic [8:0]             percent;
  logic                   lane_count;
  logic                   near_next;
  logic                   far_next;
  logic                   near_live_next;

  logic                   near_live;
  logic [6:0]             near_address;
  logic [ENTRY_WIDTH-1:0] near_entry;
  logic [ENTRY_WIDTH-1:0] far_entry;

  logic [127:0]           entry_valid;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [ENTRY_WIDTH-1:0] old_entry;
  logic [ENTRY_WIDTH-1:0] new_entry;
  logic                   take_near;
  logic                   take_far;
  logic                   take_read;
  logic                   take_near_next;
  logic                   take_far_next;
  logic                   old_valid;
  logic                   expired;
  logic                   fresh;
  logic                   counted;

  // forward selects, settled a stage early so that the loop starts from flops
  assign near_live_next = counted & ~(rearm & (rearm_address == s3_address));
  assign near_next = request & s3_op & (request_address == s3_address);
  assign far_next = request & (request_address == near_address);
  assign take_near_next = near_next & near_live_next;
  assign take_far_next = far_next & near_live & ~(rearm & (rearm_address == near_address)) & ~take_near_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_op <= 1'b0;
      take_near <= 1'b0;
      take_far <= 1'b0;
      take_read <= 1'b1;
      old_valid <= 1'b0;
    end else begin
      s3_op <= request;
      take_near <= take_near_next;
      take_far <= take_far_next;
      take_read <= ~take_near_next & ~take_far_next;
      old_valid <= take_near_next | take_far_next
                 | (request & entry_valid[request_address] & ~(rearm & (rearm_address == request_address)));
    end
  end

  always_ff @(posedge clk) begin
    s3_lane <= request_lane;
    s3_address <= request_address;
    s3_count_limit <= request_limits[COUNT_LIMIT_WIDTH-1:0];
    s3_percent_limit <= request_limits[32 +: PERCENT_LIMIT_WIDTH];
    s3_upper_limits <= request_limits[127:64];
    s3_time <= request_time;
    s3_expiry <= request_expiry;
    s3_quantity <= request_quantity;
    s3_delta <= request_delta;
  end

  // narrow limits keep no flops for their upper bits
  assign limits = {s3_upper_limits, 32'(s3_percent_limit), 32'(s3_count_limit)};

  if (COUNT_LIMIT_WIDTH < 32) begin : g_narrow_count
    logic unused_count_limit;
    assign unused_count_limit = ^request_limits[31:COUNT_LIMIT_WIDTH];
  end

  if (PERCENT_LIMIT_WIDTH < 32) begin : g_narrow_percent
    logic unused_percent_limit;
    assign unused_percent_limit = ^request_limits[63:32 + PERCENT_LIMIT_WIDTH];
  end

  // the percentage ends its division in stage 2, so it comes from the lane in stage 3
  if (LANES == 2) begin : g_two
    assign percent = lane_percent[s3_lane];
    assign lane_count = lane_counted[s3_lane];
  end else begin : g_one
    logic unused_lane;
    assign unused_lane = s3_lane;
    assign percent = lane_percent[0];
    assign lane_count = lane_counted[0];
  end

  // window expiry, (t - start) mod 2^32 >= W against t - W from stage 2
  function automatic logic window_over(input logic [31:0] start, input logic [31:0] now, input logic [32:0] edge_time);
    logic before_now;
    logic before_edge;
    before_now = start <= now;
    before_edge = start <= edge_time[31:0];
    return edge_time[32] ? (~before_now & before_edge) : (~before_now | before_edge);
  endfunction

  // each source is compared on its own and the results are selected, so the window check
  // does not wait for the forward multiplexer.
  assign expired = (take_near & window_over(near_entry[31:0], s3_time, s3_expiry))
                 | (take_far & window_over(far_entry[31:0], s3_time, s3_expiry))
                 | (take_read & window_over(read_entry[31:0], s3_time, s3_expiry));
  assign fresh = ~old_valid | expired;

  // newest first. near is written at the end of this cycle, and far was written at the
  // edge that took the read, which returns no data for that entry.
  assign old_entry = ({ENTRY_WIDTH{take_near}} & near_entry)
                   | ({ENTRY_WIDTH{take_far}} & far_entry)
                   | ({ENTRY_WIDTH{take_read}} & read_entry);

  shard_level_update #(
    .COUNT_WIDTH         (COUNT_WIDTH),
    .PERCENT_WIDTH       (PERCENT_WIDTH),
    .VOLUME_WIDTH        (VOLUME_WIDTH),
    .DELTA_WIDTH         (DELTA_WIDTH),
    .COUNT_LIMIT_WIDTH   (COUNT_LIMIT_WIDTH),
    .PERCENT_LIMIT_WIDTH (PERCENT_LIMIT_WIDTH),
    .ENTRY_WIDTH         (ENTRY_WIDTH)
  ) u_update (
    .old_entry (old_entry),
    .fresh     (fresh),
    .fill_time (s3_time),
    .percent   (percent),
    .quantity  (s3_quantity),
    .delta     (s3_delta),
    .limits    (limits),
    .new_entry (new_entry),
    .exceed    (exceed)
  );

  assign counted = s3_op & lane_count;

  // result registers, near is written to the macros and far holds the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_live <= 1'b0;
    end else begin
      near_live <= near_live_next;
    end
  end

  // no enables, the live bits qualify these
  always_ff @(posedge clk) begin
    near_address <= s3_address;
    near_entry <= new_entry;
    far_entry <= near_entry;
  end

  // entry valid bits, where a re-arm or the end of BIST wins over a write at the same edge
  for (genvar i = 0; i < 128; i++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n || bist_end || (rearm && rearm_address == 7'(i)))
        entry_valid[i] <= 1'b0;
      else if (counted && s3_address == 7'(i))
        entry_valid[i] <= 1'b1;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    sram_1r1w_128x64 u_counter (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .ren            (request),
      .raddr          (request_address),
      .rdata          (read_entry[64*w +: 64]),
      .wen            (near_live),
      .waddr          (near_address),
      .wdata          (near_entry[64*w +: 64]),
      .bist_run       (bist_run),
      .bist_done      (bist_done[w]),
      .bist_fail      (bist_fail[w]),
      .bist_fail_addr (bist_fail_addr[8*w +: 8])
    );
  end

endmodule
