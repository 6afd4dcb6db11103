module shard_config #(
  parameter int PROFILE_BITS = 288
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          bist_start,
  input  logic                          bist_run,
  input  logic                          bist_end,

  input  logic                          cfg_req_valid,
  output logic                          cfg_req_ready,
  input  logic                          cfg_req_write,
  input  logic [15:0]                   cfg_req_addr,
  input  logic [31:0]                   cfg_req_wdata,
  output logic                          cfg_rsp_valid,
  output logic [31:0]                   cfg_rsp_rdata,
  output logic                          cfg_rsp_error,

  output logic                          table_cycle,
  output logic                          table_write,
  output logic [7:0]                    table_slot,
  output logic [31:0]                   table_wdata,
  input  logic [31:0]                   table_rdata,

  output logic                          member_request,
  output logic                          member_write,
  output logic [7:0]                    member_group,
  output logic [255:0]                  member_wdata,
  input  logic                          member_grant,
  input  logic                          member_rvalid,
  input  logic [255:0]                  member_rdata,

  output logic                          class_rearm,
  output logic                          group_rearm,
  output logic [7:0]                    rearm_slot,

  input  logic [255:0]                  fence,
  input  logic [255:0]                  class_tripped,
  input  logic [255:0]                  group_tripped,
  input  logic [31:0]                   fill_count,

  output logic [255:0]                  enable,
  output logic [15:0][PROFILE_BITS-1:0] profiles,
  output logic [255:0][8:0]             firm_slot,
  output logic                          busy
);

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    MEMBER_REQUEST,
    MEMBER_WAIT,
    MEMBER_WRITE,
    TABLE,
    TABLE_DATA
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          ready_q;
  logic          accept;
  logic          respond;
  logic [31:0]   respond_rdata;
  logic          respond_error;

  logic          request_write;
  logic [13:0]   request_word;
  logic [31:0]   request_wdata;
  logic [255:0]  row;
  logic [255:0]  row_merged;

  logic          in_table;
  logic          in_enable;
  logic          in_profile;
  logic          in_member;
  logic          in_fence_map;
  logic          in_class_map;
  logic          in_group_map;
  logic          is_class_rearm;
  logic          is_group_rearm;
  logic          is_fill_count;
  logic [3:0]    profile_index;
  logic [3:0]    profile_word;
  logic          profile_mapped;
  logic          decode_error;
  logic [2:0]    map_word;
  logic [7:0]    member_slot;
  logic          table_commit;
  logic [31:0]   simple_rdata;
  logic [31:0]   profile_rdata;

  logic              unused_byte_offset;

  // address map, on the word address
  assign unused_byte_offset = ^cfg_req_addr[1:0];
  assign in_table = request_word[13:8] == 6'h00;
  assign in_enable = request_word[13:3] == 11'h020;
  assign in_profile = request_word[13:8] == 6'h02;
  assign is_class_rearm = request_word == 14'h0400;
  assign is_group_rearm = request_word == 14'h0401;
  assign in_fence_map = request_word[13:3] == 11'h088;
  assign in_class_map = request_word[13:3] == 11'h089;
  assign in_group_map = request_word[13:3] == 11'h08a;
  assign is_fill_count = request_word == 14'h0480;
  assign in_member = request_word[13:11] == 3'b001;
  assign profile_index = request_word[7:4];
  assign profile_word = request_word[3:0];
  assign profile_mapped = (profile_word <= 4'd4) | ((profile_word >= 4'd8) & (profile_word <= 4'd12));
  assign map_word = request_word[2:0];
  assign member_slot = request_word[10:3];

  assign decode_error = ~(in_table | in_enable | in_member
                          | (in_profile & profile_mapped)
                          | ((is_class_rearm | is_group_rearm) & request_write)
                          | ((in_fence_map | in_class_map | in_group_map | is_fill_count) & ~request_write));

  // sequencing
  assign accept = cfg_req_valid & ready_q;

  always_comb begin
    state_next = state;
    respond = 1'b0;
    case (state)
      IDLE: begin
        if (accept)
          state_next = DECODE;
      end
      DECODE: begin
        if (decode_error) begin
          state_next = IDLE;
          respond = 1'b1;
        end else if (in_table) begin
          state_next = TABLE;
        end else if (in_member) begin
          state_next = MEMBER_REQUEST;
        end else begin
          state_next = IDLE;
          respond = 1'b1;
        end
      end
      MEMBER_REQUEST: begin
        if (member_grant)
          state_next = MEMBER_WAIT;
      end
      MEMBER_WAIT: begin
        if (member_rvalid) begin
          if (request_write) begin
            state_next = MEMBER_WRITE;
          end else begin
            state_next = IDLE;
            respond = 1'b1;
          end
        end
      end
      MEMBER_WRITE: begin
        if (member_grant) begin
          state_next = IDLE;
          respond = 1'b1;
        end
      end
      TABLE: begin
        if (request_write) begin
          state_next = IDLE;
          respond = 1'b1;
        end else begin
          state_next = TABLE_DATA;
        end
      end
      TABLE_DATA: begin
        state_next = IDLE;
        respond = 1'b1;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
      cfg_rsp_error <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= (state_next == IDLE) & ~accept & ~bist_start & ~bist_run;
      cfg_rsp_valid <= respond;
      if (respond) begin
        cfg_rsp_rdata <= respond_rdata;
        cfg_rsp_error <= respond_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= cfg_req_write;
      request_word <= cfg_req_addr[15:2];
      request_wdata <= cfg_req_wdata;
    end
    if (state == MEMBER_WAIT && member_rvalid)
      row <= row_merged;
  end

  assign cfg_req_ready = ready_q;
  assign busy = state != IDLE;

  // membership: read, merge one word, write back
  // the merge is one constant part-select per word. a part-select written at a variable base
  // reads back from synthesis as a shift by a negative amount, which the simulator gets wrong.
  for (genvar w = 0; w < 8; w++) begin : g_merge
    assign row_merged[32*w +: 32] = (map_word == 3'(w)) ? request_wdata : member_rdata[32*w +: 32];
  end

  assign member_request = (state == MEMBER_REQUEST) | (state == MEMBER_WRITE);
  assign member_write = state == MEMBER_WRITE;
  assign member_group = member_slot;
  assign member_wdata = row;

  // class table, both copies in one cycle that holds the front
  assign table_cycle = state == TABLE;
  assign table_write = request_write;
  assign table_slot = request_word[7:0];
  assign table_wdata = request_wdata;
  assign table_commit = (state == TABLE) & request_write;

  // re-arms
  assign class_rearm = (state == DECODE) & request_write & is_class_rearm;
  assign group_rearm = (state == DECODE) & request_write & is_group_rearm;
  assign rearm_slot = request_wdata[7:0];

  // slot enables
  for (genvar w = 0; w < 8; w++) begin : g_enable
    always_ff @(posedge clk) begin
      if (!rst_n || bist_end)
        enable[32*w +: 32] <= '0;
      else if (state == DECODE && request_write && in_enable && map_word == 3'(w))
        enable[32*w +: 32] <= request_wdata;
    end
  end

  // profiles, one clock gate per profile, open in reset
  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic profile_write;
    logic gated_clk;

    assign profile_write = state == DECODE & request_write & in_profile & profile_index == 4'(p);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | profile_write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar j = 0; j < 10; j++) begin : g_word
      localparam int K = j < 5 ? j : j + 3;
      localparam int WIDTH = (K == 9 || K == 10) ? 16 : 32;
      localparam int LOW = K < 5 ? 32 * K : K < 9 ? 160 : K == 9 ? 192 : K == 10 ? 208 : K == 11 ? 224 : 256;

      logic [WIDTH-1:0] value;

      always_ff @(posedge gated_clk) begin
        if (!rst_n)
          value <= '0;
        else if (profile_word == 4'(K))
          value <= request_wdata[WIDTH-1:0];
      end

      assign profiles[p][LOW +: WIDTH] = value;
    end
  end

  always_comb begin
    profile_rdata = '0;
    case (profile_word)
      4'd0: profile_rdata = profiles[profile_index][31:0];
      4'd1: profile_rdata = profiles[profile_index][63:32];
      4'd2: profile_rdata = profiles[profile_index][95:64];
      4'd3: profile_rdata = profiles[profile_index][127:96];
      4'd4: profile_rdata = profiles[profile_index][159:128];
      4'd8: profile_rdata = profiles[profile_index][191:160];
      4'd9: profile_rdata = {16'b0, profiles[profile_index][207:192]};
      4'd10: profile_rdata = {16'b0, profiles[profile_index][223:208]};
      4'd11: profile_rdata = profiles[profile_index][255:224];
      4'd12: profile_rdata = profiles[profile_index][287:256];
      default: profile_rdata = '0;
    endcase
  end

  // a flop copy of the firm slot of every class slot. it mirrors the class table and keeps
  // its contents over reset like the table. one clock gate serves sixteen slots.
  for (genvar b = 0; b < 16; b++) begin : g_slot_block
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (table_commit & (request_word[7:4] == 4'(b))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_slot
      logic [8:0] firm;

      always_ff @(posedge gated_clk) begin
        if (request_word[3:0] == 4'(i))
          firm <= request_wdata[20:12];
      end

      assign firm_slot[16*b + i] = firm;
    end
  end

  // read data
  always_comb begin
    simple_rdata = '0;
    if (in_enable)
      simple_rdata = enable[32 * map_word +: 32];
    else if (in_profile)
      simple_rdata = profile_rdata;
    else if (in_fence_map)
      simple_rdata = fence[32 * map_word +: 32];
    else if (in_class_map)
      simple_rdata = class_tripped[32 * map_word +: 32];
    else if (in_group_map)
      simple_rdata = group_tripped[32 * map_word +: 32];
    else if (is_fill_count)
      simple_rdata = fill_count;
  end

  always_comb begin
    respond_error = 1'b0;
    respond_rdata = '0;
    if (state == DECODE && decode_error)
      respond_error = 1'b1;
    else if (request_write)
      respond_rdata = '0;
    else if (state == TABLE_DATA)
      respond_rdata = table_rdata;
    else if (state == MEMBER_WAIT)
      respond_rdata = member_rdata[32 * map_word +: 32];
    else
      respond_rdata = simple_rdata;
  end

endmodule
