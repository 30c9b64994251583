// Scan path between the scan ports and one tile's chains

// Every scan_in is captured by a head flop on phase 0. A tile on phase p
// climbs through one transit flop on each phase from 1 to p-1, and each step
// to a later phase passes a lockup latch that is transparent while the
// launching phase is low. The tile's chain returns through a lockup latch on
// phase 0 to a tail flop on phase 0, which drives scan_out. A tile on phase 0
// has no latch. The flops are plain: they hold no functional state, and the
// scan insertion leaves them as they are.

module prs_tile_scan #(
  parameter int PHASE = 0,
  parameter int CHAINS = 18
) (
  // phase_clock[0] is the core clock, phase_clock[k] the column clock k
  input  logic [3:0]        phase_clock,

  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] tile_scan_in,
  input  logic [CHAINS-1:0] tile_scan_out,
  output logic [CHAINS-1:0] scan_out
);

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    // stage[s] is the data that the step from phase s starts with
    logic [PHASE:0] stage;

    DFFHQNx1_ASAP7_75t_R u_head (
      .CLK (phase_clock[0]),
      .D   (scan_in[chain]),
      .QN  (stage[0])
    );

    for (genvar step = 0; step < PHASE; step++) begin : g_step
      logic held;

      DLLx1_ASAP7_75t_R u_lockup (
        .CLK (phase_clock[step]),
        .D   (stage[step]),
        .Q   (held)
      );

      if (step + 1 < PHASE) begin : g_transit
        DFFHQNx1_ASAP7_75t_R u_flop (
          .CLK (phase_clock[step+1]),
          .D   (held),
          .QN  (stage[step+1])
        );
      end else begin : g_last
        assign stage[step+1] = held;
      end
    end

    assign tile_scan_in[chain] = stage[PHASE];

    // Return to phase 0
    logic returned;

    if (PHASE > 0) begin : g_return
      DLLx1_ASAP7_75t_R u_lockup (
        .CLK (phase_clock[0]),
        .D   (tile_scan_out[chain]),
        .Q   (returned)
      );
    end else begin : g_direct
      assign returned = tile_scan_out[chain];
    end

    DFFHQNx1_ASAP7_75t_R u_tail (
      .CLK (phase_clock[0]),
      .D   (returned),
      .QN  (scan_out[chain])
    );
  end

endmodule
