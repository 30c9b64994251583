// Clock divider by two

module prs_clock_divider (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic clock_out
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

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_inverted)
  );

  // Gate the output with test mode, so that the divided clock is low as soon
  // as test mode is entered and the pin is a constant in the test modes. The
  // divider's own flop holds its level while test_clk is quiet, and the clock
  // goes on from that level when test mode is left.
  AND2x4_ASAP7_75t_R u_cell (
    .A (divided),
    .B (test_mode_inverted),
    .Y (clock_out)
  );

endmodule
