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
  localparam int PADDED_WIDTH = GROUPS * GROUP_WIDTH;
  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;
  localparam logic [ADDR_WIDTH-1:0] NEXT_TO_LAST = LAST_ADDR - 1'b1;
  localparam logic [ADDR_WIDTH-1:0] ADDR_ONE = 1;

  logic                  run_request;
  logic                  start;
  logic                  running;
  logic [5:0]            element;
  logic                  phase;
  logic [ADDR_WIDTH-1:0] addr;
  logic                  at_end;

  logic                  two_ops;
  logic                  descending;
  logic [ADDR_WIDTH-1:0] addr_toggle;
  logic                  write_bit;
  logic                  expect_bit;
  logic                  step_addr;
  logic                  element_end;
  logic                  finish;
  logic [1:0]            drain;

  logic                  check_valid;
  logic                  check_expect;
  logic [ADDR_WIDTH-1:0] check_addr;
  logic [PADDED_WIDTH-1:0] difference;
  logic [GROUPS-1:0]     group_mismatch;
  logic [GROUPS-1:0]     group_fail;
  logic [ADDR_WIDTH-1:0] group_addr;
  logic                  mismatch;
  logic [ADDR_WIDTH-1:0] fail_addr;

  // run edge, registered twice so the wide mux select stays off the sequencer paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      test_active <= 1'b0;
      start <= 1'b0;
    end else begin
      run_request <= bist_run;
      test_active <= run_request;
      start <= run_request & ~test_active;
    end
  end

  // one-hot elements: 0 up w0, 1 up r0w1, 2 up r1w0, 3 down r0w1, 4 down r1w0, 5 down r0
  assign write_bit = element[1] | element[3];
  assign expect_bit = element[2] | element[4];
  assign step_addr = ~two_ops | phase;
  assign element_end = step_addr & at_end;
  assign finish = running & element_end & element[5];

  // counter as toggle masks from flops alone, so the step enable never reaches a carry chain
  assign addr_toggle[0] = 1'b1;

  for (genvar i = 1; i < ADDR_WIDTH; i++) begin : g_toggle
    assign addr_toggle[i] = &(addr[i-1:0] ^ {i{descending}});
  end

  assign test_read = running & ~element[0] & ~phase;
  assign test_write = running & (element[0] | phase);
  assign test_addr = addr;
  assign test_wdata = {DATA_WIDTH{write_bit}};

  // sequencer; two_ops, descending and at_end are registered a step ahead to keep the state loop short
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      element <= 6'b000001;
      two_ops <= 1'b0;
      descending <= 1'b0;
      phase <= 1'b0;
      addr <= '0;
      at_end <= 1'b0;
    end else if (running) begin
      if (!step_addr) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (element_end) begin
          element <= {element[4:0], 1'b0};
          two_ops <= |element[3:0];
          descending <= |element[4:2];
          addr <= (|element[4:2]) ? LAST_ADDR : '0;
          at_end <= 1'b0;
        end else begin
          addr <= addr ^ addr_toggle;
          at_end <= addr == (descending ? ADDR_ONE : NEXT_TO_LAST);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (!run_request || finish)
      running <= 1'b0;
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
  assign difference = PADDED_WIDTH'(macro_rdata ^ {DATA_WIDTH{check_expect}});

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
      drain <= {drain[0], finish & run_request};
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
