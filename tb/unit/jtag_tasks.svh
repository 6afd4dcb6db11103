  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          tdo_en;
  int            enable_errors = 0;

  // one tck period of 20 ns, tdo sampled just before the rising edge
  task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value, input logic expect_enable);
    tms = tms_value;
    tdi = tdi_value;
    #5;
    tdo_value = tdo;
    if (tdo_en !== expect_enable)
      enable_errors++;
    tck = 1'b1;
    #10;
    tck = 1'b0;
    #5;
  endtask

  task automatic jtag_reset();
    logic unused;
    for (int i = 0; i < 5; i++)
      jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
  endtask

  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, code[i], bit_out, 1'b1);
      captured[i] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
  endtask

  task automatic jtag_dr(input int length, input logic [1023:0] data_in, output logic [1023:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], bit_out, 1'b1);
      data_out[i] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
  endtask

  // exit1 to pause, hold with tdi toggling, then exit2 back to shift or on to update
  task automatic jtag_pause(input int hold, input logic update);
    logic unused;
    jtag_clock(1'b0, 1'b1, unused, 1'b0);
    for (int i = 0; i < hold; i++)
      jtag_clock(1'b0, 1'(i % 2), unused, 1'b0);
    jtag_clock(1'b1, 1'b1, unused, 1'b0);
    jtag_clock(update, 1'b1, unused, 1'b0);
  endtask

  // ir or dr scan with a pause after every segment bits and after the last
  task automatic jtag_scan_paused(input logic ir, input int length, input int segment, input int hold,
                                  input logic [1023:0] data_in, output logic [1023:0] data_out);
    logic unused;
    logic bit_out;
    logic last;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, unused, 1'b0);
    if (ir)
      jtag_clock(1'b1, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
    for (int i = 0; i < length; i++) begin
      last = (i + 1) % segment == 0 || i == length - 1;
      jtag_clock(last, data_in[i], bit_out, 1'b1);
      data_out[i] = bit_out;
      if (last)
        jtag_pause(hold, i == length - 1);
    end
    jtag_clock(1'b0, 1'b0, unused, 1'b0);
  endtask
