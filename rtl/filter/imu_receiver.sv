// IMU port: the pins go straight into registers, then into two entries, so imu_ready is a flop
// and no pin drives more than one flop input.
module imu_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         imu_valid,
  input  logic [127:0] imu_data,
  output logic         imu_ready,
  input  logic         pop,
  output logic         pending,
  output logic [127:0] word
);

  // pin registers
  logic         arrived;
  logic [127:0] arrived_word;
  logic         accept;

  assign accept = imu_valid && imu_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= accept;
    end
  end

  always_ff @(posedge clk) begin
    arrived_word <= imu_data;
  end

  // two entries; the word in the pin register counts against them
  logic [127:0] second_word;
  logic [1:0]   count;
  logic [1:0]   count_next;

  assign count_next = count + 2'(arrived) - 2'(pop);
  assign pending = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      imu_ready <= 1'b0;
    end else begin
      count <= count_next;
      imu_ready <= 3'(count_next) + 3'(accept) < 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && count == 2'd2) begin
      word <= second_word;
    end else if (arrived && (count == 2'd0 || (pop && count == 2'd1))) begin
      word <= arrived_word;
    end
    if (arrived && ((count == 2'd1 && !pop) || (count == 2'd2 && pop))) begin
      second_word <= arrived_word;
    end
  end

endmodule
