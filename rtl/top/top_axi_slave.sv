module top_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        bist_active,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [19:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [19:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_toggle,
  input  logic        request_seen,
  output logic [2:0]  request_target,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // channel holding registers
  logic        aw_full;
  logic [19:0] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_whole;
  logic        ar_full;
  logic [19:0] ar_address;

  logic        take_write;
  logic        take_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_full_next = (aw_full && !take_write) || (axi_awvalid && axi_awready);
  assign w_full_next = (w_full && !take_write) || (axi_wvalid && axi_wready);
  assign ar_full_next = (ar_full && !take_read) || (axi_arvalid && axi_arready);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      axi_awready <= !aw_full_next;
      axi_wready <= !w_full_next;
      axi_arready <= !ar_full_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      aw_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_whole <= (axi_wstrb == 4'hF);
    end
    if (axi_arvalid && axi_arready) begin
      ar_address <= axi_araddr;
    end
  end

  // address map
  logic        start_write;
  logic        start_read;
  logic [19:0] address;
  logic [15:2] offset;
  logic        shard_region;
  logic        top_region;
  logic        readable;
  logic        writable;
  logic [2:0]  target;

  assign start_write = (state == IDLE) && aw_full && w_full;
  assign start_read = (state == IDLE) && !(aw_full && w_full) && ar_full;
  assign address = start_write ? aw_address : ar_address;
  assign offset = address[15:2];
  assign shard_region = (address[19:18] == 2'b00);
  assign top_region = (address[19:16] == 4'h4);

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    target = {1'b0, address[17:16]};
    if (shard_region) begin
      if (offset[15:10] == 6'h00 || offset[15:5] == 11'h020 || offset[15:13] == 3'b001) begin
        readable = 1'b1;
        writable = 1'b1;
      end
      if (offset[15:10] == 6'h02 && (!offset[4] || offset[3:2] == 2'b00)) begin
        readable = 1'b1;
        writable = 1'b1;
      end
      if (offset[15:3] == 13'h0200) begin
        writable = 1'b1;
      end
      if (offset[15:5] == 11'h088 || offset[15:5] == 11'h089 || offset[15:5] == 11'h08A || offset[15:2] == 14'h0480) begin
        readable = 1'b1;
      end
    end else if (top_region) begin
      if (offset[15:8] == 8'h00 && offset[3:2] != 2'b11) begin
        readable = 1'b1;
        writable = 1'b1;
        target = 3'd4;
      end
      if (offset[15:2] == 14'h0400) begin
        writable = 1'b1;
        target = 3'd5;
      end
      if (offset[15:6] == 10'h044) begin
        readable = 1'b1;
        target = 3'd6;
      end
      if (offset[15:14] == 2'b10) begin
        readable = 1'b1;
        writable = 1'b1;
        target = 3'd7;
      end
    end
  end

  logic       local_answer;
  logic [1:0] local_response;
  logic       request_free;
  logic       issue;

  always_comb begin
    local_answer = 1'b1;
    local_response = SLVERR;
    if (core_in_reset || bist_active) begin
      local_response = SLVERR;
    end else if (!readable && !writable) begin
      local_response = DECERR;
    end else if (start_write && (!writable || !w_whole)) begin
      local_response = SLVERR;
    end else if (start_read && !readable) begin
      local_response = SLVERR;
    end else begin
      local_answer = 1'b0;
    end
  end

  // the request register is free once the core side has taken the last one
  assign request_free = (request_toggle == request_seen);
  assign issue = (start_write || start_read) && !local_answer && request_free;
  assign take_write = start_write && (local_answer || request_free);
  assign take_read = start_read && (local_answer || request_free);

  logic write_access;
  logic response_seen;
  logic answer_local;
  logic answer_remote;

  assign answer_local = (take_write || take_read) && local_answer;
  assign answer_remote = (state == WAIT) && (core_in_reset || response_toggle != response_seen);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_access <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          write_access <= start_write;
          if (answer_local) begin
            state <= RESPOND;
            axi_bvalid <= start_write;
            axi_rvalid <= start_read;
          end else if (issue) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (answer_remote) begin
            state <= RESPOND;
            axi_bvalid <= write_access;
            axi_rvalid <= !write_access;
          end
        end
        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            state <= IDLE;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // response fields
  always_ff @(posedge aclk) begin
    if (answer_local) begin
      axi_bresp <= local_response;
      axi_rresp <= local_response;
      axi_rdata <= '0;
    end else if (answer_remote && core_in_reset) begin
      axi_bresp <= SLVERR;
      axi_rresp <= SLVERR;
      axi_rdata <= '0;
    end else if (answer_remote) begin
      axi_bresp <= response_error ? SLVERR : OKAY;
      axi_rresp <= response_error ? SLVERR : OKAY;
      axi_rdata <= response_rdata;
    end
  end

  // a response owed before a reset of either side is never taken
  always_ff @(posedge aclk) begin
    if (!rst_n || core_in_reset || state == WAIT) begin
      response_seen <= response_toggle;
    end
  end

  // the core reset empties the bridge, so the toggle follows the core side
  always_ff @(posedge aclk) begin
    if (core_in_reset) begin
      request_toggle <= request_seen;
    end else if (rst_n && issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge aclk) begin
    if (rst_n && issue) begin
      request_target <= target;
      request_write <= start_write;
      request_address <= address[15:0];
      request_wdata <= w_data;
    end
  end

endmodule
