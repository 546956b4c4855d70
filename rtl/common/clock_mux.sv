// Two-input clock mux on kit cells, so that synthesis keeps its structure
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  logic select_a;

  INVx2_ASAP7_75t_L u_select_inverter (
    .Y(select_a),
    .A(select_b)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .Y(clk_out),
    .A1(clk_a),
    .A2(select_a),
    .B1(clk_b),
    .B2(select_b)
  );

endmodule
