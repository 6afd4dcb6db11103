module top_cfg_bridge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axi_reset_n,
  input  logic            bist_start,

  input  logic            request_toggle,
  output logic            request_seen,
  input  logic [2:0]      request_target,
  input  logic            request_write,
  input  logic [15:0]     request_address,
  input  logic [31:0]     request_wdata,
  output logic            response_toggle,
  output logic [31:0]     response_rdata,
  output logic            response_error,

  output logic [3:0]      cfg_req_valid,
  input  logic [3:0]      cfg_req_ready,
  output logic            cfg_req_write,
  output logic [15:0]     cfg_req_addr,
  output logic [31:0]     cfg_req_wdata,
  input  logic [3:0]      cfg_rsp_valid,
  input  logic [3:0][31:0] cfg_rsp_rdata,
  input  logic [3:0]      cfg_rsp_error,

  output logic            top_request_valid,
  output logic [1:0]      top_request_target,
  output logic            top_request_write,
  output logic [13:2]     top_request_address,
  output logic [31:0]     top_request_wdata,
  input  logic            top_response_valid,
  input  logic [31:0]     top_response_rdata,

  output logic            idle
);

  typedef enum logic [1:0] {
    IDLE,
    SHARD_REQUEST,
    SHARD_RESPONSE,
    TOP_RESPONSE
  } state_t;

  state_t state;

  logic       new_request;
  logic [1:0] sub_target;
  logic       orphan;
  logic       pending_orphan;

  logic        request_write_held;
  logic [15:0] request_address_held;
  logic [31:0] request_wdata_held;

  assign new_request = (request_toggle != request_seen);
  assign idle = (state == IDLE) && !new_request;

  assign cfg_req_write = request_write_held;
  assign cfg_req_addr = request_address_held;
  assign cfg_req_wdata = request_wdata_held;
  assign top_request_target = sub_target;
  assign top_request_write = request_write_held;
  assign top_request_address = request_address_held[13:2];
  assign top_request_wdata = request_wdata_held;

  // fields held for the whole access
  always_ff @(posedge clk) begin
    if (state == IDLE && new_request) begin
      sub_target <= request_target[1:0];
      request_write_held <= request_write;
      request_address_held <= request_address;
      request_wdata_held <= request_wdata;
    end
  end

  // completion, dropped when the slave side was reset after the request
  logic        finish;
  logic [31:0] finish_rdata;
  logic        finish_error;
  logic        finish_orphan;

  always_comb begin
    finish = 1'b0;
    finish_rdata = '0;
    finish_error = 1'b1;
    finish_orphan = orphan || !axi_reset_n;
    case (state)
      IDLE: begin
        finish = new_request && bist_start;
        finish_orphan = pending_orphan || !axi_reset_n;
      end
      SHARD_REQUEST: begin
        finish = !cfg_req_ready[sub_target] && bist_start;
      end
      SHARD_RESPONSE: begin
        finish = cfg_rsp_valid[sub_target];
        finish_rdata = cfg_rsp_rdata[sub_target];
        finish_error = cfg_rsp_error[sub_target];
      end
      default: begin
        finish = top_response_valid;
        finish_rdata = top_response_rdata;
        finish_error = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
      orphan <= 1'b0;
      pending_orphan <= 1'b0;
      cfg_req_valid <= '0;
      top_request_valid <= 1'b0;
    end else begin
      top_request_valid <= 1'b0;

      if (!axi_reset_n) begin
        orphan <= 1'b1;
        if (new_request) begin
          pending_orphan <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (new_request) begin
            request_seen <= request_toggle;
            orphan <= pending_orphan || !axi_reset_n;
            pending_orphan <= 1'b0;
            if (!bist_start && request_target[2]) begin
              state <= TOP_RESPONSE;
              top_request_valid <= 1'b1;
            end else if (!bist_start) begin
              state <= SHARD_REQUEST;
              cfg_req_valid[request_target[1:0]] <= 1'b1;
            end
          end
        end
        // the shard holds ready low from a BIST request until BIST ends, so a
        // request still waiting then is withdrawn and answered with an error
        SHARD_REQUEST: begin
          if (cfg_req_ready[sub_target] || bist_start) begin
            cfg_req_valid <= '0;
            state <= cfg_req_ready[sub_target] ? SHARD_RESPONSE : IDLE;
          end
        end
        SHARD_RESPONSE: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase

      if (finish && !finish_orphan) begin
        response_toggle <= ~response_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !finish_orphan) begin
      response_rdata <= finish_rdata;
      response_error <= finish_error;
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
      owed: assert (cfg_rsp_valid == '0 || (state == SHARD_RESPONSE && cfg_rsp_valid == 4'(1 << sub_target)));
    end
  end

endmodule
