// Pose port: output register and skid register, so pose_ready only feeds flops
module pose_transmitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         pose_valid,
  output logic [255:0] pose_data,
  input  logic         pose_ready
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         take;
  logic         load_output;
  logic         load_skid;

  assign take = in_valid && in_ready;
  assign load_output = (!pose_valid || pose_ready) && (skid_valid || take);
  assign load_skid = take && pose_valid && !pose_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (!pose_valid || pose_ready) begin
        pose_valid <= skid_valid || take;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (take) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Each data register has its own gate, so pose_ready reaches only the two gate enables.
  logic output_clock;
  logic skid_clock;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge output_clock) begin
    pose_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
