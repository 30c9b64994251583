// Reset and request crossing bench

`timescale 1ps / 1ps

`include "crossings_request.svh"

module crossings_tb;

  localparam int Period = 1000;
  localparam int Step = 10;
  localparam longint Limit = 64'd100_000_000;
  localparam logic [31:0] IdValue = 32'h5052_5301;

  localparam int WriteCtrl = 0;
  localparam int WriteReadTile = 1;
  localparam int ReadId = 2;

  // Signals taken at flop D pins, which may change only at clk edges
  localparam int Watched = 11;
  localparam string Names [Watched] = '{
    "dut.u_clock_divider.reset_n",
    "dut.u_register_file.reset_n",
    "dut.u_tile_0.rst_n",
    "dut.u_tile_1.rst_n",
    "dut.u_tile_2.rst_n",
    "dut.u_tile_3.rst_n",
    "dut.u_tile_4.rst_n",
    "dut.u_tile_5.rst_n",
    "dut.u_tile_6.rst_n",
    "dut.u_tile_7.rst_n",
    `CROSSINGS_REQUEST_NAME
  };

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_clk_out;

  always #(Period / 2) clk = ~clk;

  // Run the design in functional mode
  prs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_sync      (1'b0),
    .hdr_valid     (8'h00),
    .hdr_start     (8'h00),
    .hdr_end       (8'h00),
    .hdr_profile   (48'h0),
    .hdr_data      (1024'h0),
    .vec_valid     (),
    .vec_data      (),
    .vec_hash      (),
    .vec_meta      (),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_clk_out   (axi_clk_out),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (153'h0),
    .scan_out      ()
  );

  // Tap the watched signals
  logic [Watched-1:0] watched;

  assign watched[0] = dut.u_clock_divider.reset_n;
  assign watched[1] = dut.u_register_file.reset_n;
  assign watched[2] = dut.u_tile_0.rst_n;
  assign watched[3] = dut.u_tile_1.rst_n;
  assign watched[4] = dut.u_tile_2.rst_n;
  assign watched[5] = dut.u_tile_3.rst_n;
  assign watched[6] = dut.u_tile_4.rst_n;
  assign watched[7] = dut.u_tile_5.rst_n;
  assign watched[8] = dut.u_tile_6.rst_n;
  assign watched[9] = dut.u_tile_7.rst_n;
  assign watched[10] = `CROSSINGS_REQUEST;

  // Record each change once the first clk edge has passed. The changes at time
  // zero are the simulator setting up the design, not crossings.
  logic armed = 1'b0;
  longint pending [Watched][$];
  int changes [Watched];
  int misses [Watched];

  initial begin
    @(posedge clk);
    armed = 1'b1;
  end

  for (genvar index = 0; index < Watched; index++) begin : g_watch
    always @(watched[index]) begin
      if (armed) begin
        pending[index].push_back(longint'($time));
        changes[index]++;
      end
    end
  end

  // Judge the changes before this edge against the edge before it. A change in
  // this edge's own time step waits for the next edge, so the order in which
  // the simulator runs the bench and the design within one time step does not
  // matter.
  longint edge_time = -1;

  always @(posedge clk) begin
    longint now;
    longint change;
    longint kept [$];

    now = longint'($time);
    for (int index = 0; index < Watched; index++) begin
      kept.delete();
      while (pending[index].size() > 0) begin
        change = pending[index].pop_front();
        if (change >= now) begin
          kept.push_back(change);
        end else if (change != edge_time) begin
          misses[index]++;
          if (misses[index] <= 3) begin
            $error("crossings: %s changed at %0d ps, %0d ps after the clk edge at %0d ps", Names[index],
                   change, change - edge_time, edge_time);
          end
        end
      end
      pending[index] = kept;
    end
    edge_time = now;
  end

  // Stop a bench that hangs
  initial begin
    #(Limit);
    $error("crossings: FAIL, no end after %0d ps", Limit);
    $finish;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Start a transfer and hold each channel until the port takes it. Inputs
  // change at falling AXI edges, and ready is read there, half an AXI cycle
  // before the rising edge that takes the transfer.
  task automatic axi_start(input int kind, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    logic read_taken;

    @(negedge axi_clk_out);
    if (kind == ReadId) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 16'h0000;
    end else begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = (kind == WriteCtrl) ? 16'h0004 : 16'h0010;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
    end
    while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
      address_taken = s_axi_awvalid & s_axi_awready;
      data_taken = s_axi_wvalid & s_axi_wready;
      read_taken = s_axi_arvalid & s_axi_arready;
      @(negedge axi_clk_out);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (read_taken) s_axi_arvalid = 1'b0;
    end
  endtask

  // Wait for the response and check it
  task automatic axi_finish(input int kind);
    if (kind == ReadId) begin
      do @(negedge axi_clk_out); while (s_axi_rvalid !== 1'b1);
      if (s_axi_rresp !== 2'b00 || s_axi_rdata !== IdValue) begin
        $error("crossings: read of ID gave %h with response %b", s_axi_rdata, s_axi_rresp);
      end
    end else begin
      do @(negedge axi_clk_out); while (s_axi_bvalid !== 1'b1);
      if (s_axi_bresp !== 2'b00) begin
        $error("crossings: write of %h gave response %b", s_axi_awaddr, s_axi_bresp);
      end
    end
    @(negedge axi_clk_out);
  endtask

  // Wait until the port requests the access from the core side
  task automatic wait_request();
    while (dut.u_axi_slave.request !== 1'b1) @(negedge clk);
  endtask

  int transfers = 0;
  int core_falls = 0;
  int axi_falls = 0;
  int total_misses = 0;
  int silent = 0;

  initial begin
    int kind;

    $display("crossings: watching %0d signals, clk period %0d ps, offsets 0 to %0d ps in steps of %0d ps",
             Watched, Period, Period - Step, Step);
    $display("crossings: request flop D pin %s", Names[Watched-1]);

    // Release both resets away from any edge
    cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(4);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    repeat (3) @(posedge axi_clk_out);

    // Drop the core reset at each offset during a transfer, which then completes
    for (int offset = 0; offset < Period; offset += Step) begin
      kind = transfers % 3;
      axi_start(kind, transfers);
      wait_request();
      cycles(transfers % 4);
      @(posedge clk);
      #(offset) rst_n = 1'b0;
      core_falls++;
      cycles(3);
      @(posedge clk);
      #(offset) rst_n = 1'b1;
      axi_finish(kind);
      transfers++;
      if (offset % 100 == 90) begin
        $display("crossings: rst_n fell at offsets up to %0d ps, %0d transfers done", offset, transfers);
      end
    end

    // Drop the AXI reset at each offset while the request is high
    for (int offset = 0; offset < Period; offset += Step) begin
      kind = transfers % 3;
      axi_start(kind, transfers);
      wait_request();
      cycles(transfers % 4);
      @(posedge clk);
      #(offset);
      if (dut.u_axi_slave.request !== 1'b1) begin
        $error("crossings: the request was low when s_axi_aresetn fell at offset %0d ps", offset);
      end
      s_axi_aresetn = 1'b0;
      axi_falls++;
      #1;
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
        $error("crossings: the port's ready and valid outputs stayed up in the AXI reset at offset %0d ps", offset);
      end
      cycles(4);
      @(posedge clk);
      #(offset) s_axi_aresetn = 1'b1;

      // Let the AXI side leave reset and the core side end the cut access
      repeat (3) @(posedge axi_clk_out);
      cycles(12);
      transfers++;
      if (offset % 100 == 90) begin
        $display("crossings: s_axi_aresetn fell at offsets up to %0d ps", offset);
      end
    end

    // Judge the last changes, then report each signal
    cycles(4);
    for (int index = 0; index < Watched; index++) begin
      $display("crossings: %s changed %0d times, %0d away from a clk edge", Names[index], changes[index],
               misses[index]);
      total_misses += misses[index];
      if (changes[index] == 0) begin
        $error("crossings: %s never changed, so the bench did not exercise it", Names[index]);
        silent++;
      end
    end
    if (total_misses == 0 && silent == 0) begin
      $display("crossings: PASS, %0d falls of rst_n and %0d of s_axi_aresetn, every watched change at a clk edge",
               core_falls, axi_falls);
    end else begin
      $error("crossings: FAIL, %0d changes away from a clk edge, %0d signals never changed", total_misses, silent);
    end
    $finish;
  end

endmodule
