`timescale 1ns/1ps

module fourstate_tb;
  localparam int RESET_CYCLES = 16;
  localparam int READY_TIMEOUT = 64;
  localparam int VERDICT_BOUND = 8;
  localparam int PURGE_WATCH = 32;

  logic         clk;
  logic         rst_n;
  logic         aclk;
  logic         aresetn;

  logic         s0_fill_valid;
  logic         s0_fill_ready;
  logic [127:0] s0_fill_data;
  logic         s0_verdict_valid;
  logic [15:0]  s0_verdict_data;
  logic         s0_purge_valid;
  logic         s0_purge_ready;
  logic [47:0]  s0_purge_data;
  logic         s1_fill_valid;
  logic         s1_fill_ready;
  logic [127:0] s1_fill_data;
  logic         s1_verdict_valid;
  logic [15:0]  s1_verdict_data;
  logic         s1_purge_valid;
  logic         s1_purge_ready;
  logic [47:0]  s1_purge_data;
  logic         s2_fill_valid;
  logic         s2_fill_ready;
  logic [127:0] s2_fill_data;
  logic         s2_verdict_valid;
  logic [15:0]  s2_verdict_data;
  logic         s2_purge_valid;
  logic         s2_purge_ready;
  logic [47:0]  s2_purge_data;
  logic         s3_fill_valid;
  logic         s3_fill_ready;
  logic [127:0] s3_fill_data;
  logic         s3_verdict_valid;
  logic [15:0]  s3_verdict_data;
  logic         s3_purge_valid;
  logic         s3_purge_ready;
  logic [47:0]  s3_purge_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [19:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [19:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mmp_top dut (.*);

  // shard links as arrays
  logic [3:0]       fill_ready;
  logic [3:0]       verdict_valid;
  logic [3:0][15:0] verdict_data;
  logic [3:0]       purge_valid;

  assign fill_ready = {s3_fill_ready, s2_fill_ready, s1_fill_ready, s0_fill_ready};
  assign verdict_valid = {s3_verdict_valid, s2_verdict_valid, s1_verdict_valid, s0_verdict_valid};
  assign verdict_data = {s3_verdict_data, s2_verdict_data, s1_verdict_data, s0_verdict_data};
  assign purge_valid = {s3_purge_valid, s2_purge_valid, s1_purge_valid, s0_purge_valid};

  // clocks, aclk rising with every second clk edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      aclk = ~aclk;
      #0.5 clk = 1'b0;
    end
  end

  // tck at 20 ns off the clk grid, from the TAP reset on
  bit tck_run;

  initial begin
    tck = 1'b0;
    wait (tck_run);
    #3.217;
    forever begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
  end

  // control outputs
  localparam int CONTROLS = 17;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{
    "s0_fill_ready", "s1_fill_ready", "s2_fill_ready", "s3_fill_ready",
    "s0_verdict_valid", "s1_verdict_valid", "s2_verdict_valid", "s3_verdict_valid",
    "s0_purge_valid", "s1_purge_valid", "s2_purge_valid", "s3_purge_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"
  };

  assign controls = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                     purge_valid, verdict_valid, fill_ready};

  int  errors;
  int  unknown_cycles [CONTROLS + 1];
  bit  watching;
  bit  skip_reset;

  task automatic fail(input string message);
    errors++;
    $display("fourstate: %t: %s", $realtime, message);
  endtask

  // controls and tdo_en at each falling clk edge after the resets
  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (!(controls[i] === 1'b0 || controls[i] === 1'b1)) begin
          if (unknown_cycles[i] == 0)
            fail($sformatf("%s is unknown (%b) after reset", control_names[i], controls[i]));
          unknown_cycles[i]++;
        end
      end
      if (tdo_en !== 1'b0) begin
        if (unknown_cycles[CONTROLS] == 0)
          fail($sformatf("tdo_en is %b outside Shift-IR and Shift-DR, not 0", tdo_en));
        unknown_cycles[CONTROLS]++;
      end
    end
  end

  // party 0 of shard n on class slot 2n+1, no party 1
  function automatic logic [127:0] fill_for(input int shard);
    logic [127:0] data;
    data = '0;
    data[31:0] = 32'd1000 + shard;
    data[47:32] = 16'd10;
    data[48] = 1'b1;
    data[56:49] = 8'(2 * shard + 1);
    data[72:57] = 16'd100;
    data[87:73] = 15'd64;
    return data;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // stimulus
  int verdicts [4];
  bit purge_seen [4];
  int cycle;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");
    errors = 0;
    watching = 1'b0;

    tck_run = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    {s0_fill_valid, s1_fill_valid, s2_fill_valid, s3_fill_valid} = '0;
    {s0_fill_data, s1_fill_data, s2_fill_data, s3_fill_data} = '0;
    {s0_purge_ready, s1_purge_ready, s2_purge_ready, s3_purge_ready} = '1;

    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b1;

    // Bring-up as the integration notes give it: both resets together with tck stopped,
    // aresetn released first and rst_n six clk cycles later, then the TAP reset by TMS.
    rst_n = skip_reset;
    aresetn = skip_reset;
    if (skip_reset)
      $display("fourstate: +skip_reset, rst_n and aresetn stay high from the start");
    wait_cycles(RESET_CYCLES);
    @(negedge aclk);
    aresetn = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    watching = 1'b1;
    $display("fourstate: %t: aresetn released, rst_n released six clk cycles later", $realtime);

    // Five tck edges with TMS high, then Run-Test/Idle with tck running. The controller has no
    // reset, and in gates an unknown state stays unknown under TMS, so the netlist run keeps tck
    // stopped (+tck_stopped).
    if ($test$plusargs("tck_stopped")) begin
      $display("fourstate: %t: +tck_stopped, the TAP is not clocked", $realtime);
    end else begin
      tck_run = 1'b1;
      repeat (5)
        @(posedge tck);
      @(negedge tck);
      tms = 1'b0;
      @(posedge tck);
      $display("fourstate: %t: TAP reset by TMS, tck running in Run-Test/Idle", $realtime);
    end

    // every shard takes fills once the core reset has passed
    cycle = 0;
    while (fill_ready !== 4'b1111 && cycle < READY_TIMEOUT) begin
      wait_cycles(1);
      cycle++;
    end
    if (fill_ready !== 4'b1111)
      fail($sformatf("fill_ready is %b after %0d cycles", fill_ready, READY_TIMEOUT));
    else
      $display("fourstate: %t: fill_ready high on all shards %0d cycles after the TAP reset", $realtime, cycle);

    // one fill on every shard
    {s0_fill_data, s1_fill_data, s2_fill_data, s3_fill_data} = {fill_for(3), fill_for(2), fill_for(1), fill_for(0)};
    {s0_fill_valid, s1_fill_valid, s2_fill_valid, s3_fill_valid} = '1;
    @(posedge clk);
    if (fill_ready !== 4'b1111)
      fail($sformatf("fill_ready fell to %b at the fill", fill_ready));
    @(negedge clk);
    {s0_fill_valid, s1_fill_valid, s2_fill_valid, s3_fill_valid} = '0;

    // one verdict each, the slot unprotected, and no purge
    for (cycle = 1; cycle <= PURGE_WATCH; cycle++) begin
      @(negedge clk);
      for (int shard = 0; shard < 4; shard++) begin
        if (verdict_valid[shard] === 1'b1) begin
          verdicts[shard]++;
          if (cycle > VERDICT_BOUND)
            fail($sformatf("shard %0d verdict %0d cycles after the fill", shard, cycle));
          if (verdict_data[shard][9:0] !== 10'b00000_00001 || $isunknown(verdict_data[shard]))
            fail($sformatf("shard %0d verdict_data %b, party 0 should be 00001", shard, verdict_data[shard]));
        end
        if (purge_valid[shard] !== 1'b0 && !purge_seen[shard]) begin
          purge_seen[shard] = 1'b1;
          fail($sformatf("shard %0d purge_valid is %b after one unprotected fill", shard, purge_valid[shard]));
        end
      end
    end
    for (int shard = 0; shard < 4; shard++)
      if (verdicts[shard] != 1)
        fail($sformatf("shard %0d gave %0d verdicts for one fill", shard, verdicts[shard]));

    wait_cycles(2);
    if (errors == 0) begin
      $display("fourstate: done, no control output unknown after reset, one defined verdict per shard");
    end else begin
      for (int i = 0; i <= CONTROLS; i++)
        if (unknown_cycles[i] > 0)
          $display("fourstate: %s %s on %0d cycles", i < CONTROLS ? control_names[i] : "tdo_en",
                   i < CONTROLS ? "unknown" : "not 0", unknown_cycles[i]);
      $error("fourstate: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $error("fourstate: FAIL, time-out");
    $finish;
  end
endmodule
