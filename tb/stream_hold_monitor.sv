`timescale 1ns/1ps

// Valid/ready source rules on the pose stream
module stream_hold_monitor (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         valid,
  input  logic         ready,
  input  logic [255:0] data,
  output int           errors
);

  logic         waiting = 1'b0;
  logic [255:0] held = '0;

  initial errors = 0;

  // An offered word stays offered and unchanged until it is taken, unless the domain is reset.
  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && valid !== 1'b1) begin
        errors++;
        $display("%0t ERROR pose_valid withdrawn before pose_ready", $realtime);
      end
      if (waiting && valid === 1'b1 && data !== held) begin
        errors++;
        $display("%0t ERROR pose_data changed while waiting for pose_ready", $realtime);
      end
      if (valid === 1'b1 && $isunknown(data)) begin
        errors++;
        $display("%0t ERROR pose_data unknown while pose_valid is high", $realtime);
      end
      waiting <= valid === 1'b1 && ready !== 1'b1;
      if (valid === 1'b1)
        held <= data;
    end
  end

endmodule
