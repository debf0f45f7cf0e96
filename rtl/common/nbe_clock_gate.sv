// Clock gate built on the kit's integrated clock-gating cell.
module nbe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_L icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clock)
  );

endmodule
