// Reset synchronizer, asserted asynchronously and released on the clock
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // test bypass
  // The tester drives the reset directly in test_mode. The select is built from kit cells so that synthesis keeps
  // test_mode in front of the raw pin; a merged gate had a consensus term that let the pin through in func.
  logic functional_select;

  INVx2_ASAP7_75t_L u_bypass_inverter (
    .Y(functional_select),
    .A(test_mode)
  );

  AO22x2_ASAP7_75t_L u_bypass_mux (
    .Y(rst_n_out),
    .A1(stage[STAGES-1]),
    .A2(functional_select),
    .B1(arst_n),
    .B2(test_mode)
  );

endmodule
