`timescale 1ps/1ps
// Clock controllers synthesized alone, each driving one flop of its domain
module occ_harness (
  input  logic pclk,
  input  logic fclk,
  input  logic rclk,
  input  logic sclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] test_domain,
  output logic pclk_pin,
  output logic fclk_pin,
  output logic rclk_pin
);

  logic pclk_tree;
  logic fclk_tree;
  logic rclk_tree;
  logic pclk_toggle;
  logic fclk_toggle;
  logic rclk_toggle;

  occ_pclk u_pclk_occ (
    .functional_clk(pclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(pclk_tree)
  );

  occ_fclk u_fclk_occ (
    .functional_clk(fclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(fclk_tree)
  );

  test_clock_mux u_rclk_mux (
    .rclk(rclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .clk_out(rclk_tree)
  );

  // one flop per domain
  DFFHQNx1_ASAP7_75t_R u_pclk_flop (
    .QN(pclk_toggle),
    .D(pclk_toggle),
    .CLK(pclk_tree)
  );

  DFFHQNx1_ASAP7_75t_R u_fclk_flop (
    .QN(fclk_toggle),
    .D(fclk_toggle),
    .CLK(fclk_tree)
  );

  DFFHQNx1_ASAP7_75t_R u_rclk_flop (
    .QN(rclk_toggle),
    .D(rclk_toggle),
    .CLK(rclk_tree)
  );

  assign pclk_pin = u_pclk_flop.CLK;
  assign fclk_pin = u_fclk_flop.CLK;
  assign rclk_pin = u_rclk_flop.CLK;

endmodule
