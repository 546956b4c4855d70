// Unit testbench of the pose queue: order, and the drop of the oldest pose when it is full
`timescale 1ns / 1ps

module pose_history_tb;

  localparam int POSES = 80;
  localparam int WAITING = 62;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         write = 1'b0;
  logic [1:0]   word = '0;
  logic [63:0]  wdata = '0;
  logic         push = 1'b0;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b0;
  logic [15:0]  dropped;
  int           errors = 0;
  int           received = 0;
  int           expected [$];

  always #0.5555 clk = !clk;

  pose_history dut (
    .clk(clk),
    .rst_n(rst_n),
    .write(write),
    .word(word),
    .wdata(wdata),
    .push(push),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .dropped(dropped)
  );

  // every word of pose n carries n and its word number
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      for (int k = 0; k < 4; k++) begin
        if (out_data[64 * k +: 64] != {32'(expected[0]), 32'(k)}) begin
          $display("pose %0d word %0d: got %016x", expected[0], k, out_data[64 * k +: 64]);
          errors++;
        end
      end
      void'(expected.pop_front());
      received++;
    end
  end

  task automatic send_pose(input int n);
    for (int k = 0; k < 4; k++) begin
      @(posedge clk);
      write <= 1'b1;
      word <= 2'(k);
      wdata <= {32'(n), 32'(k)};
    end
    @(posedge clk);
    write <= 1'b0;
    push <= 1'b1;
    @(posedge clk);
    push <= 1'b0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // the port is stalled: the first pose is claimed, 62 wait, the rest push out the oldest
    for (int n = 0; n < POSES; n++) begin
      send_pose(n);
    end
    expected.push_back(0);
    for (int n = POSES - WAITING; n < POSES; n++) begin
      expected.push_back(n);
    end
    repeat (10) @(posedge clk);
    if (dropped != 16'(POSES - 1 - WAITING)) begin
      $display("dropped %0d, expected %0d", dropped, POSES - 1 - WAITING);
      errors++;
    end

    // the port opens with random back-pressure
    repeat (2000) begin
      @(posedge clk);
      out_ready <= ($urandom % 3) != 0;
    end
    if (received != WAITING + 1 || expected.size() != 0) begin
      $display("received %0d poses, %0d still expected", received, expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("pose queue: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
