// Four-state model of the library's integrated clock gate for Icarus.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  // Transparent while the clock is low, as the cell's latch is.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
