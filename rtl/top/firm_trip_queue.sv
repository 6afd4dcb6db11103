module firm_trip_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       trip_valid,
  input  logic [7:0][5:0]  trip_address,

  output logic             read_valid,
  output logic [8:0]       read_firm,
  input  logic             bitmap_valid,
  input  logic [255:0]     bitmap,

  output logic [3:0]       purge_valid,
  input  logic [3:0]       purge_ready,
  output logic [3:0][74:0] purge_data,

  output logic             busy
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SEND
  } state_t;

  state_t state;

  // pending firms, by bank and bank address
  logic [7:0][63:0] pending;
  logic [7:0]       bank_any;
  logic [7:0][5:0]  bank_first;
  logic [7:0]       candidate_valid;
  logic [7:0][5:0]  candidate;
  logic [7:0]       bank_grant;
  logic [2:0]       pick_bank;
  logic [5:0]       pick_address;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  // lowest pending address, as a group of eight and a place in it
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [7:0]      group_any;
      logic [7:0][2:0] place;
      logic [2:0]      group;
      for (int g = 0; g < 8; g++) begin
        group_any[g] = |pending[bank][8 * g +: 8];
        place[g] = lowest_of_eight(pending[bank][8 * g +: 8]);
      end
      group = lowest_of_eight(group_any);
      bank_any[bank] = |group_any;
      bank_first[bank] = {group, place[group]};
    end
  end

  // the lowest pending firm of each bank is registered a cycle ahead of the pick;
  // picks lie several cycles apart, so a candidate is never the firm just taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= bank_any;
    end
    candidate <= bank_first;
  end

  firm_round_robin #(
    .N(8)
  ) u_bank_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(candidate_valid),
    .advance(state == IDLE),
    .grant  (bank_grant)
  );

  always_comb begin
    pick_bank = '0;
    pick_address = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_grant[bank]) begin
        pick_bank = pick_bank | 3'(bank);
        pick_address = pick_address | candidate[bank];
      end
    end
  end

  // the membership pair always serves a trip read at once
  assign read_valid = (state == IDLE) && (candidate_valid != '0);
  assign read_firm = {pick_address, pick_bank};

  // a new trip of the firm being taken keeps it pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (read_valid && bank_grant[bank]) begin
          pending[bank][candidate[bank]] <= 1'b0;
        end
        if (trip_valid[bank]) begin
          pending[bank][trip_address[bank]] <= 1'b1;
        end
      end
    end
  end

  // four chunks to every shard, each port on its own handshake
  logic [8:0]      firm;
  logic [255:0]    bitmap_held;
  logic [3:0][1:0] chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      purge_valid <= '0;
      chunk <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (read_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (bitmap_valid) begin
            state <= SEND;
            purge_valid <= '1;
            chunk <= '0;
          end
        end
        default: begin
          for (int shard = 0; shard < 4; shard++) begin
            if (purge_valid[shard] && purge_ready[shard]) begin
              chunk[shard] <= chunk[shard] + 2'd1;
              if (chunk[shard] == 2'd3) begin
                purge_valid[shard] <= 1'b0;
              end
            end
          end
          if (purge_valid == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      firm <= read_firm;
    end
    if (bitmap_valid) begin
      bitmap_held <= bitmap;
    end
  end

  always_comb begin
    for (int shard = 0; shard < 4; shard++) begin
      purge_data[shard] = {firm, chunk[shard], bitmap_held[64 * chunk[shard] +: 64]};
    end
  end

  assign busy = (state != IDLE) || (bank_any != '0);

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
      unexpected_bitmap: assert (!bitmap_valid || state == READ);
    end
  end

endmodule
