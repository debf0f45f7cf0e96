// Behavioural model of the kit's clock-gate cell ICGx2_ASAP7_75t_L, for the four-state reset check only.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The latch is open while CLK is low.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
