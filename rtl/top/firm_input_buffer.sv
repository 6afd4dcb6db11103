module firm_input_buffer #(
  parameter int WIDTH = 71
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_bank,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [7:0]       out_bank,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  // the head is the older entry and drives the crossbar straight from flops
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic [7:0]       head_bank;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic [7:0]       second_bank;
  logic [7:0]       in_bank_select;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             head_from_second;
  logic             head_valid_next;
  logic             second_valid_next;

  assign push = in_valid && in_ready;
  assign pop = out_pop && head_valid;
  assign out_valid = head_valid;
  assign out_data = head_data;
  assign out_bank = head_bank;

  // the bank is decoded here, ahead of the crossbar
  assign in_bank_select = 8'd1 << in_bank;

  always_comb begin
    head_load = 1'b0;
    head_from_second = 1'b0;
    head_valid_next = head_valid;
    second_valid_next = second_valid;
    if (pop && second_valid) begin
      head_load = 1'b1;
      head_from_second = 1'b1;
      second_valid_next = push;
    end else if (pop) begin
      head_load = push;
      head_valid_next = push;
    end else if (push && !head_valid) begin
      head_load = 1'b1;
      head_valid_next = 1'b1;
    end else if (push) begin
      second_valid_next = 1'b1;
    end
  end

  // ready comes from a flop, so it must promise room for one more push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready <= enable && !(head_valid_next && second_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_from_second ? second_data : in_data;
      head_bank <= head_from_second ? second_bank : in_bank_select;
    end
    if (push && (head_from_second || (head_valid && !pop))) begin
      second_data <= in_data;
      second_bank <= in_bank_select;
    end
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
    if (rst_n && checks_on) begin
      overflow: assert (!(push && head_valid && second_valid) || pop);
    end
  end

endmodule
