// Reset synchronizer

module prs_reset_synchronizer (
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

  (* async_reg = "true" *) logic [1:0] stages;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Let the tester drive the reset straight from the pin. The bypass is one
  // AND-OR cell, so that with test mode held low the pin reaches nothing
  // beyond the stages' clear pins.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (reset_in_n),
    .A2 (test_mode_buffered),
    .B1 (stages[1]),
    .B2 (test_mode_inverted),
    .Y  (reset_out_n)
  );

endmodule
