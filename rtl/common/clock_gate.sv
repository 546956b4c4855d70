// Clock gate built on the kit's latch-based ICG cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK(gclk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
