module shard_fence_engine #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   bist_run,
  input  logic                   bist_end,
  output logic [3:0]             bist_done,
  output logic [3:0]             bist_fail,
  output logic [31:0]            bist_fail_addr,

  input  logic [LANES-1:0]       class_trip,
  input  logic [LANES-1:0][7:0]  class_slot,
  input  logic [LANES-1:0]       group_trip,
  input  logic [LANES-1:0][7:0]  group_slot,

  input  logic                   class_rearm,
  input  logic                   group_rearm,
  input  logic [7:0]             rearm_slot,

  input  logic [255:0][8:0]      firm_slot,

  input  logic                   cfg_member_request,
  input  logic                   cfg_member_write,
  input  logic [7:0]             cfg_member_group,
  input  logic [255:0]           cfg_member_wdata,
  output logic                   cfg_member_grant,
  output logic                   cfg_member_rvalid,
  output logic [255:0]           member_rdata,

  input  logic                   firm_purge_valid,
  output logic                   firm_purge_ready,
  input  logic [74:0]            firm_purge_data,

  output logic                   purge_valid,
  input  logic                   purge_ready,
  output logic [47:0]            purge_data,

  output logic [255:0]           fence,
  output logic [255:0]           group_pending,
  output logic [255:0]           class_tripped,
  output logic [255:0]           group_tripped,
  output logic                   busy
);

  localparam logic [1:0] KIND_GROUP = 2'd0;
  localparam logic [1:0] KIND_FIRM = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // lowest set bit, as {found, index}, built as a tree of 4-bit encoders
  function automatic logic [2:0] first4(input logic [3:0] bits);
    return {|bits, bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3};
  endfunction

  function automatic logic [4:0] first16(input logic [15:0] bits);
    logic [3:0][2:0] low;
    logic [3:0]      any;
    logic [2:0]      high;
    for (int k = 0; k < 4; k++) begin
      low[k] = first4(bits[4*k +: 4]);
      any[k] = low[k][2];
    end
    high = first4(any);
    return {high[2], high[1:0], low[high[1:0]][1:0]};
  endfunction

  function automatic logic [6:0] first64(input logic [63:0] bits);
    logic [3:0][4:0] low;
    logic [3:0]      any;
    logic [2:0]      high;
    for (int k = 0; k < 4; k++) begin
      low[k] = first16(bits[16*k +: 16]);
      any[k] = low[k][4];
    end
    high = first4(any);
    return {high[2], high[1:0], low[high[1:0]][3:0]};
  endfunction

  function automatic logic [8:0] first256(input logic [255:0] bits);
    logic [15:0][4:0] low;
    logic [15:0]      any;
    logic [4:0]       high;
    for (int k = 0; k < 16; k++) begin
      low[k] = first16(bits[16*k +: 16]);
      any[k] = low[k][4];
    end
    high = first16(any);
    return {high[4], high[3:0], low[high[3:0]][3:0]};
  endfunction

  // one-hot from two 16-way predecoders, the enable on the upper one only
  function automatic logic [255:0] decode(input logic active, input logic [7:0] index);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] bits;
    high = active ? (16'd1 << index[7:4]) : '0;
    low = 16'd1 << index[3:0];
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++)
        bits[16*i + j] = high[i] & low[j];
    end
    return bits;
  endfunction

  logic [1:0][255:0] level;

  logic              request_valid;
  logic [1:0]        request_kind;
  logic              request_write;
  logic [7:0]        request_group;
  logic [8:0]        request_firm;
  logic [255:0]      request_wdata;
  logic              response_valid;
  logic [1:0]        response_kind;
  logic              response_write;
  logic [7:0]        response_group;
  logic [8:0]        response_firm;
  logic [3:0][255:0] macro_rdata;
  logic [255:0]      row;

  logic              chunk_valid;
  logic [63:0]       chunk_groups;
  logic [1:0]        chunk_index;
  logic [8:0]        chunk_firm;
  logic              chunk_ready;
  logic              chunk_accept;
  logic [6:0]        chunk_first;
  logic [63:0]       chunk_rest;
  logic              chunk_valid_next;

  logic [255:0]      in_flight;
  logic [255:0]      group_candidates;
  logic [8:0]        group_first;
  logic [8:0]        unclaimed_first;
  logic              take_group;
  logic              take_firm;
  logic              take_config;

  logic [255:0]      class_set;
  logic [255:0]      pending_set;
  logic [255:0]      pending_clear;
  logic [255:0]      firm_match;
  logic [255:0]      group_set;
  logic [255:0]      firm_set;
  logic [255:0]      any_set;
  logic [255:0]      accept_clear;
  logic [255:0]      class_clear;
  logic [255:0]      group_clear;
  logic              class_rearm_previous;
  logic              group_rearm_previous;
  logic [7:0]        rearm_slot_previous;
  logic [255:0]      class_tripped_set;
  logic [255:0]      group_tripped_set;

  logic              cand_valid;
  logic [7:0]        cand_slot;
  logic              out_valid;
  logic [7:0]        out_slot;
  logic [8:0]        out_firm;
  logic [1:0]        out_level;
  logic [28:0]       purge_sequence;
  logic [255:0]      claimed;
  logic [255:0]      unclaimed;
  logic              purge_accept;
  logic              out_load;

  // membership macros, by group slot bits 7:6
  for (genvar m = 0; m < 4; m++) begin : g_member
    sram_1rw_64x256 u_member (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .ce             (request_valid & (request_group[7:6] == 2'(m))),
      .we             (request_write),
      .addr           (request_group[5:0]),
      .wdata          (request_wdata),
      .rdata          (macro_rdata[m]),
      .bist_run       (bist_run),
      .bist_done      (bist_done[m]),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[8*m +: 8])
    );
  end

  assign row = macro_rdata[response_group[7:6]];
  assign member_rdata = row;
  assign cfg_member_rvalid = response_valid & (response_kind == KIND_CONFIG) & ~response_write;

  // membership arbitration: group expansion, then firm purge, then configuration
  assign in_flight = decode(request_valid & (request_kind == KIND_GROUP), request_group)
                   | decode(response_valid & (response_kind == KIND_GROUP), response_group);
  assign group_candidates = group_pending & ~in_flight;
  assign group_first = first256(group_candidates);
  assign chunk_first = first64(chunk_groups);
  assign take_group = group_first[8];
  assign take_firm = ~take_group & chunk_valid & chunk_first[6];
  assign take_config = ~take_group & ~chunk_valid & cfg_member_request;
  assign cfg_member_grant = take_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid <= take_group | take_firm | take_config;
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_group || take_firm || take_config) begin
      request_kind <= take_group ? KIND_GROUP : take_firm ? KIND_FIRM : KIND_CONFIG;
      request_write <= take_config & cfg_member_write;
      request_group <= take_group ? group_first[7:0] : take_firm ? {chunk_index, chunk_first[5:0]} : cfg_member_group;
      request_firm <= chunk_firm;
    end
    if (take_config && cfg_member_write)
      request_wdata <= cfg_member_wdata;
    if (request_valid) begin
      response_kind <= request_kind;
      response_write <= request_write;
      response_group <= request_group;
      response_firm <= request_firm;
    end
  end

  // firm purge chunks, one membership read per named group
  assign chunk_accept = firm_purge_valid & chunk_ready;
  assign chunk_rest = chunk_groups & ~(64'd1 << chunk_first[5:0]);
  assign chunk_valid_next = chunk_accept ? (|firm_purge_data[63:0])
                          : chunk_valid & ~(take_firm & (chunk_rest == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_ready <= 1'b0;
    end else begin
      chunk_valid <= chunk_valid_next;
      chunk_ready <= ~chunk_valid_next & ~bist_run;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_accept) begin
      chunk_groups <= firm_purge_data[63:0];
      chunk_index <= firm_purge_data[65:64];
      chunk_firm <= firm_purge_data[74:66];
    end else if (take_firm) begin
      chunk_groups <= chunk_rest;
    end
  end

  assign firm_purge_ready = chunk_ready;

  // fence, level and pending updates
  always_comb begin
    class_set = '0;
    pending_set = '0;
    for (int l = 0; l < LANES; l++) begin
      class_set = class_set | decode(class_trip[l], class_slot[l]);
      pending_set = pending_set | decode(group_trip[l], group_slot[l]);
    end
  end

  for (genvar c = 0; c < 256; c++) begin : g_match
    assign firm_match[c] = firm_slot[c] == response_firm;
  end

  assign group_set = (response_valid & (response_kind == KIND_GROUP)) ? row : '0;
  assign firm_set = (response_valid & (response_kind == KIND_FIRM)) ? (row & firm_match) : '0;
  assign pending_clear = decode(response_valid & (response_kind == KIND_GROUP), response_group);
  assign any_set = class_set | group_set | firm_set;
  assign purge_accept = out_valid & purge_ready;
  assign accept_clear = decode(purge_accept, out_slot);
  assign class_clear = decode(class_rearm, rearm_slot);
  assign group_clear = decode(group_rearm, rearm_slot);

  // a trip arrives one cycle after its fill's stage 3, and a re-arm of the slot decoded in
  // that stage-3 cycle counts as later. the trip keeps its fence and pending bit, and only
  // the tripped flag is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_rearm_previous <= 1'b0;
      group_rearm_previous <= 1'b0;
    end else begin
      class_rearm_previous <= class_rearm;
      group_rearm_previous <= group_rearm;
    end
  end

  always_ff @(posedge clk) begin
    rearm_slot_previous <= rearm_slot;
  end

  assign class_tripped_set = class_set & ~decode(class_rearm_previous, rearm_slot_previous);
  assign group_tripped_set = pending_set & ~decode(group_rearm_previous, rearm_slot_previous);

  // a cause raised at the edge that accepts the slot's purge starts a new purge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence <= '0;
      group_pending <= '0;
      class_tripped <= '0;
      group_tripped <= '0;
    end else begin
      fence <= (fence & ~accept_clear) | any_set;
      group_pending <= (group_pending & ~pending_clear) | pending_set;
      class_tripped <= bist_end ? '0 : (class_tripped | class_tripped_set) & ~class_clear;
      group_tripped <= bist_end ? '0 : (group_tripped | group_tripped_set) & ~group_clear;
    end
  end

  // first cause: class, then group, then firm when causes meet at one edge
  for (genvar c = 0; c < 256; c++) begin : g_level
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level[0][c] <= 1'b0;
        level[1][c] <= 1'b0;
      end else if ((!fence[c] || accept_clear[c]) && any_set[c]) begin
        level[0][c] <= class_set[c] | ~group_set[c];
        level[1][c] <= ~class_set[c];
      end
    end
  end

  // purge queue: a candidate stage ahead of the registered output
  assign claimed = decode(cand_valid, cand_slot) | decode(out_valid, out_slot);
  assign unclaimed = fence & ~claimed;
  assign unclaimed_first = first256(unclaimed);
  assign out_load = (~out_valid | purge_accept) & cand_valid & ~bist_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      out_valid <= 1'b0;
      purge_sequence <= '0;
    end else begin
      if (!cand_valid || out_load)
        cand_valid <= unclaimed_first[8];
      if (out_load)
        out_valid <= 1'b1;
      else if (purge_accept)
        out_valid <= 1'b0;
      if (purge_accept)
        purge_sequence <= purge_sequence + 29'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_valid || out_load)
      cand_slot <= unclaimed_first[7:0];
    if (out_load) begin
      out_slot <= cand_slot;
      out_firm <= firm_slot[cand_slot];
      out_level <= {level[1][cand_slot], level[0][cand_slot]};
    end
  end

  assign purge_valid = out_valid;
  assign purge_data = {purge_sequence, out_level, out_firm, out_slot};

  assign busy = chunk_valid | request_valid | response_valid | (|group_pending) | (|fence);

endmodule
