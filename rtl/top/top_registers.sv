module top_registers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request_valid,
  input  logic [1:0]        request_target,
  input  logic              request_write,
  input  logic [13:2]       request_address,
  input  logic [31:0]       request_wdata,
  output logic              response_valid,
  output logic [31:0]       response_rdata,

  output logic [15:0][15:0] profile_window,
  output logic [15:0][19:0] profile_volume_limit,
  output logic [15:0][19:0] profile_delta_limit,

  output logic              rearm_valid,
  output logic [8:0]        rearm_firm,
  input  logic [511:0]      tripped,

  output logic              member_start,
  output logic              member_write,
  output logic [8:0]        member_firm,
  output logic [2:0]        member_word,
  output logic [31:0]       member_wdata,
  input  logic              member_done,
  input  logic [31:0]       member_rdata
);

  // the slave has decoded the map and checked the access type
  logic       select_profile;
  logic       select_rearm;
  logic       select_tripped;
  logic       select_member;
  logic [3:0] profile;
  logic [1:0] field;

  assign select_profile = (request_target == 2'd0);
  assign select_rearm = (request_target == 2'd1);
  assign select_tripped = (request_target == 2'd2);
  assign select_member = (request_target == 2'd3);
  assign profile = request_address[7:4];
  assign field = request_address[3:2];

  // profiles, one gated clock per profile, open in reset
  logic [15:0] profile_clock;
  logic        profile_write;

  assign profile_write = request_valid && request_write && select_profile;

  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic [15:0] window;
    logic [19:0] volume_limit;
    logic [19:0] delta_limit;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (!rst_n || (profile_write && profile == 4'(p))),
      .scan_en  (scan_en),
      .gated_clk(profile_clock[p])
    );

    always_ff @(posedge profile_clock[p]) begin
      if (!rst_n) begin
        window <= '0;
        volume_limit <= '0;
        delta_limit <= '0;
      end else begin
        if (field == 2'd0)
          window <= request_wdata[15:0];
        if (field == 2'd1)
          volume_limit <= request_wdata[19:0];
        if (field == 2'd2)
          delta_limit <= request_wdata[19:0];
      end
    end

    assign profile_window[p] = window;
    assign profile_volume_limit[p] = volume_limit;
    assign profile_delta_limit[p] = delta_limit;
  end

  // membership words go through the macros
  assign member_start = request_valid && select_member;
  assign member_write = request_write;
  assign member_firm = request_address[13:5];
  assign member_word = request_address[4:2];
  assign member_wdata = request_wdata;

  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (select_profile) begin
      case (field)
        2'd0: local_rdata = 32'(profile_window[profile]);
        2'd1: local_rdata = 32'(profile_volume_limit[profile]);
        default: local_rdata = 32'(profile_delta_limit[profile]);
      endcase
    end else if (select_tripped) begin
      local_rdata = tripped[32*request_address[5:2] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      rearm_valid <= 1'b0;
    end else begin
      response_valid <= (request_valid && !select_member) || member_done;
      rearm_valid <= request_valid && request_write && select_rearm;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_write && select_rearm) begin
      rearm_firm <= request_wdata[8:0];
    end
    if (request_valid && !select_member) begin
      response_rdata <= local_rdata;
    end else if (member_done) begin
      response_rdata <= member_rdata;
    end
  end

endmodule
