// Signed 32-bit integer to FP32, round to nearest even, two cycles
module fp_from_int #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      value,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      result
);

  // magnitude and leading zeros
  logic        sign;
  logic [31:0] magnitude;
  logic [5:0]  leading_zeros;

  assign sign = value[31];
  assign magnitude = sign ? -value : value;

  always_comb begin
    leading_zeros = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 6'(31 - i);
      end
    end
  end

  // stage 1
  logic [TAG_W-1:0] tag_1;
  logic             valid_1;
  logic             sign_1;
  logic [31:0]      magnitude_1;
  logic [5:0]       leading_zeros_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    sign_1 <= sign;
    magnitude_1 <= magnitude;
    leading_zeros_1 <= leading_zeros;
  end

  // normalize and round
  logic [31:0] normalized;
  logic        round_up;
  logic [24:0] mantissa_rounded;
  logic [7:0]  exp_rounded;
  logic [31:0] packed_value;

  assign normalized = magnitude_1 << leading_zeros_1[4:0];
  assign round_up = normalized[7] & ((|normalized[6:0]) | normalized[8]);
  assign mantissa_rounded = {1'b0, normalized[31:8]} + {24'd0, round_up};
  assign exp_rounded = 8'd158 - {2'd0, leading_zeros_1} + {7'd0, mantissa_rounded[24]};

  always_comb begin
    if (leading_zeros_1[5]) begin
      packed_value = 32'd0;
    end else begin
      packed_value = {sign_1, exp_rounded, mantissa_rounded[22:0]};
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_1;
    result <= packed_value;
  end

endmodule
