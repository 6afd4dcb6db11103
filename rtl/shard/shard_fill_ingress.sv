module shard_fill_ingress #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [127:0]           fill_data,

  input  logic                   intake_stop,
  input  logic                   front_hold,
  input  logic [255:0]           fence,

  output logic                   issue,
  output logic                   issue_last,
  output logic [5:0]             issue_sequence,
  output logic [31:0]            issue_time,
  output logic [15:0]            issue_quantity,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_party,
  output logic [LANES-1:0][7:0]  lane_slot,
  output logic [LANES-1:0][15:0] lane_size,
  output logic [LANES-1:0][14:0] lane_quoted_delta,
  output logic [LANES-1:0]       lane_fence,

  output logic [1:0]             table_read,
  output logic [1:0][7:0]        table_slot,

  output logic [31:0]            fill_count,
  output logic                   busy
);

  logic         ready_q;
  logic         accept;

  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic [1:0]   skid_fence;
  logic [5:0]   skid_sequence;

  logic         s0_valid;
  logic [127:0] s0_data;
  logic [1:0]   s0_fence;
  logic [5:0]   s0_sequence;
  logic         s0_phase;

  logic [1:0]   port_fence;
  logic [1:0]   skid_fence_live;
  logic [1:0]   s0_fence_live;
  logic [1:0]   present;
  logic         split;
  logic         first_half;
  logic         second_half;
  logic         s0_done;
  logic         s0_free;
  logic         to_skid;

  // party p fields from bit 48 + 40p
  function automatic logic [7:0] slot_of(input logic [127:0] data, input int party);
    return data[49 + 40 * party +: 8];
  endfunction

  function automatic logic [15:0] size_of(input logic [127:0] data, input int party);
    return data[57 + 40 * party +: 16];
  endfunction

  function automatic logic [14:0] quoted_delta_of(input logic [127:0] data, input int party);
    return data[73 + 40 * party +: 15];
  endfunction

  // fence taken at the accepting edge, then ORed each cycle the fill waits
  for (genvar p = 0; p < 2; p++) begin : g_party_fence
    assign port_fence[p] = fence[slot_of(fill_data, p)];
    assign skid_fence_live[p] = skid_fence[p] | fence[slot_of(skid_data, p)];
    assign s0_fence_live[p] = s0_fence[p] | fence[slot_of(s0_data, p)];
  end

  // issue from the input register
  assign present = {s0_data[88], s0_data[48]};

  if (LANES == 2) begin : g_split_two
    assign split = present[0] & present[1] & (s0_data[49] == s0_data[89]);
  end else begin : g_split_one
    assign split = present[0] & present[1];
  end

  assign first_half = split & ~s0_phase;
  assign second_half = split & s0_phase;
  assign issue = s0_valid & ~front_hold;
  assign issue_last = ~first_half;
  assign issue_sequence = s0_sequence;
  assign issue_time = s0_data[31:0];
  assign issue_quantity = s0_data[47:32];
  assign s0_done = issue & issue_last;

  if (LANES == 2) begin : g_lanes_two
    assign lane_valid[0] = s0_valid & present[0] & ~second_half;
    assign lane_valid[1] = s0_valid & present[1] & ~first_half;
    assign lane_party = 2'b10;
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign lane_slot[l] = slot_of(s0_data, l);
      assign lane_size[l] = size_of(s0_data, l);
      assign lane_quoted_delta[l] = quoted_delta_of(s0_data, l);
      assign lane_fence[l] = s0_fence_live[l];
    end
    assign table_read = lane_valid;
  end else begin : g_lanes_one
    logic party;
    assign party = second_half | (~first_half & ~present[0]);
    assign lane_valid[0] = s0_valid & present[party];
    assign lane_party[0] = party;
    assign lane_slot[0] = party ? slot_of(s0_data, 1) : slot_of(s0_data, 0);
    assign lane_size[0] = party ? size_of(s0_data, 1) : size_of(s0_data, 0);
    assign lane_quoted_delta[0] = party ? quoted_delta_of(s0_data, 1) : quoted_delta_of(s0_data, 0);
    assign lane_fence[0] = s0_fence_live[party];
    assign table_read = {lane_valid[0] & party, lane_valid[0] & ~party};
  end

  assign table_slot[0] = slot_of(s0_data, 0);
  assign table_slot[1] = slot_of(s0_data, 1);

  // port, skid and input register
  assign accept = fill_valid & ready_q;
  assign s0_free = ~s0_valid | s0_done;
  assign to_skid = accept & ~(s0_free & ~skid_valid);
  assign skid_valid_next = (skid_valid & ~s0_free) | to_skid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      skid_fence <= 2'b00;
      s0_valid <= 1'b0;
      s0_fence <= 2'b00;
      s0_phase <= 1'b0;
      fill_count <= '0;
    end else begin
      ready_q <= ~skid_valid_next & ~intake_stop;
      skid_valid <= skid_valid_next;
      skid_fence <= to_skid ? port_fence : skid_fence_live;
      if (s0_free) begin
        s0_valid <= skid_valid | accept;
        s0_phase <= 1'b0;
        s0_fence <= skid_valid ? skid_fence_live : port_fence;
      end else begin
        s0_phase <= s0_phase | issue;
        s0_fence <= s0_fence_live;
      end
      if (accept)
        fill_count <= fill_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_data <= fill_data;
      skid_sequence <= fill_count[5:0];
    end
    if (s0_free && skid_valid) begin
      s0_data <= skid_data;
      s0_sequence <= skid_sequence;
    end else if (s0_free && accept) begin
      s0_data <= fill_data;
      s0_sequence <= fill_count[5:0];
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
    if (rst_n && checks_on)
      assert (!accept || !skid_valid);
  end

  assign fill_ready = ready_q;
  assign busy = skid_valid | s0_valid;

endmodule
