// Ring clock source: rclk in functional mode, gated sclk in test mode
module test_clock_mux (
  input  logic rclk,
  input  logic sclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] test_domain,
  output logic clk_out
);

  logic capture_selected;
  logic gated_sclk;

  // sclk always runs in shift and reaches the ring in capture only when selected
  assign capture_selected = test_domain == lobelia_pkg::DOMAIN_RCLK;

  clock_gate u_sclk_gate (
    .clk(sclk),
    .enable(capture_selected),
    .test_enable(scan_en),
    .gclk(gated_sclk)
  );

  clock_mux u_clock_mux (
    .clk_a(rclk),
    .clk_b(gated_sclk),
    .select_b(test_mode),
    .clk_out(clk_out)
  );

endmodule
