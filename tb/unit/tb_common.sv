module tb_common;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic d = 1'b0;
  logic q;
  logic rst_n_in = 1'b1;
  logic rst_n_out;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;

  int   errors = 0;
  int   gated_edges = 0;

  always #5 clk = ~clk;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic count_gated(input int periods, output int edges);
    int start;
    start = gated_edges;
    repeat (periods) @(negedge clk);
    edges = gated_edges - start;
  endtask

  int edges;

  initial begin
    // synchronizer: two edges of latency, synchronous clear
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(q == 1'b0, "sync cleared");
    d = 1'b1;
    @(negedge clk);
    check(q == 1'b0, "sync after one edge");
    @(negedge clk);
    check(q == 1'b1, "sync after two edges");
    rst_n = 1'b0;
    @(negedge clk);
    check(q == 1'b0, "sync clear");
    rst_n = 1'b1;

    // reset synchronizer: assert at once, release after two edges
    #2;
    rst_n_in = 1'b0;
    #1;
    check(rst_n_out == 1'b0, "reset asserted without a clock edge");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(negedge clk);
    check(rst_n_out == 1'b0, "reset held one edge");
    @(negedge clk);
    check(rst_n_out == 1'b1, "reset released after two edges");

    // clock gate
    count_gated(4, edges);
    check(edges == 0, "gate closed");
    enable = 1'b1;
    count_gated(4, edges);
    check(edges == 4, "gate open");
    @(posedge clk);
    #1;
    enable = 1'b0;
    check(gated_clk == 1'b1, "no cut while clk is high");
    @(negedge clk);
    count_gated(4, edges);
    check(edges == 0, "gate closed again");
    scan_en = 1'b1;
    count_gated(4, edges);
    check(edges == 4, "scan_en opens the gate");
    scan_en = 1'b0;

    if (errors == 0)
      $display("PASS tb_common");
    else
      $display("FAIL tb_common (%0d errors)", errors);
    $finish;
  end

endmodule
