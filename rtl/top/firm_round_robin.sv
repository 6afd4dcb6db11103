module firm_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_last;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  // lowest requester above the last grant, else the lowest of all
  assign masked = request & above_last;
  assign masked_first = masked & (~masked + N'(1));
  assign request_first = request & (~request + N'(1));
  assign grant = (masked != '0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && (request != '0)) begin
      above_last <= ~((grant << 1) - N'(1));
    end
  end

endmodule
