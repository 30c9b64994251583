// Reset synchronizer

module prs_reset_synchronizer #(
  // 0: the output asserts at once; 1: at a clock edge
  parameter bit AssertAtEdge = 1'b0
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic test_mode_buffered;
  logic test_mode_inverted;
  logic clear_n;

  // Buffer the test mode so that case analysis has one pin to name
  BUFx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (test_mode_buffered)
  );

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode_buffered),
    .Y (test_mode_inverted)
  );

  // The pin clears the stages only in functional mode. In test mode the
  // tester drives the reset straight through the bypass, and the stages are
  // plain flops with no clear to time against the test clock.
  OR2x2_ASAP7_75t_R u_clear (
    .A (reset_in_n),
    .B (test_mode_buffered),
    .Y (clear_n)
  );

  // The synchronized reset, before the test-mode bypass
  logic synchronized_n;

  if (AssertAtEdge) begin : g_at_edge
    // The pin clears the first stage at once; the second and third are plain
    // flops. Each stage that samples an asynchronous change loads only the
    // next stage, which takes its output a cycle later: the first stage
    // samples the pin's rise, the second the first stage's fall. The third
    // drives the output, which asserts at the second clock edge after the pin
    // falls and releases at the third edge after it rises, so that the core
    // takes the reset from the third edge after the fall to the third edge
    // after the rise, and a flop that takes it at its D pin never sees it
    // change within a cycle.
    (* async_reg = "true" *) logic [2:0] stages;

    always_ff @(posedge clock or negedge clear_n) begin
      if (!clear_n) begin
        stages[0] <= 1'b0;
      end else begin
        stages[0] <= 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      stages[2:1] <= stages[1:0];
    end

    assign synchronized_n = stages[2];
  end else begin : g_at_once
    // Assert at once, release on the second clock edge
    (* async_reg = "true" *) logic [1:0] stages;

    always_ff @(posedge clock or negedge clear_n) begin
      if (!clear_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end

    assign synchronized_n = stages[1];
  end

  // Let the tester drive the reset straight from the pin. The bypass is one
  // AND-OR cell, so that with test mode held low the pin reaches nothing
  // beyond the stages' clear pins.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (reset_in_n),
    .A2 (test_mode_buffered),
    .B1 (synchronized_n),
    .B2 (test_mode_inverted),
    .Y  (reset_out_n)
  );

endmodule
