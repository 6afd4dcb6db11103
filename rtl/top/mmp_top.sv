module mmp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s0_fill_valid,
  output logic         s0_fill_ready,
  input  logic [127:0] s0_fill_data,
  output logic         s0_verdict_valid,
  output logic [15:0]  s0_verdict_data,
  output logic         s0_purge_valid,
  input  logic         s0_purge_ready,
  output logic [47:0]  s0_purge_data,

  input  logic         s1_fill_valid,
  output logic         s1_fill_ready,
  input  logic [127:0] s1_fill_data,
  output logic         s1_verdict_valid,
  output logic [15:0]  s1_verdict_data,
  output logic         s1_purge_valid,
  input  logic         s1_purge_ready,
  output logic [47:0]  s1_purge_data,

  input  logic         s2_fill_valid,
  output logic         s2_fill_ready,
  input  logic [127:0] s2_fill_data,
  output logic         s2_verdict_valid,
  output logic [15:0]  s2_verdict_data,
  output logic         s2_purge_valid,
  input  logic         s2_purge_ready,
  output logic [47:0]  s2_purge_data,

  input  logic         s3_fill_valid,
  output logic         s3_fill_ready,
  input  logic [127:0] s3_fill_data,
  output logic         s3_verdict_valid,
  output logic [15:0]  s3_verdict_data,
  output logic         s3_purge_valid,
  input  logic         s3_purge_ready,
  output logic [47:0]  s3_purge_data,

  input  logic         aclk,
  input  logic         aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [19:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [19:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic       core_sync_n;
  logic [3:0] shard_rst_n;
  logic       top_rst_n;
  logic       axi_sync_n;
  logic       axi_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_sync_n)
  );

  // the distribution flops have no reset of their own; in test mode they are
  // loaded through the chains, which gives ATPG control of the core reset
  always_ff @(posedge clk) begin
    shard_rst_n <= {4{core_sync_n}};
    top_rst_n <= core_sync_n;
  end

  reset_sync u_axi_reset_sync (
    .clk      (aclk),
    .rst_n_in (aresetn),
    .rst_n_out(axi_sync_n)
  );

  always_ff @(posedge aclk) begin
    axi_rst_n <= axi_sync_n;
  end

  // test access and bist
  logic            test_mode;
  logic            bist_start_bit;
  logic            bist_start;
  logic            bist_run;
  logic            bist_shift;
  logic            bist_end;
  logic            bist_done;
  logic            bist_fail;
  logic [755:0]    bist_results;
  logic [4:0]      bist_chain;
  logic [3:0]      shard_idle;
  logic [3:0]      shard_done;
  logic [3:0]      shard_fail;
  logic            top_idle;
  logic [7:0]      bank_bist_done;
  logic [7:0]      bank_bist_fail;
  logic [7:0][7:0] bank_bist_fail_address;
  logic [3:0]      member_bist_done;
  logic [3:0]      member_bist_fail;
  logic [3:0][7:0] member_bist_fail_address;

  mmp_tap u_tap (
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bist_start_bit(bist_start_bit),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_results  (bist_results)
  );

  top_bist_ctrl u_bist (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .start_tck      (bist_start_bit),
    .bist_start     (bist_start),
    .shard_idle     (shard_idle),
    .top_idle       (top_idle),
    .bist_run       (bist_run),
    .shard_done     (shard_done),
    .shard_fail     (shard_fail),
    .macro_done     ({member_bist_done, bank_bist_done}),
    .macro_fail     ({member_bist_fail, bank_bist_fail}),
    .macro_fail_addr({member_bist_fail_address, bank_bist_fail_address}),
    .bist_shift     (bist_shift),
    .bist_sdi       (bist_chain[4]),
    .bist_sdo       (bist_chain[0]),
    .bist_end       (bist_end),
    .done           (bist_done),
    .fail           (bist_fail),
    .results        (bist_results)
  );

  // shards
  logic [3:0][1:0]   firm_upd_valid;
  logic [3:0][1:0]   firm_upd_ready;
  logic [3:0][183:0] firm_upd_data;
  logic [3:0]        firm_purge_valid;
  logic [3:0]        firm_purge_ready;
  logic [3:0][74:0]  firm_purge_data;
  logic [3:0]        cfg_req_valid;
  logic [3:0]        cfg_req_ready;
  logic              cfg_req_write;
  logic [15:0]       cfg_req_addr;
  logic [31:0]       cfg_req_wdata;
  logic [3:0]        cfg_rsp_valid;
  logic [3:0][31:0]  cfg_rsp_rdata;
  logic [3:0]        cfg_rsp_error;

  mmp_shard u_shard0 (
    .clk             (clk),
    .rst_n           (shard_rst_n[0]),
    .fill_valid      (s0_fill_valid),
    .fill_ready      (s0_fill_ready),
    .fill_data       (s0_fill_data),
    .verdict_valid   (s0_verdict_valid),
    .verdict_data    (s0_verdict_data),
    .purge_valid     (s0_purge_valid),
    .purge_ready     (s0_purge_ready),
    .purge_data      (s0_purge_data),
    .firm_upd_valid  (firm_upd_valid[0]),
    .firm_upd_ready  (firm_upd_ready[0]),
    .firm_upd_data   (firm_upd_data[0]),
    .firm_purge_valid(firm_purge_valid[0]),
    .firm_purge_ready(firm_purge_ready[0]),
    .firm_purge_data (firm_purge_data[0]),
    .cfg_req_valid   (cfg_req_valid[0]),
    .cfg_req_ready   (cfg_req_ready[0]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[0]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[0]),
    .cfg_rsp_error   (cfg_rsp_error[0]),
    .bist_start      (bist_start),
    .bist_idle       (shard_idle[0]),
    .bist_run        (bist_run),
    .bist_done       (shard_done[0]),
    .bist_fail       (shard_fail[0]),
    .bist_shift      (bist_shift),
    .bist_sdi        (bist_chain[1]),
    .bist_sdo        (bist_chain[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  mmp_shard u_shard1 (
    .clk             (clk),
    .rst_n           (shard_rst_n[1]),
    .fill_valid      (s1_fill_valid),
    .fill_ready      (s1_fill_ready),
    .fill_data       (s1_fill_data),
    .verdict_valid   (s1_verdict_valid),
    .verdict_data    (s1_verdict_data),
    .purge_valid     (s1_purge_valid),
    .purge_ready     (s1_purge_ready),
    .purge_data      (s1_purge_data),
    .firm_upd_valid  (firm_upd_valid[1]),
    .firm_upd_ready  (firm_upd_ready[1]),
    .firm_upd_data   (firm_upd_data[1]),
    .firm_purge_valid(firm_purge_valid[1]),
    .firm_purge_ready(firm_purge_ready[1]),
    .firm_purge_data (firm_purge_data[1]),
    .cfg_req_valid   (cfg_req_valid[1]),
    .cfg_req_ready   (cfg_req_ready[1]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[1]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[1]),
    .cfg_rsp_error   (cfg_rsp_error[1]),
    .bist_start      (bist_start),
    .bist_idle       (shard_idle[1]),
    .bist_run        (bist_run),
    .bist_done       (shard_done[1]),
    .bist_fail       (shard_fail[1]),
    .bist_shift      (bist_shift),
    .bist_sdi        (bist_chain[2]),
    .bist_sdo        (bist_chain[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  mmp_shard u_shard2 (
    .clk             (clk),
    .rst_n           (shard_rst_n[2]),
    .fill_valid      (s2_fill_valid),
    .fill_ready      (s2_fill_ready),
    .fill_data       (s2_fill_data),
    .verdict_valid   (s2_verdict_valid),
    .verdict_data    (s2_verdict_data),
    .purge_valid     (s2_purge_valid),
    .purge_ready     (s2_purge_ready),
    .purge_data      (s2_purge_data),
    .firm_upd_valid  (firm_upd_valid[2]),
    .firm_upd_ready  (firm_upd_ready[2]),
    .firm_upd_data   (firm_upd_data[2]),
    .firm_purge_valid(firm_purge_valid[2]),
    .firm_purge_ready(firm_purge_ready[2]),
    .firm_purge_data (firm_purge_data[2]),
    .cfg_req_valid   (cfg_req_valid[2]),
    .cfg_req_ready   (cfg_req_ready[2]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[2]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[2]),
    .cfg_rsp_error   (cfg_rsp_error[2]),
    .bist_start      (bist_start),
    .bist_idle       (shard_idle[2]),
    .bist_run        (bist_run),
    .bist_done       (shard_done[2]),
    .bist_fail       (shard_fail[2]),
    .bist_shift      (bist_shift),
    .bist_sdi        (bist_chain[3]),
    .bist_sdo        (bist_chain[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  mmp_shard u_shard3 (
    .clk             (clk),
    .rst_n           (shard_rst_n[3]),
    .fill_valid      (s3_fill_valid),
    .fill_ready      (s3_fill_ready),
    .fill_data       (s3_fill_data),
    .verdict_valid   (s3_verdict_valid),
    .verdict_data    (s3_verdict_data),
    .purge_valid     (s3_purge_valid),
    .purge_ready     (s3_purge_ready),
    .purge_data      (s3_purge_data),
    .firm_upd_valid  (firm_upd_valid[3]),
    .firm_upd_ready  (firm_upd_ready[3]),
    .firm_upd_data   (firm_upd_data[3]),
    .firm_purge_valid(firm_purge_valid[3]),
    .firm_purge_ready(firm_purge_ready[3]),
    .firm_purge_data (firm_purge_data[3]),
    .cfg_req_valid   (cfg_req_valid[3]),
    .cfg_req_ready   (cfg_req_ready[3]),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (cfg_rsp_valid[3]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[3]),
    .cfg_rsp_error   (cfg_rsp_error[3]),
    .bist_start      (bist_start),
    .bist_idle       (shard_idle[3]),
    .bist_run        (bist_run),
    .bist_done       (shard_done[3]),
    .bist_fail       (shard_fail[3]),
    .bist_shift      (bist_shift),
    .bist_sdi        (bist_chain[4]),
    .bist_sdo        (bist_chain[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // firm streams, stream 2*shard + lane
  logic [7:0]       stream_valid;
  logic [7:0]       stream_ready;
  logic [7:0][2:0]  stream_bank;
  logic [7:0][70:0] stream_data;
  logic [7:0]       head_valid;
  logic [7:0]       head_pop;
  logic [7:0][7:0]  head_bank;
  logic [7:0][70:0] head_data;
  logic [7:0]       bank_valid;
  logic [7:0][70:0] bank_data;

  // a firm counter holds 20 bits, so a contribution clamped to 21 bits saturates
  // exactly as the full one does, and the crossbar carries 10 bits less
  function automatic logic [20:0] clamp_delta(input logic [30:0] delta);
    if (delta[30:20] == '0 || delta[30:20] == '1) begin
      return delta[20:0];
    end else if (delta[30]) begin
      return 21'h100000;
    end else begin
      return 21'h0FFFFF;
    end
  endfunction

  // the firm window counts whole 256-tick units, so timestamp bits 7:0 are not used
  logic [7:0][91:0] update;
  logic             unused_timestamp_fraction;

  always_comb begin
    unused_timestamp_fraction = 1'b0;
    for (int stream = 0; stream < 8; stream++) begin
      update[stream] = firm_upd_data[stream / 2][92 * (stream % 2) +: 92];
      stream_valid[stream] = firm_upd_valid[stream / 2][stream % 2];
      firm_upd_ready[stream / 2][stream % 2] = stream_ready[stream];
      stream_bank[stream] = update[stream][2:0];
      stream_data[stream] = {clamp_delta(update[stream][91:61]), update[stream][60:45], update[stream][44:21], update[stream][12:3]};
      unused_timestamp_fraction ^= ^update[stream][20:13];
    end
  end

  for (genvar stream = 0; stream < 8; stream++) begin : g_stream
    firm_input_buffer #(
      .WIDTH(71)
    ) u_buffer (
      .clk      (clk),
      .rst_n    (top_rst_n),
      .enable   (!bist_run),
      .in_valid (stream_valid[stream]),
      .in_ready (stream_ready[stream]),
      .in_bank  (stream_bank[stream]),
      .in_data  (stream_data[stream]),
      .out_valid(head_valid[stream]),
      .out_bank (head_bank[stream]),
      .out_pop  (head_pop[stream]),
      .out_data (head_data[stream])
    );
  end

  firm_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .head_valid(head_valid),
    .head_bank (head_bank),
    .head_data (head_data),
    .head_pop  (head_pop),
    .bank_valid(bank_valid),
    .bank_data (bank_data)
  );

  // firm banks
  logic [15:0][15:0] profile_window;
  logic [15:0][19:0] profile_volume_limit;
  logic [15:0][19:0] profile_delta_limit;
  logic              rearm_valid;
  logic [8:0]        rearm_firm;
  logic [7:0]        trip_valid;
  logic [7:0][5:0]   trip_address;
  logic [7:0][63:0]  bank_tripped;
  logic [511:0]      tripped;
  logic [7:0]        bank_busy;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    firm_bank u_bank (
      .clk                 (clk),
      .rst_n               (top_rst_n),
      .test_mode           (test_mode),
      .in_valid            (bank_valid[bank]),
      .in_data             (bank_data[bank]),
      .profile_window      (profile_window),
      .profile_volume_limit(profile_volume_limit),
      .profile_delta_limit (profile_delta_limit),
      .rearm_valid         (rearm_valid && rearm_firm[2:0] == 3'(bank)),
      .rearm_address       (rearm_firm[8:3]),
      .bist_end            (bist_end),
      .trip_valid          (trip_valid[bank]),
      .trip_address        (trip_address[bank]),
      .tripped             (bank_tripped[bank]),
      .busy                (bank_busy[bank]),
      .bist_run            (bist_run),
      .bist_done           (bank_bist_done[bank]),
      .bist_fail           (bank_bist_fail[bank]),
      .bist_fail_address   (bank_bist_fail_address[bank])
    );
  end

  always_comb begin
    for (int firm = 0; firm < 512; firm++) begin
      tripped[firm] = bank_tripped[firm % 8][firm / 8];
    end
  end

  // trip queue and firm purge fan-out
  logic         member_read_valid;
  logic [8:0]   member_read_firm;
  logic         member_bitmap_valid;
  logic [255:0] member_bitmap;
  logic         queue_busy;

  firm_trip_queue u_trip_queue (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .trip_valid  (trip_valid),
    .trip_address(trip_address),
    .read_valid  (member_read_valid),
    .read_firm   (member_read_firm),
    .bitmap_valid(member_bitmap_valid),
    .bitmap      (member_bitmap),
    .purge_valid (firm_purge_valid),
    .purge_ready (firm_purge_ready),
    .purge_data  (firm_purge_data),
    .busy        (queue_busy)
  );

  logic        member_start;
  logic        member_write;
  logic [8:0]  member_firm;
  logic [2:0]  member_word;
  logic [31:0] member_wdata;
  logic        member_done;
  logic [31:0] member_rdata;

  firm_membership u_membership (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .test_mode        (test_mode),
    .trip_read_valid  (member_read_valid),
    .trip_read_firm   (member_read_firm),
    .trip_bitmap_valid(member_bitmap_valid),
    .trip_bitmap      (member_bitmap),
    .config_start     (member_start),
    .config_write     (member_write),
    .config_firm      (member_firm),
    .config_word      (member_word),
    .config_wdata     (member_wdata),
    .config_done      (member_done),
    .config_rdata     (member_rdata),
    .bist_run         (bist_run),
    .bist_done        (member_bist_done),
    .bist_fail        (member_bist_fail),
    .bist_fail_address(member_bist_fail_address)
  );

  // configuration
  logic        request_toggle;
  logic        request_seen;
  logic [2:0]  request_target;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        top_request_valid;
  logic [1:0]  top_request_target;
  logic        top_request_write;
  logic [13:2] top_request_address;
  logic [31:0] top_request_wdata;
  logic        top_response_valid;
  logic [31:0] top_response_rdata;
  logic        bridge_idle;

  top_axi_slave u_axi_slave (
    .aclk           (aclk),
    .rst_n          (axi_rst_n),
    .core_in_reset  (!top_rst_n),
    .bist_active    (bist_start || bist_run),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .request_toggle (request_toggle),
    .request_seen   (request_seen),
    .request_target (request_target),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .response_toggle(response_toggle),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // the protection attributes carry nothing this slave can use
  logic unused_protection;

  assign unused_protection = ^{axi_awprot, axi_arprot};

  top_cfg_bridge u_cfg_bridge (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .axi_reset_n        (axi_rst_n),
    .bist_start         (bist_start),
    .request_toggle     (request_toggle),
    .request_seen       (request_seen),
    .request_target     (request_target),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_toggle    (response_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .cfg_rsp_error      (cfg_rsp_error),
    .top_request_valid  (top_request_valid),
    .top_request_target (top_request_target),
    .top_request_write  (top_request_write),
    .top_request_address(top_request_address),
    .top_request_wdata  (top_request_wdata),
    .top_response_valid (top_response_valid),
    .top_response_rdata (top_response_rdata),
    .idle               (bridge_idle)
  );

  top_registers u_registers (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .request_valid       (top_request_valid),
    .request_target      (top_request_target),
    .request_write       (top_request_write),
    .request_address     (top_request_address),
    .request_wdata       (top_request_wdata),
    .response_valid      (top_response_valid),
    .response_rdata      (top_response_rdata),
    .profile_window      (profile_window),
    .profile_volume_limit(profile_volume_limit),
    .profile_delta_limit (profile_delta_limit),
    .rearm_valid         (rearm_valid),
    .rearm_firm          (rearm_firm),
    .tripped             (tripped),
    .member_start        (member_start),
    .member_write        (member_write),
    .member_firm         (member_firm),
    .member_word         (member_word),
    .member_wdata        (member_wdata),
    .member_done         (member_done),
    .member_rdata        (member_rdata)
  );

  // drained when nothing is held from the stream buffers to the purge ports
  assign top_idle = (head_valid == '0) && (bank_busy == '0) && !queue_busy && bridge_idle;

endmodule
