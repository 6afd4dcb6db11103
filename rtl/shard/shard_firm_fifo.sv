module shard_firm_fifo #(
  parameter int WIDTH = 92,
  parameter int ADDRESS_WIDTH = 4,
  parameter int THRESHOLD = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data,

  output logic             above_threshold,
  output logic             empty
);

  localparam int AW = ADDRESS_WIDTH;
  localparam int DEPTH = 1 << AW;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [AW-1:0]               write_pointer;
  logic [AW-1:0]               read_pointer;
  logic [AW:0]                 stored;
  logic [AW:0]                 stored_next;
  logic                        head_free;
  logic                        refill;
  logic                        bypass;
  logic                        store;
  logic                        head_valid_next;

  // head register on the port, refilled from storage
  assign head_free = ~pop_valid | pop_ready;
  assign refill = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign store = push & ~bypass;
  assign stored_next = stored + (AW + 1)'(store) - (AW + 1)'(refill);
  assign head_valid_next = refill | bypass | (pop_valid & ~pop_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      pop_valid <= 1'b0;
      above_threshold <= 1'b0;
    end else begin
      if (store)
        write_pointer <= write_pointer + 1'b1;
      if (refill)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored_next;
      pop_valid <= head_valid_next;
      above_threshold <= (stored_next + (AW + 1)'(head_valid_next)) > (AW + 1)'(THRESHOLD);
    end
  end

  always_ff @(posedge clk) begin
    if (store)
      storage[write_pointer] <= push_data;
    if (refill)
      pop_data <= storage[read_pointer];
    else if (bypass)
      pop_data <= push_data;
  end

  assign empty = ~pop_valid;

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
    if (rst_n && checks_on)
      assert (!store || refill || stored != (AW + 1)'(DEPTH));
  end

endmodule
