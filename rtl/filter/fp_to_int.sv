// FP32 to signed 32-bit integer, round to nearest even, saturating, two cycles
module fp_to_int #(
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

  // classify
  logic [7:0] exponent;
  logic       nan;
  logic       saturate;
  logic       below_half;

  assign exponent = value[30:23];
  assign nan = exponent == 8'hFF && value[22:0] != 23'd0;
  assign saturate = exponent >= 8'd158;
  assign below_half = exponent < 8'd126;

  // align, bit 33 of the shifted word weighs one
  logic [4:0]  shift;
  logic [63:0] aligned;

  assign shift = 5'(8'd157 - exponent);
  assign aligned = {1'b1, value[22:0], 40'd0} >> shift;

  // stage 1
  logic [TAG_W-1:0] tag_1;
  logic             valid_1;
  logic             sign_1;
  logic             nan_1;
  logic             saturate_1;
  logic             below_half_1;
  logic [30:0]      integer_1;
  logic             round_1;
  logic             sticky_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    sign_1 <= value[31];
    nan_1 <= nan;
    saturate_1 <= saturate;
    below_half_1 <= below_half;
    integer_1 <= aligned[63:33];
    round_1 <= aligned[32];
    sticky_1 <= |aligned[31:0];
  end

  // round, negate and saturate
  logic        round_up;
  logic [31:0] magnitude;
  logic [31:0] signed_value;

  assign round_up = round_1 & (sticky_1 | integer_1[0]);
  assign magnitude = {1'b0, integer_1} + {31'd0, round_up};
  assign signed_value = sign_1 ? -magnitude : magnitude;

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
    if (nan_1) begin
      result <= 32'h7FFF_FFFF;
    end else if (saturate_1) begin
      result <= sign_1 ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else if (below_half_1) begin
      result <= 32'd0;
    end else begin
      result <= signed_value;
    end
  end

endmodule
