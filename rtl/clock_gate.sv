// Clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's latch-based gate: the enable is latched while clk is low, so gated_clk never glitches
  ICGx4_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
