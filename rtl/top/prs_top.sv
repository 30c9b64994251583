// Wentletrap-PRS top

module prs_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hdr_sync,
  input  logic [7:0]    hdr_valid,
  input  logic [7:0]    hdr_start,
  input  logic [7:0]    hdr_end,
  input  logic [47:0]   hdr_profile,
  input  logic [1023:0] hdr_data,

  output logic          vec_valid,
  output logic [767:0]  vec_data,
  output logic [127:0]  vec_hash,
  output logic [31:0]   vec_meta,

  input  logic          s_axi_aresetn,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          axi_clk_out,

  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [152:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [152:0]  scan_out
);

  // Shift clock phases
  logic [3:0] shift_clk;

  prs_phase_generator u_phase_generator (
    .test_clk  (test_clk),
    .scan_en   (scan_en),
    .shift_clk (shift_clk)
  );

  // Core clock of the top's flops and the SRAM
  logic core_clock;

  prs_clock_mux u_core_clock_mux (
    .clock_0   (clk),
    .clock_1   (shift_clk[0]),
    .select    (test_mode),
    .clock_out (core_clock)
  );

  // Tile column clocks, tiles k and k+4 on column k
  logic [3:0] column_clock;

  prs_clock_mux u_column_clock_mux_0 (
    .clock_0   (clk),
    .clock_1   (shift_clk[0]),
    .select    (test_mode),
    .clock_out (column_clock[0])
  );

  prs_clock_mux u_column_clock_mux_1 (
    .clock_0   (clk),
    .clock_1   (shift_clk[1]),
    .select    (test_mode),
    .clock_out (column_clock[1])
  );

  prs_clock_mux u_column_clock_mux_2 (
    .clock_0   (clk),
    .clock_1   (shift_clk[2]),
    .select    (test_mode),
    .clock_out (column_clock[2])
  );

  prs_clock_mux u_column_clock_mux_3 (
    .clock_0   (clk),
    .clock_1   (shift_clk[3]),
    .select    (test_mode),
    .clock_out (column_clock[3])
  );

  // Core reset, asserted and released at core clock edges
  logic core_reset_n;

  prs_reset_synchronizer #(
    .AssertAtEdge (1'b1)
  ) u_core_reset_synchronizer (
    .clock       (core_clock),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // AXI clock, divided from the core clock
  logic divided_clock;
  logic divided_level;
  logic axi_clock;

  prs_clock_divider u_clock_divider (
    .clock     (core_clock),
    .reset_n   (core_reset_n),
    .test_mode (test_mode),
    .clock_out (divided_clock),
    .pin_out   (axi_clk_out),
    .level_out (divided_level)
  );

  prs_clock_mux u_axi_clock_mux (
    .clock_0   (divided_clock),
    .clock_1   (shift_clk[0]),
    .select    (test_mode),
    .clock_out (axi_clock)
  );

  // AXI reset. The synchronizer is cleared at once, also while a core reset
  // stops the AXI clock, and releases on the second edge after it restarts.
  logic axi_reset_n;

  prs_reset_synchronizer u_axi_reset_synchronizer (
    .clock       (axi_clock),
    .reset_in_n  (s_axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Input stage
  logic              enable;
  logic [7:0]        tile_hdr_valid;
  logic [7:0]        tile_hdr_start;
  logic [7:0]        tile_hdr_end;
  logic [7:0]        tile_hdr_abort;
  logic [7:0][5:0]   tile_hdr_profile;
  logic [7:0][127:0] tile_hdr_data;
  logic [7:0]        accept_event;
  logic [7:0][1:0]   drop_increment;
  logic              sync_seen;
  logic              pipe_empty;

  prs_input_stage u_input_stage (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .enable           (enable),
    .hdr_sync         (hdr_sync),
    .hdr_valid        (hdr_valid),
    .hdr_start        (hdr_start),
    .hdr_end          (hdr_end),
    .hdr_profile      (hdr_profile),
    .hdr_data         (hdr_data),
    .tile_hdr_valid   (tile_hdr_valid),
    .tile_hdr_start   (tile_hdr_start),
    .tile_hdr_end     (tile_hdr_end),
    .tile_hdr_abort   (tile_hdr_abort),
    .tile_hdr_profile (tile_hdr_profile),
    .tile_hdr_data    (tile_hdr_data),
    .accept_event     (accept_event),
    .drop_increment   (drop_increment),
    .sync_seen        (sync_seen),
    .pipe_empty       (pipe_empty)
  );

  // Header counters
  logic [7:0][31:0] accept_count;
  logic [7:0][31:0] drop_count;

  prs_stream_counters u_stream_counters (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .accept_event   (accept_event),
    .drop_increment (drop_increment),
    .accept_count   (accept_count),
    .drop_count     (drop_count)
  );

  // AXI4-Lite port
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        request_strobe_full;
  logic        response_done;
  logic        response_error;
  logic [31:0] response_read_data;

  prs_axi_slave u_axi_slave (
    .clock               (axi_clock),
    .reset_n             (axi_reset_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .request_strobe_full (request_strobe_full),
    .response_done       (response_done),
    .response_error      (response_error),
    .response_read_data  (response_read_data)
  );

  // Register file
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0]        read_tile_select;
  logic [31:0]       config_read_data;
  logic              mask_access_enable;
  logic              mask_access_write;
  logic [5:0]        mask_access_profile;
  logic [255:0]      mask_access_write_data;
  logic [255:0]      mask_read_data;

  prs_register_file u_register_file (
    .clock                  (core_clock),
    .reset_n                (core_reset_n),
    .axi_clock_level        (divided_level),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .request_strobe_full    (request_strobe_full),
    .response_done          (response_done),
    .response_error         (response_error),
    .response_read_data     (response_read_data),
    .enable                 (enable),
    .pipe_empty             (pipe_empty),
    .sync_seen              (sync_seen),
    .accept_count           (accept_count),
    .drop_count             (drop_count),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .read_tile_select       (read_tile_select),
    .config_read_data       (config_read_data),
    .mask_access_enable     (mask_access_enable),
    .mask_access_write      (mask_access_write),
    .mask_access_profile    (mask_access_profile),
    .mask_access_write_data (mask_access_write_data),
    .mask_read_data         (mask_read_data)
  );

  // Mask request chains, columns 0 and 1 from the west and columns 3 and 2
  // from the east, so that each half ends at the spine register
  logic [7:0]      tile_mask_req_valid;
  logic [7:0][5:0] tile_mask_req_profile;
  logic [3:0]      request_chain_valid;
  logic [3:0][5:0] request_chain_profile;

  prs_mask_request_stage u_mask_request_stage_0 (
    .previous_valid   (1'b0),
    .previous_profile (6'h00),
    .north_valid      (tile_mask_req_valid[0]),
    .north_profile    (tile_mask_req_profile[0]),
    .south_valid      (tile_mask_req_valid[4]),
    .south_profile    (tile_mask_req_profile[4]),
    .merged_valid     (request_chain_valid[0]),
    .merged_profile   (request_chain_profile[0])
  );

  prs_mask_request_stage u_mask_request_stage_1 (
    .previous_valid   (request_chain_valid[0]),
    .previous_profile (request_chain_profile[0]),
    .north_valid      (tile_mask_req_valid[1]),
    .north_profile    (tile_mask_req_profile[1]),
    .south_valid      (tile_mask_req_valid[5]),
    .south_profile    (tile_mask_req_profile[5]),
    .merged_valid     (request_chain_valid[1]),
    .merged_profile   (request_chain_profile[1])
  );

  prs_mask_request_stage u_mask_request_stage_3 (
    .previous_valid   (1'b0),
    .previous_profile (6'h00),
    .north_valid      (tile_mask_req_valid[3]),
    .north_profile    (tile_mask_req_profile[3]),
    .south_valid      (tile_mask_req_valid[7]),
    .south_profile    (tile_mask_req_profile[7]),
    .merged_valid     (request_chain_valid[3]),
    .merged_profile   (request_chain_profile[3])
  );

  prs_mask_request_stage u_mask_request_stage_2 (
    .previous_valid   (request_chain_valid[3]),
    .previous_profile (request_chain_profile[3]),
    .north_valid      (tile_mask_req_valid[2]),
    .north_profile    (tile_mask_req_profile[2]),
    .south_valid      (tile_mask_req_valid[6]),
    .south_profile    (tile_mask_req_profile[6]),
    .merged_valid     (request_chain_valid[2]),
    .merged_profile   (request_chain_profile[2])
  );

  // Spine registers of the mask request and the mask row
  logic         spine_request_valid;
  logic [5:0]   spine_request_profile;
  logic [255:0] mask_response_data;

  prs_mask_spine u_mask_spine (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .west_valid      (request_chain_valid[1]),
    .west_profile    (request_chain_profile[1]),
    .east_valid      (request_chain_valid[2]),
    .east_profile    (request_chain_profile[2]),
    .request_valid   (spine_request_valid),
    .request_profile (spine_request_profile),
    .read_data       (mask_read_data),
    .response_data   (mask_response_data)
  );

  // Mask table, with the spine register as its only tile request. The
  // register file reads the SRAM directly, because it lies beside it and
  // reads only while the pipe is idle.
  prs_mask_table u_mask_table (
    .clock                (core_clock),
    .request_valid        (spine_request_valid),
    .request_profile      (spine_request_profile),
    .access_enable        (mask_access_enable),
    .access_write         (mask_access_write),
    .access_profile       (mask_access_profile),
    .access_write_data    (mask_access_write_data),
    .read_data            (mask_read_data)
  );

  // Tiles
  logic [7:0]        tile_vec_valid;
  logic [7:0][767:0] tile_vec_data;
  logic [7:0][127:0] tile_vec_hash;
  logic [7:0][31:0]  tile_vec_meta;
  logic [7:0][31:0]  tile_cfg_rdata;
  logic [7:0][17:0]  tile_scan_in;
  logic [7:0][17:0]  tile_scan_out;

  prs_tile u_tile_0 (
    .clk              (column_clock[0]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[0]),
    .hdr_start        (tile_hdr_start[0]),
    .hdr_end          (tile_hdr_end[0]),
    .hdr_profile      (tile_hdr_profile[0]),
    .hdr_data         (tile_hdr_data[0]),
    .hdr_abort        (tile_hdr_abort[0]),
    .mask_req_valid   (tile_mask_req_valid[0]),
    .mask_req_profile (tile_mask_req_profile[0]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[0]),
    .vec_data         (tile_vec_data[0]),
    .vec_hash         (tile_vec_hash[0]),
    .vec_meta         (tile_vec_meta[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[0]),
    .scan_out         (tile_scan_out[0])
  );

  prs_tile u_tile_1 (
    .clk              (column_clock[1]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[1]),
    .hdr_start        (tile_hdr_start[1]),
    .hdr_end          (tile_hdr_end[1]),
    .hdr_profile      (tile_hdr_profile[1]),
    .hdr_data         (tile_hdr_data[1]),
    .hdr_abort        (tile_hdr_abort[1]),
    .mask_req_valid   (tile_mask_req_valid[1]),
    .mask_req_profile (tile_mask_req_profile[1]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[1]),
    .vec_data         (tile_vec_data[1]),
    .vec_hash         (tile_vec_hash[1]),
    .vec_meta         (tile_vec_meta[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[1]),
    .scan_out         (tile_scan_out[1])
  );

  prs_tile u_tile_2 (
    .clk              (column_clock[2]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[2]),
    .hdr_start        (tile_hdr_start[2]),
    .hdr_end          (tile_hdr_end[2]),
    .hdr_profile      (tile_hdr_profile[2]),
    .hdr_data         (tile_hdr_data[2]),
    .hdr_abort        (tile_hdr_abort[2]),
    .mask_req_valid   (tile_mask_req_valid[2]),
    .mask_req_profile (tile_mask_req_profile[2]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[2]),
    .vec_data         (tile_vec_data[2]),
    .vec_hash         (tile_vec_hash[2]),
    .vec_meta         (tile_vec_meta[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[2]),
    .scan_out         (tile_scan_out[2])
  );

  prs_tile u_tile_3 (
    .clk              (column_clock[3]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[3]),
    .hdr_start        (tile_hdr_start[3]),
    .hdr_end          (tile_hdr_end[3]),
    .hdr_profile      (tile_hdr_profile[3]),
    .hdr_data         (tile_hdr_data[3]),
    .hdr_abort        (tile_hdr_abort[3]),
    .mask_req_valid   (tile_mask_req_valid[3]),
    .mask_req_profile (tile_mask_req_profile[3]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[3]),
    .vec_data         (tile_vec_data[3]),
    .vec_hash         (tile_vec_hash[3]),
    .vec_meta         (tile_vec_meta[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[3]),
    .scan_out         (tile_scan_out[3])
  );

  prs_tile u_tile_4 (
    .clk              (column_clock[0]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[4]),
    .hdr_start        (tile_hdr_start[4]),
    .hdr_end          (tile_hdr_end[4]),
    .hdr_profile      (tile_hdr_profile[4]),
    .hdr_data         (tile_hdr_data[4]),
    .hdr_abort        (tile_hdr_abort[4]),
    .mask_req_valid   (tile_mask_req_valid[4]),
    .mask_req_profile (tile_mask_req_profile[4]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[4]),
    .vec_data         (tile_vec_data[4]),
    .vec_hash         (tile_vec_hash[4]),
    .vec_meta         (tile_vec_meta[4]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[4]),
    .scan_out         (tile_scan_out[4])
  );

  prs_tile u_tile_5 (
    .clk              (column_clock[1]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[5]),
    .hdr_start        (tile_hdr_start[5]),
    .hdr_end          (tile_hdr_end[5]),
    .hdr_profile      (tile_hdr_profile[5]),
    .hdr_data         (tile_hdr_data[5]),
    .hdr_abort        (tile_hdr_abort[5]),
    .mask_req_valid   (tile_mask_req_valid[5]),
    .mask_req_profile (tile_mask_req_profile[5]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[5]),
    .vec_data         (tile_vec_data[5]),
    .vec_hash         (tile_vec_hash[5]),
    .vec_meta         (tile_vec_meta[5]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[5]),
    .scan_out         (tile_scan_out[5])
  );

  prs_tile u_tile_6 (
    .clk              (column_clock[2]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[6]),
    .hdr_start        (tile_hdr_start[6]),
    .hdr_end          (tile_hdr_end[6]),
    .hdr_profile      (tile_hdr_profile[6]),
    .hdr_data         (tile_hdr_data[6]),
    .hdr_abort        (tile_hdr_abort[6]),
    .mask_req_valid   (tile_mask_req_valid[6]),
    .mask_req_profile (tile_mask_req_profile[6]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[6]),
    .vec_data         (tile_vec_data[6]),
    .vec_hash         (tile_vec_hash[6]),
    .vec_meta         (tile_vec_meta[6]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[6]),
    .scan_out         (tile_scan_out[6])
  );

  prs_tile u_tile_7 (
    .clk              (column_clock[3]),
    .rst_n            (core_reset_n),
    .hdr_valid        (tile_hdr_valid[7]),
    .hdr_start        (tile_hdr_start[7]),
    .hdr_end          (tile_hdr_end[7]),
    .hdr_profile      (tile_hdr_profile[7]),
    .hdr_data         (tile_hdr_data[7]),
    .hdr_abort        (tile_hdr_abort[7]),
    .mask_req_valid   (tile_mask_req_valid[7]),
    .mask_req_profile (tile_mask_req_profile[7]),
    .mask_rsp_data    (mask_response_data),
    .vec_valid        (tile_vec_valid[7]),
    .vec_data         (tile_vec_data[7]),
    .vec_hash         (tile_vec_hash[7]),
    .vec_meta         (tile_vec_meta[7]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (tile_cfg_rdata[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[7]),
    .scan_out         (tile_scan_out[7])
  );

  // Collector chain, column 0 to 3 from west to east
  logic [3:0]        collector_chain_valid;
  logic [3:0][767:0] collector_chain_data;
  logic [3:0][127:0] collector_chain_hash;
  logic [3:0][31:0]  collector_chain_meta;

  prs_collector_stage u_collector_stage_0 (
    .previous_valid (1'b0),
    .previous_data  (768'h0),
    .previous_hash  (128'h0),
    .previous_meta  (32'h0),
    .north_valid    (tile_vec_valid[0]),
    .north_data     (tile_vec_data[0]),
    .north_hash     (tile_vec_hash[0]),
    .north_meta     (tile_vec_meta[0]),
    .south_valid    (tile_vec_valid[4]),
    .south_data     (tile_vec_data[4]),
    .south_hash     (tile_vec_hash[4]),
    .south_meta     (tile_vec_meta[4]),
    .merged_valid   (collector_chain_valid[0]),
    .merged_data    (collector_chain_data[0]),
    .merged_hash    (collector_chain_hash[0]),
    .merged_meta    (collector_chain_meta[0])
  );

  prs_collector_stage u_collector_stage_1 (
    .previous_valid (collector_chain_valid[0]),
    .previous_data  (collector_chain_data[0]),
    .previous_hash  (collector_chain_hash[0]),
    .previous_meta  (collector_chain_meta[0]),
    .north_valid    (tile_vec_valid[1]),
    .north_data     (tile_vec_data[1]),
    .north_hash     (tile_vec_hash[1]),
    .north_meta     (tile_vec_meta[1]),
    .south_valid    (tile_vec_valid[5]),
    .south_data     (tile_vec_data[5]),
    .south_hash     (tile_vec_hash[5]),
    .south_meta     (tile_vec_meta[5]),
    .merged_valid   (collector_chain_valid[1]),
    .merged_data    (collector_chain_data[1]),
    .merged_hash    (collector_chain_hash[1]),
    .merged_meta    (collector_chain_meta[1])
  );

  prs_collector_stage u_collector_stage_2 (
    .previous_valid (collector_chain_valid[1]),
    .previous_data  (collector_chain_data[1]),
    .previous_hash  (collector_chain_hash[1]),
    .previous_meta  (collector_chain_meta[1]),
    .north_valid    (tile_vec_valid[2]),
    .north_data     (tile_vec_data[2]),
    .north_hash     (tile_vec_hash[2]),
    .north_meta     (tile_vec_meta[2]),
    .south_valid    (tile_vec_valid[6]),
    .south_data     (tile_vec_data[6]),
    .south_hash     (tile_vec_hash[6]),
    .south_meta     (tile_vec_meta[6]),
    .merged_valid   (collector_chain_valid[2]),
    .merged_data    (collector_chain_data[2]),
    .merged_hash    (collector_chain_hash[2]),
    .merged_meta    (collector_chain_meta[2])
  );

  prs_collector_stage u_collector_stage_3 (
    .previous_valid (collector_chain_valid[2]),
    .previous_data  (collector_chain_data[2]),
    .previous_hash  (collector_chain_hash[2]),
    .previous_meta  (collector_chain_meta[2]),
    .north_valid    (tile_vec_valid[3]),
    .north_data     (tile_vec_data[3]),
    .north_hash     (tile_vec_hash[3]),
    .north_meta     (tile_vec_meta[3]),
    .south_valid    (tile_vec_valid[7]),
    .south_data     (tile_vec_data[7]),
    .south_hash     (tile_vec_hash[7]),
    .south_meta     (tile_vec_meta[7]),
    .merged_valid   (collector_chain_valid[3]),
    .merged_data    (collector_chain_data[3]),
    .merged_hash    (collector_chain_hash[3]),
    .merged_meta    (collector_chain_meta[3])
  );

  // Collector register
  prs_collector u_collector (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .merged_valid (collector_chain_valid[3]),
    .merged_data  (collector_chain_data[3]),
    .merged_hash  (collector_chain_hash[3]),
    .merged_meta  (collector_chain_meta[3]),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vec_hash     (vec_hash),
    .vec_meta     (vec_meta)
  );

  // Configuration read-back chain, column 0 to 3 from west to east
  logic [3:0][31:0] config_read_chain;

  prs_config_read_stage u_config_read_stage_0 (
    .previous_data (32'h0),
    .north_select  (read_tile_select[0]),
    .north_data    (tile_cfg_rdata[0]),
    .south_select  (read_tile_select[4]),
    .south_data    (tile_cfg_rdata[4]),
    .merged_data   (config_read_chain[0])
  );

  prs_config_read_stage u_config_read_stage_1 (
    .previous_data (config_read_chain[0]),
    .north_select  (read_tile_select[1]),
    .north_data    (tile_cfg_rdata[1]),
    .south_select  (read_tile_select[5]),
    .south_data    (tile_cfg_rdata[5]),
    .merged_data   (config_read_chain[1])
  );

  prs_config_read_stage u_config_read_stage_2 (
    .previous_data (config_read_chain[1]),
    .north_select  (read_tile_select[2]),
    .north_data    (tile_cfg_rdata[2]),
    .south_select  (read_tile_select[6]),
    .south_data    (tile_cfg_rdata[6]),
    .merged_data   (config_read_chain[2])
  );

  prs_config_read_stage u_config_read_stage_3 (
    .previous_data (config_read_chain[2]),
    .north_select  (read_tile_select[3]),
    .north_data    (tile_cfg_rdata[3]),
    .south_select  (read_tile_select[7]),
    .south_data    (tile_cfg_rdata[7]),
    .merged_data   (config_read_chain[3])
  );

  assign config_read_data = config_read_chain[3];

  // Scan paths to and from the tiles' chains, on the tiles' phases
  logic [3:0] phase_clock;

  assign phase_clock = {column_clock[3], column_clock[2], column_clock[1], core_clock};

  prs_tile_scan #(.PHASE(0)) u_tile_scan_0 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[17:0]),
    .tile_scan_in  (tile_scan_in[0]),
    .tile_scan_out (tile_scan_out[0]),
    .scan_out      (scan_out[17:0])
  );

  prs_tile_scan #(.PHASE(1)) u_tile_scan_1 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[35:18]),
    .tile_scan_in  (tile_scan_in[1]),
    .tile_scan_out (tile_scan_out[1]),
    .scan_out      (scan_out[35:18])
  );

  prs_tile_scan #(.PHASE(2)) u_tile_scan_2 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[53:36]),
    .tile_scan_in  (tile_scan_in[2]),
    .tile_scan_out (tile_scan_out[2]),
    .scan_out      (scan_out[53:36])
  );

  prs_tile_scan #(.PHASE(3)) u_tile_scan_3 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[71:54]),
    .tile_scan_in  (tile_scan_in[3]),
    .tile_scan_out (tile_scan_out[3]),
    .scan_out      (scan_out[71:54])
  );

  prs_tile_scan #(.PHASE(0)) u_tile_scan_4 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[89:72]),
    .tile_scan_in  (tile_scan_in[4]),
    .tile_scan_out (tile_scan_out[4]),
    .scan_out      (scan_out[89:72])
  );

  prs_tile_scan #(.PHASE(1)) u_tile_scan_5 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[107:90]),
    .tile_scan_in  (tile_scan_in[5]),
    .tile_scan_out (tile_scan_out[5]),
    .scan_out      (scan_out[107:90])
  );

  prs_tile_scan #(.PHASE(2)) u_tile_scan_6 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[125:108]),
    .tile_scan_in  (tile_scan_in[6]),
    .tile_scan_out (tile_scan_out[6]),
    .scan_out      (scan_out[125:108])
  );

  prs_tile_scan #(.PHASE(3)) u_tile_scan_7 (
    .phase_clock   (phase_clock),
    .scan_in       (scan_in[143:126]),
    .tile_scan_in  (tile_scan_in[7]),
    .tile_scan_out (tile_scan_out[7]),
    .scan_out      (scan_out[143:126])
  );
  // The top's own chains are stitched after synthesis
  assign scan_out[152:144] = '0;

endmodule
