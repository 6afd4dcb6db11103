module mmp_tap (
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         rst_n,

  output logic         test_mode,
  output logic         bist_start_bit,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [755:0] bist_results
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b1000;
  localparam logic [3:0] SCAN = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D4D_0001;
  localparam int DR_BITS = 758;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]           state;
  logic [3:0]           next_state;
  logic [3:0]           ir_shift;
  logic [3:0]           ir;
  logic [DR_BITS-1:0]   dr;
  logic [DR_BITS-1:0]   dr_shifted;
  logic                 done_tck;
  logic [1:0]           done_hold;
  logic                 done_captured;
  logic                 test_mode_q;
  logic                 test_logic_reset_seen;
  logic                 update_dr;
  logic                 tdo_q;
  logic                 tdo_en_q;

  // tap controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck) begin
    if (next_state == TEST_LOGIC_RESET)
      ir <= IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // done crosses from clk, results and fail are static by the time it arrives
  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_tck)
  );

  // the controller, instruction and shift register have no reset, so a tms walk after power-up
  // or rst_n may pass update-dr with any instruction selected. update-dr sets the test
  // controls only once the controller has been in test-logic-reset since rst_n.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      test_logic_reset_seen <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      test_logic_reset_seen <= 1'b1;
  end

  assign update_dr = (state == UPDATE_DR) && test_logic_reset_seen;

  // a rising start bit or rst_n clears done in the clk domain within a few clk cycles, but the
  // synchronizer still shows the old done for two tck edges. captures in that time take done
  // as 0, so a done of 1 always belongs to the run that the start bit started.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      done_hold <= 2'b11;
    else if (update_dr && ir == BIST && dr[0] && !bist_start_bit)
      done_hold <= 2'b11;
    else
      done_hold <= {1'b0, done_hold[1]};
  end

  assign done_captured = done_tck & ~done_hold[0];

  // data registers share one shift path, tdi enters at the selected length
  always_comb begin
    dr_shifted = {tdi, dr[DR_BITS-1:1]};
    if (ir == IDCODE)
      dr_shifted[31] = tdi;
    else if (ir != BIST)
      dr_shifted[0] = tdi;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE:  dr <= {{(DR_BITS-32){1'b0}}, IDCODE_VALUE};
        BIST:    dr <= {bist_results, bist_fail, done_captured};
        SCAN:    dr <= {{(DR_BITS-1){1'b0}}, test_mode_q};
        default: dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // test controls clear on the raw reset so the core runs with tck stopped
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      test_mode_q <= 1'b0;
    else if (next_state == TEST_LOGIC_RESET)
      test_mode_q <= 1'b0;
    else if (update_dr && ir == SCAN)
      test_mode_q <= dr[0];
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      bist_start_bit <= 1'b0;
    else if (next_state == TEST_LOGIC_RESET)
      bist_start_bit <= 1'b0;
    else if (update_dr && ir == BIST)
      bist_start_bit <= dr[0];
  end

  BUFx2_ASAP7_75t_R u_test_mode_buf (
    .A (test_mode_q),
    .Y (test_mode)
  );

  // tdo
  always_ff @(negedge tck) begin
    tdo_q <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
  end

  // the output enable also clears on the raw reset, so the pad stays off with tck stopped
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      tdo_en_q <= 1'b0;
    else
      tdo_en_q <= (state == SHIFT_IR) || (state == SHIFT_DR);
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
