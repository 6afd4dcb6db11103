module shard_rearm_bench #(
  parameter int LANES = 2
) (
  input  logic clk,
  output bit   finished,
  output int   errors
);

  localparam logic [4:0] COUNTED = 5'b00011;
  localparam logic [4:0] TRIPPED = 5'b01011;
  localparam logic [4:0] UNARMED = 5'b10011;

  logic          rst_n = 1'b0;
  logic          fill_valid = 1'b0;
  logic          fill_ready;
  logic [127:0]  fill_data = '0;
  logic          verdict_valid;
  logic [15:0]   verdict_data;
  logic          purge_valid;
  logic          purge_ready = 1'b0;
  logic [47:0]   purge_data;
  logic [1:0]    firm_upd_valid;
  logic [183:0]  firm_upd_data;
  logic          firm_purge_ready;
  logic          cfg_req_valid = 1'b0;
  logic          cfg_req_ready;
  logic          cfg_req_write = 1'b0;
  logic [15:0]   cfg_req_addr = '0;
  logic [31:0]   cfg_req_wdata = '0;
  logic          cfg_rsp_valid;
  logic [31:0]   cfg_rsp_rdata;
  logic          cfg_rsp_error;
  logic          bist_idle;
  logic          bist_done;
  logic          bist_fail;
  logic          bist_sdo;
  logic [3:0]    scan_out;

  mmp_shard #(.LANES(LANES)) u_shard (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data),
    .purge_valid      (purge_valid),
    .purge_ready      (purge_ready),
    .purge_data       (purge_data),
    .firm_upd_valid   (firm_upd_valid),
    .firm_upd_ready   (2'b11),
    .firm_upd_data    (firm_upd_data),
    .firm_purge_valid (1'b0),
    .firm_purge_ready (firm_purge_ready),
    .firm_purge_data  (75'd0),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .cfg_rsp_error    (cfg_rsp_error),
    .bist_start       (1'b0),
    .bist_idle        (bist_idle),
    .bist_run         (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_shift       (1'b0),
    .bist_sdi         (1'b0),
    .bist_sdo         (bist_sdo),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // edges are numbered from the first, and stimulus changes on falling edges
  longint cyc = 0;

  always @(posedge clk)
    cyc <= cyc + 1;

  // verdicts and purges as the ports show them
  logic [15:0] verdicts[$];
  logic [47:0] purges_shown[$];
  logic [47:0] purges_taken[$];
  bit          purge_held;

  always @(posedge clk) begin
    if (rst_n && verdict_valid)
      verdicts.push_back(verdict_data);
    if (rst_n && purge_valid && !purge_held)
      purges_shown.push_back(purge_data);
    purge_held = rst_n && purge_valid && !purge_ready;
    if (rst_n && purge_valid && purge_ready)
      purges_taken.push_back(purge_data);
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 40)
        $display("FAIL LANES=%0d %s at %0t", LANES, what, $time);
    end
  endtask

  task automatic wait_edge(input longint edge_number);
    while (cyc < edge_number - 1)
      @(negedge clk);
  endtask

  // a request offered so that it is accepted at edge_number, or as soon after as the shard is ready
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output longint accepted, input longint edge_number = 0);
    int n;
    wait_edge(edge_number);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_addr = addr;
    cfg_req_wdata = wdata;
    do
      @(posedge clk);
    while (!cfg_req_ready);
    accepted = cyc;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    n = 0;
    while (!cfg_rsp_valid && n < 100) begin
      @(posedge clk);
      n++;
    end
    check(cfg_rsp_valid && !cfg_rsp_error, $sformatf("response to the access of %h", addr));
    rdata = cfg_rsp_rdata;
    @(negedge clk);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    longint accepted;
    cfg_access(1'b1, addr, wdata, unused, accepted);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] rdata);
    longint accepted;
    cfg_access(1'b0, addr, 32'd0, rdata, accepted);
  endtask

  task automatic send_fill(input logic [127:0] data, output longint accepted, input longint edge_number = 0);
    wait_edge(edge_number);
    fill_data = data;
    fill_valid = 1'b1;
    do
      @(posedge clk);
    while (!fill_ready);
    accepted = cyc;
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  // party 0 alone on a slot
  logic [31:0] stamp;

  function automatic logic [127:0] slot_fill(input int slot);
    stamp++;
    return {40'd0, 15'd0, 16'd100, 8'(slot), 1'b1, 16'd10, stamp};
  endfunction

  function automatic logic [4:0] party0_result(input int index);
    logic [15:0] verdict;
    verdict = verdicts[index];
    return verdict[4:0];
  endfunction

  task automatic wait_verdicts(input int count);
    int n;
    n = 0;
    while (verdicts.size() < count && n < 100) begin
      @(negedge clk);
      n++;
    end
    check(verdicts.size() == count, $sformatf("%0d verdicts, %0d expected", verdicts.size(), count));
  endtask

  // Slots 2 and 3 form group 1 on profile 0. A class count limit of 1 (or a group count limit
  // of 1) trips on the second fill of slot 2. Fill A counts, B trips, C follows at the next edge,
  // and the re-arm is accepted at cfg_req offset edges after B.
  task automatic trial(input bit group, input int offset);
    logic [31:0] value;
    longint a_at;
    longint b_at;
    longint c_at;
    longint rearm_at;
    logic [4:0] b;
    logic [4:0] c;
    logic [4:0] d;
    bit trip_first;
    logic [1:0] level;
    logic [47:0] purge;
    string name;
    name = $sformatf("%s re-arm at offset %0d", group ? "group" : "class", offset);

    @(negedge clk);
    rst_n = 1'b0;
    purge_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!cfg_req_ready)
      @(negedge clk);

    // configuration
    cfg_write(16'h0008, {11'd0, 9'd10, 8'd1, 4'd0});
    cfg_write(16'h000C, {11'd0, 9'd11, 8'd1, 4'd0});
    cfg_write(16'h2020, 32'h0000_000C);
    for (int w = 1; w < 8; w++)
      cfg_write(16'h2020 + 16'(4 * w), 32'd0);
    for (int k = 0; k < 5; k++) begin
      cfg_write(16'h0800 + 16'(4 * k), (k == 1 && !group) ? 32'd1 : 32'hFFFF_FFFF);
      cfg_write(16'h0820 + 16'(4 * k), (k == 1 && group) ? 32'd1 : 32'hFFFF_FFFF);
    end
    cfg_write(16'h0400, 32'h0000_000C);

    // A, then B and C against the re-arm
    verdicts.delete();
    purges_shown.delete();
    purges_taken.delete();
    send_fill(slot_fill(2), a_at);
    wait_verdicts(1);
    b_at = cyc + 4;
    fork
      begin
        send_fill(slot_fill(2), b_at, b_at);
        send_fill(slot_fill(2), c_at, b_at + 1);
      end
      cfg_access(1'b1, group ? 16'h1004 : 16'h1000, group ? 32'd1 : 32'd2, value, rearm_at, b_at + offset);
    join
    check(c_at == b_at + 1 && rearm_at == b_at + offset, $sformatf("%s: B at %0d, C at %0d, re-arm at %0d", name, b_at, c_at, rearm_at));
    wait_verdicts(3);
    repeat (20) @(negedge clk);

    b = party0_result(1);
    c = party0_result(2);
    trip_first = b[3];
    level = group ? 2'd2 : 2'd1;
    $display("LANES=%0d %s: B %b C %b, purges shown %0d", LANES, name, b, c, purges_shown.size());
    check(party0_result(0) == COUNTED, $sformatf("%s: A answered %b", name, party0_result(0)));
    if (trip_first) begin
      check(b == TRIPPED, $sformatf("%s: B answered %b", name, b));
      check(c[2] && !c[3] && !c[4], $sformatf("%s: B tripped and C answered %b, not fenced", name, c));
    end else begin
      check(b == COUNTED, $sformatf("%s: B answered %b, neither tripped nor counted", name, b));
      check(c == TRIPPED, $sformatf("%s: the re-arm came before B and C answered %b", name, c));
    end
    check(purges_shown.size() == 1, $sformatf("%s: %0d purges presented while held", name, purges_shown.size()));
    if (purges_shown.size() != 0) begin
      purge = purges_shown[0];
      check((purge[7:0] == 8'd2 || purge[7:0] == 8'd3) && purge[18:17] == level, $sformatf("%s: purge %h presented", name, purge));
    end
    cfg_read(16'h1100, value);
    check(value == (group ? 32'h0000_000C : 32'h0000_0004), $sformatf("%s: fence bitmap %h with the purges held", name, value));

    // purges taken, then the flag and the counter that the re-arm left
    @(negedge clk);
    purge_ready = 1'b1;
    repeat (20) @(negedge clk);
    check(purges_taken.size() == (group ? 2 : 1), $sformatf("%s: %0d purges accepted", name, purges_taken.size()));
    cfg_read(16'h1100, value);
    check(value == 32'd0, $sformatf("%s: fence bitmap %h after the acknowledge", name, value));
    cfg_read(group ? 16'h1140 : 16'h1120, value);
    check(value == (trip_first ? 32'd0 : (group ? 32'h0000_0002 : 32'h0000_0004)),
          $sformatf("%s: tripped flags %h", name, value));
    send_fill(slot_fill(2), a_at);
    wait_verdicts(4);
    d = party0_result(3);
    check(d == (trip_first ? COUNTED : UNARMED), $sformatf("%s: the fill after the acknowledge answered %b", name, d));
  endtask

  initial begin
    errors = 0;
    finished = 0;
    stamp = 32'h100;
    for (int group = 0; group < 2; group++)
      for (int offset = 0; offset <= 6; offset++)
        trial(group, offset);
    finished = 1;
  end

endmodule

module tb_shard_rearm;

  logic clk = 1'b0;
  bit   finished[2];
  int   errors[2];

  always #5 clk = ~clk;

  shard_rearm_bench #(.LANES(1)) u_one (.clk(clk), .finished(finished[0]), .errors(errors[0]));
  shard_rearm_bench #(.LANES(2)) u_two (.clk(clk), .finished(finished[1]), .errors(errors[1]));

  initial begin
    wait (finished[0] && finished[1]);
    if (errors[0] + errors[1] == 0)
      $display("PASS tb_shard_rearm");
    else
      $display("FAIL tb_shard_rearm (%0d errors with LANES=1, %0d with LANES=2)", errors[0], errors[1]);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_shard_rearm (time-out)");
    $finish;
  end

endmodule
