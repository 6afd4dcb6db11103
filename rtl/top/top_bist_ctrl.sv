module top_bist_ctrl (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           start_tck,
  output logic           bist_start,
  input  logic [3:0]     shard_idle,
  input  logic           top_idle,
  output logic           bist_run,

  input  logic [3:0]     shard_done,
  input  logic [3:0]     shard_fail,
  input  logic [11:0]    macro_done,
  input  logic [11:0]    macro_fail,
  input  logic [12*8-1:0] macro_fail_addr,

  output logic           bist_shift,
  output logic           bist_sdi,
  input  logic           bist_sdo,

  output logic           bist_end,
  output logic           done,
  output logic           fail,
  output logic [755:0]   results
);

  localparam int TOP_MACROS = 12;
  localparam int TOP_BITS = 9 * TOP_MACROS;
  localparam int CHAIN_BITS = 4 * 162;
  localparam logic [9:0] LAST_SHIFT = 10'(CHAIN_BITS - 1);

  typedef enum logic [1:0] {
    WAIT,
    RUN,
    SHIFT,
    FINISH
  } state_t;

  logic                  start_sync;
  logic [1:0]            settle;
  logic                  settled;
  state_t                state;
  logic [2:0]            run_delay;
  logic                  collars_done;
  logic [9:0]            shift_count;
  logic [TOP_BITS-1:0]   top_result;
  logic [TOP_BITS-1:0]   top_results;
  logic [CHAIN_BITS-1:0] chain_results;

  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tck),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= start_sync;
  end

  // a fill can still be taken in the cycle the shards see bist_start, so idle is trusted from the fourth cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_start)
      settle <= 2'd0;
    else if (!settled)
      settle <= settle + 2'd1;
  end

  assign settled = settle == 2'd3;

  // collar done flags are stale until bist_run has been seen at three edges in a row
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_delay <= 3'b000;
    else
      run_delay <= {run_delay[1:0], bist_run};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      collars_done <= 1'b0;
    else
      collars_done <= bist_run & (&run_delay) & (&shard_done) & (&macro_done);
  end

  for (genvar j = 0; j < TOP_MACROS; j++) begin : g_result
    assign top_result[9*j +: 9] = {macro_fail[j], macro_fail_addr[8*j +: 8]};
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_start) begin
      state <= WAIT;
      bist_run <= 1'b0;
      bist_shift <= 1'b0;
      shift_count <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (settled && (&shard_idle) && top_idle) begin
            state <= RUN;
            bist_run <= 1'b1;
          end
        end
        RUN: begin
          if (collars_done) begin
            state <= SHIFT;
            bist_shift <= 1'b1;
            shift_count <= '0;
          end
        end
        SHIFT: begin
          shift_count <= shift_count + 10'd1;
          if (shift_count == LAST_SHIFT) begin
            state <= FINISH;
            bist_shift <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // results, the first chain bit out of shard 0 lands in the lowest position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_results <= '0;
      chain_results <= '0;
    end else begin
      if (state == RUN && collars_done)
        top_results <= top_result;
      if (bist_shift)
        chain_results <= {bist_sdo, chain_results[CHAIN_BITS-1:1]};
    end
  end

  assign results = {chain_results, top_results};
  assign bist_sdi = 1'b0;

  // status, cleared when a new start is seen
  always_ff @(posedge clk) begin
    if (!rst_n || (start_sync && !bist_start)) begin
      done <= 1'b0;
      fail <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_end <= 1'b0;
      if (state == SHIFT && shift_count == LAST_SHIFT && bist_start) begin
        done <= 1'b1;
        fail <= (|shard_fail) | (|macro_fail);
        bist_end <= 1'b1;
      end
    end
  end

endmodule
