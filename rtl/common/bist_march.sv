module bist_march #(
  parameter int ADDR_WIDTH = 7,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  bist_run,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [7:0]            bist_fail_addr,

  output logic                  test_active,
  output logic                  test_read,
  output logic                  test_write,
  output logic [ADDR_WIDTH-1:0] test_addr,
  output logic [DATA_WIDTH-1:0] test_wdata,
  input  logic [DATA_WIDTH-1:0] macro_rdata
);

  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = (DATA_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                  run_seen;
  logic                  start;
  logic                  running;
  logic [2:0]            element;
  logic                  phase;
  logic [ADDR_WIDTH-1:0] addr;

  logic                  two_ops;
  logic                  descending;
  logic                  write_bit;
  logic                  expect_bit;
  logic                  step_addr;
  logic                  element_end;
  logic                  finish;
  logic [2:0]            next_element;
  logic [1:0]            drain;

  logic                  check_valid;
  logic                  check_expect;
  logic [ADDR_WIDTH-1:0] check_addr;
  logic [GROUPS*GROUP_WIDTH-1:0] difference;
  logic [GROUPS-1:0]     group_mismatch;
  logic [GROUPS-1:0]     group_fail;
  logic [ADDR_WIDTH-1:0] group_addr;
  logic                  mismatch;
  logic [ADDR_WIDTH-1:0] fail_addr;

  // run edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_seen <= 1'b0;
    else
      run_seen <= bist_run;
  end

  assign start = bist_run & ~run_seen;
  assign test_active = run_seen;

  // element decode: 0 up w0, 1 up r0w1, 2 up r1w0, 3 down r0w1, 4 down r1w0, 5 down r0
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = element >= 3'd3;
  assign write_bit = (element == 3'd1) | (element == 3'd3);
  assign expect_bit = (element == 3'd2) | (element == 3'd4);
  assign step_addr = ~two_ops | phase;
  assign element_end = step_addr & (descending ? (addr == '0) : (addr == LAST_ADDR));
  assign finish = running & element_end & (element == LAST_ELEMENT);
  assign next_element = element + 3'd1;

  assign test_read = running & (element != 3'd0) & ~phase;
  assign test_write = running & ((element == 3'd0) | phase);
  assign test_addr = addr;
  assign test_wdata = {DATA_WIDTH{write_bit}};

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= '0;
    end else if (!bist_run || finish) begin
      running <= 1'b0;
    end else if (running) begin
      if (!step_addr) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (element_end) begin
          element <= next_element;
          addr <= (next_element >= 3'd3) ? LAST_ADDR : '0;
        end else if (descending) begin
          addr <= addr - 1'b1;
        end else begin
          addr <= addr + 1'b1;
        end
      end
    end
  end

  // compare, first stage at the macro output
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid <= 1'b0;
      check_expect <= 1'b0;
      check_addr <= '0;
    end else begin
      check_valid <= test_read;
      check_expect <= expect_bit;
      check_addr <= addr;
    end
  end

  // the reduction is split in two stages so the wide macros leave a full cycle after the read data
  assign difference = GROUPS*GROUP_WIDTH'(macro_rdata ^ {DATA_WIDTH{check_expect}});

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_mismatch[g] = |difference[g*GROUP_WIDTH +: GROUP_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_fail <= '0;
      group_addr <= '0;
    end else begin
      group_fail <= check_valid ? group_mismatch : '0;
      group_addr <= check_addr;
    end
  end

  assign mismatch = |group_fail;

  // results
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      drain <= 2'b00;
    else
      drain <= {drain[0], finish & bist_run};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      fail_addr <= '0;
    end else begin
      if (drain[1])
        bist_done <= 1'b1;
      if (mismatch)
        bist_fail <= 1'b1;
      if (mismatch && !bist_fail)
        fail_addr <= group_addr;
    end
  end

  assign bist_fail_addr = 8'(fail_addr);

endmodule
