module firm_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              in_valid,
  input  logic [70:0]       in_data,

  input  logic [15:0][15:0] profile_window,
  input  logic [15:0][19:0] profile_volume_limit,
  input  logic [15:0][19:0] profile_delta_limit,

  input  logic              rearm_valid,
  input  logic [5:0]        rearm_address,
  input  logic              bist_end,

  output logic              trip_valid,
  output logic [5:0]        trip_address,
  output logic [63:0]       tripped,
  output logic              busy,

  input  logic              bist_run,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [7:0]        bist_fail_address
);

  function automatic logic [19:0] saturate_delta(input logic [22:0] value);
    if (value[22:19] == '0 || value[22:19] == '1) begin
      return value[19:0];
    end else if (value[22]) begin
      return 20'h80000;
    end else begin
      return 20'h7FFFF;
    end
  endfunction

  // stage a: counter read
  logic        a_valid;
  logic [5:0]  a_address;
  logic [3:0]  a_profile;
  logic [23:0] a_time;
  logic [15:0] a_quantity;
  logic [20:0] a_delta;

  // stage b: update
  logic        b_valid;
  logic [5:0]  b_address;
  logic [3:0]  b_profile;
  logic [23:0] b_time;
  logic [15:0] b_quantity;
  logic [20:0] b_delta;
  logic [15:0] b_window;
  logic        b_forward;
  logic        b_forward_c;

  // stage c: result and write
  logic        c_valid;
  logic [5:0]  c_address;
  logic [63:0] c_entry;
  logic [19:0] c_volume_limit;
  logic [19:0] c_delta_limit;

  // stage d: result written in the cycle of the next read, and trip
  logic        d_valid;
  logic [5:0]  d_address;
  logic [63:0] d_entry;
  logic        d_over;

  logic [63:0] entry_valid;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  assign busy = a_valid | b_valid | c_valid | d_valid;

  always_ff @(posedge clk) begin
    a_address <= in_data[5:0];
    a_profile <= in_data[9:6];
    a_time <= in_data[33:10];
    a_quantity <= in_data[49:34];
    a_delta <= in_data[70:50];
  end

  always_ff @(posedge clk) begin
    b_address <= a_address;
    b_profile <= a_profile;
    b_time <= a_time;
    b_quantity <= a_quantity;
    b_delta <= a_delta;
    b_window <= profile_window[a_profile];
    b_forward <= a_valid && ((b_valid && b_address == a_address) || (c_valid && c_address == a_address));
    b_forward_c <= b_valid && (b_address == a_address);
  end

  sram_1r1w_64x64 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ren           (a_valid),
    .raddr         (a_address),
    .rdata         (read_data),
    .wen           (c_valid),
    .waddr         (c_address),
    .wdata         (c_entry),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_addr(bist_fail_address)
  );

  // the macro returns X for an entry written in the cycle of its read
  // the checks start once a reset has been seen, because gate-level runs
  // start from random states
  // verilator lint_off PROCASSINIT
  logic checks_on = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && b_valid) begin
      forwarded_c: assert (!(c_valid && b_address == c_address) || (b_forward && b_forward_c));
      forwarded_d: assert (!(d_valid && b_address == d_address) || b_forward);
    end
  end

  // the window is taken from the time while the macro is read, so the late
  // start value meets only two comparators
  logic [24:0] b_time_less_window;

  assign b_time_less_window = {1'b0, b_time} - 25'(b_window);

  // read-modify-write, newest result first
  logic [63:0] forward_entry;
  logic [63:0] old_entry;
  logic [23:0] old_start;
  logic [19:0] old_volume;
  logic [19:0] old_delta;
  logic        start_not_after_time;
  logic        start_within_window;
  logic        expired;
  logic [20:0] volume_sum;
  logic [19:0] volume_next;
  logic [19:0] delta_next;
  logic [63:0] entry_next;

  always_comb begin
    forward_entry = b_forward_c ? c_entry : d_entry;
    old_entry = b_forward ? forward_entry : read_data;
    old_start = old_entry[23:0];
    old_volume = old_entry[43:24];
    old_delta = old_entry[63:44];

    // (time - start) mod 2^24 >= window
    start_not_after_time = (old_start <= b_time);
    start_within_window = (old_start <= b_time_less_window[23:0]);
    if (start_not_after_time) begin
      expired = !b_time_less_window[24] && start_within_window;
    end else begin
      expired = !b_time_less_window[24] || start_within_window;
    end
    if (!entry_valid[b_address]) begin
      expired = 1'b1;
    end

    volume_sum = {1'b0, old_volume} + 21'(b_quantity);
    volume_next = volume_sum[20] ? 20'hFFFFF : volume_sum[19:0];
    delta_next = saturate_delta({{3{old_delta[19]}}, old_delta} + {{2{b_delta[20]}}, b_delta});

    if (expired) begin
      entry_next = {saturate_delta({{2{b_delta[20]}}, b_delta}), 4'd0, b_quantity, b_time};
    end else begin
      entry_next = {delta_next, volume_next, old_start};
    end
  end

  // limit compare
  logic [19:0] c_volume;
  logic [19:0] c_delta;
  logic [19:0] c_delta_magnitude;

  assign c_volume = c_entry[43:24];
  assign c_delta = c_entry[63:44];
  assign c_delta_magnitude = c_delta[19] ? (~c_delta + 20'd1) : c_delta;

  always_ff @(posedge clk) begin
    c_address <= b_address;
    c_entry <= entry_next;
    c_volume_limit <= profile_volume_limit[b_profile];
    c_delta_limit <= profile_delta_limit[b_profile];
    d_address <= c_address;
    d_entry <= c_entry;
    d_over <= (c_volume > c_volume_limit) || (c_delta_magnitude > c_delta_limit);
  end

  // a re-arm discards the updates of its entry that read before it, so they
  // cannot trip from the old counts after the flag is cleared
  logic c_discarded;
  logic d_discarded;

  always_ff @(posedge clk) begin
    c_discarded <= rearm_valid && (rearm_address == b_address);
    d_discarded <= c_discarded || (rearm_valid && (rearm_address == c_address));
  end

  // the trip is decided one stage after the compare; updates of one firm
  // still reach it in order, so each sees the flag set by the one before
  assign trip_valid = d_valid && d_over && !d_discarded && !tripped[d_address];
  assign trip_address = d_address;

  // a re-arm wins over an update or trip at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      entry_valid <= '0;
      tripped <= '0;
    end else begin
      if (b_valid) begin
        entry_valid[b_address] <= 1'b1;
      end
      if (trip_valid) begin
        tripped[d_address] <= 1'b1;
      end
      if (rearm_valid) begin
        entry_valid[rearm_address] <= 1'b0;
        tripped[rearm_address] <= 1'b0;
      end
    end
  end

endmodule
