// Unit testbench of the pose port's skid buffer: a dense stream under random back-pressure
`timescale 1ns / 1ps

module pose_transmitter_tb;

  localparam int WORDS = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         pose_valid;
  logic [255:0] pose_data;
  logic         pose_ready = 1'b0;
  int           sent = 0;
  int           received = 0;
  int           errors = 0;

  always #0.5555 clk = !clk;

  pose_transmitter dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .pose_valid(pose_valid),
    .pose_data(pose_data),
    .pose_ready(pose_ready)
  );

  // source offers word n until it is taken; sink checks that words arrive in order, once each
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent++;
      end
      if (pose_valid && pose_ready) begin
        if (pose_data != {8{32'(received)}}) begin
          errors++;
        end
        received++;
      end
      in_valid <= sent < WORDS && ($urandom % 5) != 0;
      in_data <= {8{32'(sent)}};
      pose_ready <= ($urandom % 3) != 0;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20 * WORDS) @(posedge clk);
    if (received != WORDS || errors != 0) begin
      $error("pose port: %0d of %0d words, %0d out of order", received, WORDS, errors);
      $display("0 passed, 1 failed");
    end else begin
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule
