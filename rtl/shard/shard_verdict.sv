module shard_verdict #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_run,

  input  logic                  emit,
  input  logic                  emit_last,
  input  logic [5:0]            emit_sequence,

  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_party,
  input  logic [LANES-1:0][4:0] lane_result,

  output logic                  verdict_valid,
  output logic [15:0]           verdict_data,
  output logic                  busy
);

  logic [2:0]      part_valid;
  logic [2:0]      part_last;
  logic [2:0][5:0] part_sequence;
  logic [1:0][4:0] result;
  logic [1:0][4:0] held;
  logic            valid_q;
  logic [15:0]     data_q;

  // part of a fill through stages 2 to 4
  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= '0;
    else
      part_valid <= {part_valid[1:0], emit};
  end

  always_ff @(posedge clk) begin
    part_last <= {part_last[1:0], emit_last};
    part_sequence <= {part_sequence[1:0], emit_sequence};
  end

  // party results at stage 4
  always_comb begin
    result = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l])
        result[lane_party[l]] = lane_result[l];
    end
  end

  // verdict register, the first half of a split fill waits for the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      held <= '0;
    end else begin
      valid_q <= part_valid[2] & part_last[2] & ~bist_run;
      if (part_valid[2])
        held <= part_last[2] ? '0 : (held | result);
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid[2] && part_last[2])
      data_q <= {part_sequence[2], held[1] | result[1], held[0] | result[0]};
  end

  // the part after a first half is the second half of its own fill; a
  // configuration access to the class table can put a bubble between them
  logic       first_pending;
  logic [5:0] first_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_pending <= 1'b0;
    else if (part_valid[2])
      first_pending <= ~part_last[2];
  end

  always_ff @(posedge clk) begin
    if (part_valid[2] && !part_last[2])
      first_sequence <= part_sequence[2];
  end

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
    if (rst_n && checks_on && part_valid[2] && first_pending)
      assert (part_last[2] && part_sequence[2] == first_sequence);
  end

  assign verdict_valid = valid_q;
  assign verdict_data = data_q;
  assign busy = (|part_valid) | valid_q;

endmodule
