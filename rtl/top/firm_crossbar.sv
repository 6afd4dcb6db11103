module firm_crossbar (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      head_valid,
  input  logic [7:0][7:0] head_bank,
  input  logic [7:0][70:0] head_data,
  output logic [7:0]      head_pop,

  output logic [7:0]      bank_valid,
  output logic [7:0][70:0] bank_data
);

  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int stream = 0; stream < 8; stream++) begin
        request[bank][stream] = head_valid[stream] && head_bank[stream][bank];
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    firm_round_robin #(
      .N(8)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request[bank]),
      .advance(1'b1),
      .grant  (grant[bank])
    );
  end

  // one-hot data select
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_valid[bank] = |request[bank];
      bank_data[bank] = '0;
      for (int stream = 0; stream < 8; stream++) begin
        if (grant[bank][stream]) begin
          bank_data[bank] = bank_data[bank] | head_data[stream];
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      head_pop[stream] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        head_pop[stream] = head_pop[stream] | grant[bank][stream];
      end
    end
  end

endmodule
