// Unit testbench of the IMU port: a dense stream taken by random pops, in order and once each
`timescale 1ns / 1ps

module imu_receiver_tb;

  localparam int WORDS = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         imu_valid = 1'b0;
  logic [127:0] imu_data = '0;
  logic         imu_ready;
  logic         pop = 1'b0;
  logic         pending;
  logic [127:0] word;
  int           sent = 0;
  int           taken = 0;
  int           errors = 0;
  int           stalls = 0;

  always #0.5555 clk = !clk;

  imu_receiver dut (
    .clk(clk),
    .rst_n(rst_n),
    .imu_valid(imu_valid),
    .imu_data(imu_data),
    .imu_ready(imu_ready),
    .pop(pop),
    .pending(pending),
    .word(word)
  );

  // the sequencer pops only what is pending, as its program does
  always @(posedge clk) begin
    if (rst_n) begin
      if (imu_valid && imu_ready) begin
        sent++;
      end
      if (imu_valid && !imu_ready) begin
        stalls++;
      end
      if (pop) begin
        if (word != {4{32'(taken)}}) begin
          errors++;
        end
        taken++;
      end
      imu_valid <= sent < WORDS && ($urandom % 4) != 0;
      imu_data <= {4{32'(sent)}};
      pop <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && pending && ($urandom % 3) == 0) begin
      pop <= 1'b1;
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20 * WORDS) @(posedge clk);
    if (taken != WORDS || errors != 0 || stalls == 0) begin
      $error("IMU port: %0d of %0d words, %0d out of order, %0d stall cycles", taken, WORDS, errors, stalls);
      $display("0 passed, 1 failed");
    end else begin
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule
