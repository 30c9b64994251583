// Register file, core clock side

module prs_register_file #(
  parameter int TCAM_ENTRIES = prs_pkg::TcamEntries
) (
  input  logic              clock,
  input  logic              reset_n,
  // The AXI clock's level: while it is low, the next core edge is a rising
  // edge of the AXI clock
  input  logic              axi_clock_level,

  input  logic              request,
  input  logic              request_write,
  input  logic [15:0]       request_address,
  input  logic [31:0]       request_write_data,
  input  logic              request_strobe_full,
  output logic              response_done,
  output logic              response_error,
  output logic [31:0]       response_read_data,

  output logic              enable,
  input  logic              pipe_empty,
  input  logic              sync_seen,
  input  logic [7:0][31:0]  accept_count,
  input  logic [7:0][31:0]  drop_count,

  output logic              cfg_write,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  output logic [7:0]        read_tile_select,
  input  logic [31:0]       config_read_data,

  output logic              mask_access_enable,
  output logic              mask_access_write,
  output logic [5:0]        mask_access_profile,
  output logic [255:0]      mask_access_write_data,
  input  logic [255:0]      mask_read_data
);

  localparam logic [31:0] IdValue = 32'h5052_5301;
  localparam logic [7:0]  ParseStartConfig = 8'h98;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_ISSUE,
    STEP_TILE,
    STEP_SPINE,
    STEP_WAIT,
    STEP_DONE
  } step_t;

  step_t step;
  step_t step_next;
  logic  request_synchronized;
  logic  request_seen;

  logic [2:0]       read_tile;
  logic [6:0][31:0] staging;

  logic idle;

  assign idle = ~enable & pipe_empty;

  // Decode the request address. The AXI side holds the request steady, so the
  // decode is registered ahead of the sequence to keep it off the write paths.
  logic        aligned;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_parse_start;
  logic        is_read_tile;
  logic        is_counter;
  logic        is_tcam;
  logic        is_field;
  logic        is_mask;
  logic        mapped;
  logic        writable;
  logic [7:0]  tile_config_address;
  logic [31:0] local_word;

  assign aligned = (request_address[1:0] == 2'b00);
  assign is_id = (request_address == 16'h0000);
  assign is_ctrl = (request_address == 16'h0004);
  assign is_status = (request_address == 16'h0008);
  assign is_parse_start = (request_address == 16'h000C);
  assign is_read_tile = (request_address == 16'h0010);
  assign is_counter = aligned & (request_address[15:6] == 10'h004);
  assign is_tcam = aligned & (request_address[15:12] == 4'h1) & (request_address[11:4] < 8'(TCAM_ENTRIES));
  assign is_field = aligned & (request_address[15:8] == 8'h20) & (request_address[7:2] < 6'd24);
  assign is_mask = aligned & (request_address[15:11] == 5'b01000);

  assign mapped = is_id | is_ctrl | is_status | is_parse_start | is_read_tile | is_counter | is_tcam | is_field | is_mask;
  assign writable = is_ctrl | is_read_tile | is_parse_start | is_tcam | is_field | is_mask;

  always_comb begin
    if (is_parse_start) begin
      tile_config_address = ParseStartConfig;
    end else if (is_field) begin
      tile_config_address = {3'b100, request_address[6:2]};
    end else begin
      tile_config_address = {1'b0, request_address[8:2]};
    end
  end

  // Select the top's own read word
  always_comb begin
    local_word = '0;
    if (is_id) begin
      local_word = IdValue;
    end else if (is_ctrl) begin
      local_word = {31'h0, enable};
    end else if (is_status) begin
      local_word = {30'h0, sync_seen, idle};
    end else if (is_read_tile) begin
      local_word = {29'h0, read_tile};
    end else if (is_counter && request_address[2]) begin
      local_word = drop_count[request_address[5:3]];
    end else if (is_counter) begin
      local_word = accept_count[request_address[5:3]];
    end
  end

  logic        target_ctrl;
  logic        target_read_tile;
  logic        target_tile_config;
  logic        target_mask;
  logic        refused;
  logic [7:0]  target_config_address;
  logic [2:0]  target_mask_word;
  logic [5:0]  target_mask_profile;
  logic [31:0] target_local_word;

  always_ff @(posedge clock) begin
    target_ctrl <= is_ctrl;
    target_read_tile <= is_read_tile;
    target_tile_config <= is_parse_start | is_tcam | is_field;
    target_mask <= is_mask;
    refused <= ~mapped | (request_write & (~writable | ~request_strobe_full));
    target_config_address <= tile_config_address;
    target_mask_word <= request_address[4:2];
    target_mask_profile <= request_address[10:5];
    target_local_word <= local_word;
  end

  // Refuse program accesses while the pipe runs, but for reads of the tiles'
  // program, which are always safe
  logic error;

  always_comb begin
    if (request_write) begin
      error = refused | ((target_tile_config | target_mask) & ~idle);
    end else begin
      error = refused | (target_mask & ~idle);
    end
  end

  // Step through one access. The request drops as soon as the AXI reset
  // asserts, at any time in the cycle, so it passes a synchronizing flop
  // before anything uses it. The sequence restarts after a core reset, so a
  // transfer that the AXI side holds acts on the state that the reset left.
  logic start;
  logic write_accepted;
  logic read_accepted;

  assign start = (step == STEP_IDLE) & request_seen;
  assign write_accepted = start & request_write & ~error;
  assign read_accepted = start & ~request_write & ~error;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_synchronized <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_synchronized <= request;
      request_seen <= request_synchronized;
    end
  end

  // Step on while the request stands. An access whose request an AXI reset
  // took away ends at once, so that its done flag cannot answer the port's
  // next transfer.
  always_comb begin
    case (step)
      STEP_IDLE: step_next = STEP_ISSUE;
      STEP_ISSUE: step_next = STEP_TILE;
      STEP_TILE: step_next = STEP_SPINE;
      STEP_SPINE: step_next = STEP_WAIT;
      default: step_next = STEP_DONE;
    endcase
    if (!request_seen) begin
      step_next = STEP_IDLE;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_next;
    end
  end

  // Tell the AXI side that the access is done. The flop changes only at core
  // edges at which the AXI clock falls, so that at each rising AXI edge it
  // holds the value of the edge before, whatever the order in which the two
  // clocks' flops take that edge. The error and the read word are loaded
  // before the step reaches its end and stay there while it lasts.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_done <= 1'b0;
    end else if (axi_clock_level) begin
      response_done <= (step_next == STEP_DONE);
    end
  end

  // Write the top's own registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      enable <= 1'b0;
      read_tile <= 3'd0;
    end else if (write_accepted) begin
      if (target_ctrl) begin
        enable <= request_write_data[0];
      end
      if (target_read_tile) begin
        read_tile <= request_write_data[2:0];
      end
    end
  end

  // Fill the mask staging register from words 0 to 6
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staging <= '0;
    end else if (write_accepted && target_mask && target_mask_word != 3'd7) begin
      staging[target_mask_word] <= request_write_data;
    end
  end

  // Select the tile whose word the read-back chain passes
  always_comb begin
    read_tile_select = '0;
    read_tile_select[read_tile] = 1'b1;
  end

  // Broadcast program writes and address the tiles' read-back
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= 8'h00;
    end else begin
      cfg_write <= write_accepted & target_tile_config;
      if (start && target_tile_config) begin
        cfg_addr <= target_config_address;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_accepted && target_tile_config) begin
      cfg_wdata <= request_write_data;
    end
  end

  // Access the mask table for one cycle. The profile must be zero between
  // accesses, because it is ORed with the tiles' requests.
  logic mask_row_write;
  logic mask_row_read;

  assign mask_row_write = write_accepted & target_mask & (target_mask_word == 3'd7);
  assign mask_row_read = read_accepted & target_mask;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mask_access_enable <= 1'b0;
      mask_access_write <= 1'b0;
      mask_access_profile <= 6'd0;
    end else begin
      mask_access_enable <= mask_row_write | mask_row_read;
      mask_access_write <= mask_row_write;
      mask_access_profile <= (mask_row_write | mask_row_read) ? target_mask_profile : 6'd0;
    end
  end

  assign mask_access_write_data = {request_write_data, staging};

  // Hold what the read returns until the data is there
  logic        read_from_tile;
  logic        read_from_mask;
  logic [2:0]  read_mask_word;
  logic [31:0] read_local_word;

  always_ff @(posedge clock) begin
    if (start) begin
      response_error <= error;
      read_from_tile <= read_accepted & target_tile_config;
      read_from_mask <= mask_row_read;
      read_mask_word <= target_mask_word;
      read_local_word <= read_accepted ? target_local_word : 32'h0;
    end
  end

  // Register the word at the end of the read-back chain. The tile's word is on
  // its pins two cycles after the address, so it is here in the wait step.
  logic [31:0] tile_read_data;

  always_ff @(posedge clock) begin
    tile_read_data <= config_read_data;
  end

  // Capture the read word as the sequence ends
  logic [31:0] mask_word_data;

  assign mask_word_data = mask_read_data[32*read_mask_word +: 32];

  always_ff @(posedge clock) begin
    if (step == STEP_WAIT) begin
      if (read_from_tile) begin
        response_read_data <= tile_read_data;
      end else if (read_from_mask) begin
        response_read_data <= mask_word_data;
      end else begin
        response_read_data <= read_local_word;
      end
    end
  end

endmodule
