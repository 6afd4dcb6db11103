module firm_membership (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            trip_read_valid,
  input  logic [8:0]      trip_read_firm,
  output logic            trip_bitmap_valid,
  output logic [255:0]    trip_bitmap,

  input  logic            config_start,
  input  logic            config_write,
  input  logic [8:0]      config_firm,
  input  logic [2:0]      config_word,
  input  logic [31:0]     config_wdata,
  output logic            config_done,
  output logic [31:0]     config_rdata,

  input  logic            bist_run,
  output logic [3:0]      bist_done,
  output logic [3:0]      bist_fail,
  output logic [3:0][7:0] bist_fail_address
);

  // macro 2 * pair + half holds bits [128 * half +: 128] of the bitmap
  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_READ,
    CONFIG_MERGE,
    CONFIG_WRITE
  } config_state_t;

  config_state_t config_state;

  logic             config_write_held;
  logic [8:0]       config_firm_held;
  logic [2:0]       config_word_held;
  logic [31:0]      config_wdata_held;
  logic [1:0]       config_macro;

  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [7:0]       macro_address;
  logic [127:0]     macro_wdata;
  logic [3:0][127:0] macro_rdata;

  logic             access_trip;
  logic             access_config_read;
  logic             access_pair;
  logic             result_trip;
  logic             result_config_read;
  logic             result_pair;

  assign config_macro = {config_firm_held[8], config_word_held[2]};

  // pins from flops; a trip read goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      access_trip <= 1'b0;
      access_config_read <= 1'b0;
      result_trip <= 1'b0;
      result_config_read <= 1'b0;
    end else begin
      macro_enable <= '0;
      macro_write <= '0;
      access_trip <= 1'b0;
      access_config_read <= 1'b0;
      if (trip_read_valid) begin
        macro_enable <= trip_read_firm[8] ? 4'b1100 : 4'b0011;
        access_trip <= 1'b1;
      end else if (config_state == CONFIG_READ) begin
        macro_enable[config_macro] <= 1'b1;
        access_config_read <= 1'b1;
      end else if (config_state == CONFIG_WRITE) begin
        macro_enable[config_macro] <= 1'b1;
        macro_write[config_macro] <= 1'b1;
      end
      result_trip <= access_trip;
      result_config_read <= access_config_read;
    end
  end

  always_ff @(posedge clk) begin
    if (trip_read_valid) begin
      macro_address <= trip_read_firm[7:0];
    end else if (config_state == CONFIG_READ || config_state == CONFIG_WRITE) begin
      macro_address <= config_firm_held[7:0];
    end
    access_pair <= trip_read_firm[8];
    result_pair <= access_pair;
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_1rw_256x128 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .ce            (macro_enable[macro]),
      .we            (macro_write[macro]),
      .addr          (macro_address),
      .wdata         (macro_wdata),
      .rdata         (macro_rdata[macro]),
      .bist_run      (bist_run),
      .bist_done     (bist_done[macro]),
      .bist_fail     (bist_fail[macro]),
      .bist_fail_addr(bist_fail_address[macro])
    );
  end

  assign trip_bitmap_valid = result_trip;
  assign trip_bitmap = result_pair ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};

  // 32-bit access: read, then merge into the write data flops and write back
  logic [127:0] read_line;
  logic [31:0]  read_word;
  logic [127:0] merged_line;

  assign read_line = macro_rdata[config_macro];
  assign read_word = read_line[32*config_word_held[1:0] +: 32];

  // one constant part-select per word, as in the shard: a part-select written at a variable
  // base reads back from synthesis as a shift by a negative amount, which the simulator gets wrong
  for (genvar w = 0; w < 4; w++) begin : g_merge
    assign merged_line[32*w +: 32] = (config_word_held[1:0] == 2'(w)) ? config_wdata_held : read_line[32*w +: 32];
  end

  always_ff @(posedge clk) begin
    if (config_start) begin
      config_write_held <= config_write;
      config_firm_held <= config_firm;
      config_word_held <= config_word;
      config_wdata_held <= config_wdata;
    end
    if (result_config_read) begin
      macro_wdata <= merged_line;
      config_rdata <= config_write_held ? 32'd0 : read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= CONFIG_IDLE;
      config_done <= 1'b0;
    end else begin
      config_done <= 1'b0;
      case (config_state)
        CONFIG_IDLE: begin
          if (config_start) begin
            config_state <= CONFIG_READ;
          end
        end
        CONFIG_READ: begin
          if (!trip_read_valid) begin
            config_state <= CONFIG_MERGE;
          end
        end
        CONFIG_MERGE: begin
          if (result_config_read) begin
            if (config_write_held) begin
              config_state <= CONFIG_WRITE;
            end else begin
              config_state <= CONFIG_IDLE;
              config_done <= 1'b1;
            end
          end
        end
        default: begin
          if (!trip_read_valid) begin
            config_state <= CONFIG_IDLE;
            config_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
