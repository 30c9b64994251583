// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 5.0;
  localparam int EXTRA = 16;

  logic test_clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  // scan_in before each rising edge since the last restart
  logic [CHAINS-1:0] history [$];
  logic [CHAINS-1:0] sampled;
  bit checking = 1'b1;
  int errors = 0;
  int checked = 0;

  // response of the last capture, one bit a chain and cycle
  logic [CHAINS-1:0] response [$];
  logic [CHAINS-1:0] load_data [$];

  // Tester protocol: scan_en changes only after two pulse-free periods, and
  // test_clock restarts no sooner than two periods after the change.
  realtime last_rise = -1.0e9;
  realtime last_change = -1.0e9;

  always @(scan_en) begin
    if ($realtime > 0 && $realtime - last_rise < 3 * PERIOD - 0.001) begin
      $error("scan_en changed %0.2f ns after a rising edge", $realtime - last_rise);
      errors++;
    end
    last_change = $realtime;
  end

  always @(posedge test_clock) begin
    if ($realtime - last_change < 2 * PERIOD - 0.001) begin
      $error("test_clock restarted %0.2f ns after scan_en changed", $realtime - last_change);
      errors++;
    end
    last_rise = $realtime;
  end

  // Compare scan_out with the bits shifted in, once each chain is full
  function automatic void compare(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = edge_index - LENGTH[chain] + 1;
      if (source < 0) continue;
      checked++;
      if (scan_out[chain] !== (history[source][chain] ^ INVERT[chain])) begin
        if (errors < 20)
          $display("[scan] %0t chain %0d: scan_out %b, expected %b (bit %0d of the run)", $time, chain,
                   scan_out[chain], history[source][chain] ^ INVERT[chain], source);
        errors++;
      end
    end
  endfunction

  // One period: rising edge, new scan_in 1 ns later, scan_out sampled 1 ns
  // before the next rising edge
  task automatic shift(input logic [CHAINS-1:0] data);
    history.push_back(scan_in);
    test_clock = 1'b1;
    #(1.0);
    scan_in = data;
    #(PERIOD / 2 - 1.0);
    test_clock = 1'b0;
    #(PERIOD / 2 - 1.0);
    sampled = scan_out;
    if (checking) compare(history.size() - 1);
    #(1.0);
  endtask

  task automatic idle(int periods);
    #(periods * PERIOD);
  endtask

  function automatic logic [CHAINS-1:0] alternating(int cycle);
    logic [CHAINS-1:0] data;
    for (int chain = 0; chain < CHAINS; chain++) data[chain] = (cycle + chain) % 2;
    return data;
  endfunction

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] data;
    for (int chain = 0; chain < CHAINS; chain++) data[chain] = $urandom_range(1);
    return data;
  endfunction

  // Load the chains, capture once with scan_en low, and unload. The bits
  // shifted in after the capture must come out after exactly LENGTH cycles.
  task automatic shift_capture_shift(input int run);
    int loaded;
    int changed = 0;
    int unknown = 0;
    logic [CHAINS-1:0] kept [$];

    // Each edge shifts the scan_in set one period before it, so the first
    // edge of the load would take the last bit of whatever ran before, which
    // differs between runs and reaches the last flop of a chain of the
    // longest length. Set the first bit of the load ahead of that edge.
    history.delete();
    scan_in = load_data[0];
    foreach (load_data[cycle]) shift(load_data[cycle]);
    kept = history;

    // capture pulse with two quiet periods around each scan_en change. No
    // chain sets a memory's contents or its held read data, which the shift
    // clocks may have changed, so the bench sets them alike before each
    // capture.
    idle(2);
    scan_en = 1'b0;
    idle(2);
    dut.preload_memories(1);
    history.delete();
    checking = 1'b0;
    shift(scan_in);
    response.delete();
    response.push_back(sampled);
    idle(2);
    scan_en = 1'b1;
    idle(2);

    // unload, checking the new bits as they arrive
    history.delete();
    checking = 1'b1;
    for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) begin
      shift(random_bits());
      if (cycle < LONGEST - 1) response.push_back(sampled);
    end

    // count the captured bits that differ from a plain shift
    loaded = kept.size();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LENGTH[chain]; bit_index++) begin
        logic got = response[bit_index][chain];
        logic shifted = kept[loaded - LENGTH[chain] + bit_index][chain] ^ INVERT[chain];
        if ($isunknown(got)) unknown++;
        else if (got !== shifted) changed++;
      end
    end
    $display("[scan] capture %0d: %0d captured bits differ from the loaded ones, %0d unknown", run,
             changed, unknown);
    if (unknown > 0) begin
      $error("capture %0d gave %0d unknown bits", run, unknown);
      errors++;
    end
    if (changed == 0) begin
      $error("capture %0d changed no bit", run);
      errors++;
    end
  endtask

  initial begin
    logic [CHAINS-1:0] first_response [$];
    int mismatches;

    $display("[scan] %0d chains, longest %0d flops, period %0.1f ns", CHAINS, LONGEST, PERIOD);
    idle(3);

    // alternating bits, then random bits, in one run
    for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) shift(alternating(cycle));
    $display("[scan] alternating: %0d cycles, %0d bits checked, %0d errors", history.size(), checked, errors);
    for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) shift(random_bits());
    $display("[scan] random: %0d cycles, %0d bits checked, %0d errors", history.size(), checked, errors);

    // the same load captured twice must give the same response
    for (int cycle = 0; cycle < LONGEST; cycle++) load_data.push_back(random_bits());
    shift_capture_shift(1);
    first_response = response;
    $display("[scan] after capture 1: %0d bits checked, %0d errors", checked, errors);
    idle(2);
    shift_capture_shift(2);
    mismatches = 0;
    foreach (response[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain] && response[cycle][chain] !== first_response[cycle][chain]) begin
          if (mismatches < 20)
            $display("[scan] chain %0d, bit %0d from scan_out: capture 1 gave %b, capture 2 %b", chain,
                     cycle, first_response[cycle][chain], response[cycle][chain]);
          mismatches++;
        end
      end
    end
    if (mismatches > 0) begin
      $error("the two captures differ in %0d bits", mismatches);
      errors++;
    end
    $display("[scan] after capture 2: %0d bits checked, %0d errors", checked, errors);

    if (errors == 0) $display("[scan] PASS: %0d chains, %0d bits checked", CHAINS, checked);
    else $error("[scan] FAIL: %0d errors", errors);
    $finish;
  end

endmodule
