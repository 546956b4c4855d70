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

  // The tester drives the reset directly in test_mode, so the pin bypasses the chain.
  assign rst_n_out = test_mode ? arst_n : stage[STAGES-1];

endmodule
