`timescale 1ns/1ps

// Output gated by its domain's reset: low with the pin, never unknown after it
module reset_gate_monitor (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              gated,
  input  logic [8*16-1:0]   label,
  output int                errors
);

  int cycles_since_release = 0;

  initial errors = 0;

  // The output must follow the pin's fall within the same instant, before any clock edge.
  always @(negedge reset_n) begin
    #0.001;
    if (gated !== 1'b0) begin
      errors++;
      $display("%0t ERROR %0s did not fall with the reset pin", $realtime, label);
    end
  end

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      cycles_since_release <= 0;
      if (gated !== 1'b0) begin
        errors++;
        $display("%0t ERROR %0s high while the reset pin is low", $realtime, label);
      end
    end else begin
      if (cycles_since_release < 1000)
        cycles_since_release <= cycles_since_release + 1;
      if (cycles_since_release > 8 && $isunknown(gated)) begin
        errors++;
        $display("%0t ERROR %0s unknown after reset", $realtime, label);
      end
    end
  end

endmodule
