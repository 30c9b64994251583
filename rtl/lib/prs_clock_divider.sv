// Clock divider by two

module prs_clock_divider (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic clock_out,
  output logic pin_out,
  output logic level_out
);

  logic divided;
  logic test_mode_inverted;

  // Hold the divided clock low in reset, and clear it in test mode
  always_ff @(posedge clock) begin
    if (!reset_n || test_mode) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // The divided clock for the AXI flops, through a buffer that the clock tree
  // builder follows
  BUFx4_ASAP7_75t_R u_cell (
    .A (divided),
    .Y (clock_out)
  );

  // The divided clock's level as data, for logic on the core clock that must
  // know whether its next edge is a rising edge of the divided clock (it is
  // while the level is low)
  BUFx2_ASAP7_75t_R u_level (
    .A (divided),
    .Y (level_out)
  );

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_inverted)
  );

  // The copy for the output pin, gated with test mode, so that the pin is low
  // as soon as test mode is entered and a constant in the test modes. The
  // divider's own flop holds its level while test_clk is quiet, and the clock
  // goes on from that level when test mode is left.
  AND2x4_ASAP7_75t_R u_pin_gate (
    .A (clock_out),
    .B (test_mode_inverted),
    .Y (pin_out)
  );

endmodule
