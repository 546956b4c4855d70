// FP32 reciprocal: a 128-entry seed table and two fixed-point Newton steps x' = x + x*(1 - d*x).
// Each step's two products are split over two stages, and the second step keeps only the low bits of
// d*x, because 1 - d*x is known to be small. The result is within one unit in the last place and is
// not always correctly rounded. Latency is eight cycles with one new operation every cycle.
module fp_recip #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      d,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  typedef enum logic [1:0] {
    KIND_NUMBER,
    KIND_NAN,
    KIND_INFINITY,
    KIND_ZERO
  } kind_t;

  // seed table, entry i = round(2^18 / (257 + 2i))
  function automatic logic [9:0] seed_entry(input int index);
    int divisor;
    divisor = 257 + 2 * index;
    return 10'(((1 << 19) + divisor) / (2 * divisor));
  endfunction

  function automatic logic [127:0][9:0] seed_table();
    logic [127:0][9:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[i] = seed_entry(i);
    end
    return table_value;
  endfunction

  localparam logic [127:0][9:0] SEED = seed_table();

  // clock gate
  logic       gclk;
  logic [7:1] valid;
  logic       unit_busy;

  assign unit_busy = in_valid | (|valid) | out_valid | ~rst_n;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_busy),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[6:1], in_valid};
      out_valid <= valid[7];
    end
  end

  // unpack and classify
  logic [7:0]        exp_d;
  logic              zero_d;
  logic              nan_d;
  logic              inf_d;
  kind_t             kind;
  logic signed [8:0] exp_result;

  assign exp_d = d[30:23];
  assign zero_d = exp_d == 8'd0;
  assign nan_d = exp_d == 8'hFF && d[22:0] != 23'd0;
  assign inf_d = exp_d == 8'hFF && d[22:0] == 23'd0;
  assign exp_result = 9'sd253 - $signed({1'b0, exp_d});

  always_comb begin
    if (nan_d) begin
      kind = KIND_NAN;
    end else if (inf_d) begin
      kind = KIND_ZERO;
    end else if (zero_d) begin
      kind = KIND_INFINITY;
    end else begin
      kind = KIND_NUMBER;
    end
  end

  // stage 1
  logic [TAG_W-1:0]  tag_1;
  logic [22:0]       fraction_1;
  logic [9:0]        seed_1;
  logic              sign_1;
  logic signed [8:0] exp_1;
  kind_t             kind_1;

  always_ff @(posedge gclk) begin
    tag_1 <= in_tag;
    fraction_1 <= d[22:0];
    seed_1 <= SEED[d[22:16]];
    sign_1 <= d[31];
    exp_1 <= exp_result;
    kind_1 <= kind;
  end

  // first error, e0 = 1 - d*x0 with 33 fraction bits
  // Only the low 27 bits of d*x0 are formed because |e0| < 2^-7 for every mantissa.
  logic [33:0] product_0;
  logic [26:0] error_0;

  assign product_0 = {1'b1, fraction_1} * seed_1;
  assign error_0 = -product_0[26:0];

  // stage 2
  logic [TAG_W-1:0]  tag_2;
  logic [22:0]       fraction_2;
  logic [9:0]        seed_2;
  logic [26:0]       error_0_2;
  logic              sign_2;
  logic signed [8:0] exp_2;
  kind_t             kind_2;

  always_ff @(posedge gclk) begin
    tag_2 <= tag_1;
    fraction_2 <= fraction_1;
    seed_2 <= seed_1;
    error_0_2 <= error_0;
    sign_2 <= sign_1;
    exp_2 <= exp_1;
    kind_2 <= kind_1;
  end

  // first step, x1 with 26 fraction bits
  logic signed [37:0] correction_1;
  logic signed [37:0] correction_1_scaled;
  logic [25:0]        estimate_1;

  assign correction_1 = $signed({1'b0, seed_2}) * $signed(error_0_2);
  assign correction_1_scaled = correction_1 >>> 17;
  assign estimate_1 = {seed_2, 16'd0} + correction_1_scaled[25:0];

  // stage 3
  logic [TAG_W-1:0]  tag_3;
  logic [22:0]       fraction_3;
  logic [25:0]       estimate_1_3;
  logic              sign_3;
  logic signed [8:0] exp_3;
  kind_t             kind_3;

  always_ff @(posedge gclk) begin
    tag_3 <= tag_2;
    fraction_3 <= fraction_2;
    estimate_1_3 <= estimate_1;
    sign_3 <= sign_2;
    exp_3 <= exp_2;
    kind_3 <= kind_2;
  end

  // second error, partial products of d*x1 modulo 2^35
  logic [36:0] partial_low;
  logic [36:0] partial_high;

  assign partial_low = {1'b1, fraction_3} * estimate_1_3[12:0];
  assign partial_high = {1'b1, fraction_3} * estimate_1_3[25:13];

  // stage 4
  logic [TAG_W-1:0]  tag_4;
  logic [25:0]       estimate_1_4;
  logic [34:0]       partial_low_4;
  logic [21:0]       partial_high_4;
  logic              sign_4;
  logic signed [8:0] exp_4;
  kind_t             kind_4;

  always_ff @(posedge gclk) begin
    tag_4 <= tag_3;
    estimate_1_4 <= estimate_1_3;
    partial_low_4 <= partial_low[34:0];
    partial_high_4 <= partial_high[21:0];
    sign_4 <= sign_3;
    exp_4 <= exp_3;
    kind_4 <= kind_3;
  end

  // e1 = 1 - d*x1 with 34 fraction bits, below 2^-15
  logic [34:0] product_1;
  logic [34:0] error_1_full;

  assign product_1 = partial_low_4 + {partial_high_4, 13'd0};
  assign error_1_full = -product_1;

  // stage 5
  logic [TAG_W-1:0]  tag_5;
  logic [25:0]       estimate_1_5;
  logic [18:0]       error_1_5;
  logic              sign_5;
  logic signed [8:0] exp_5;
  kind_t             kind_5;

  always_ff @(posedge gclk) begin
    tag_5 <= tag_4;
    estimate_1_5 <= estimate_1_4;
    error_1_5 <= error_1_full[33:15];
    sign_5 <= sign_4;
    exp_5 <= exp_4;
    kind_5 <= kind_4;
  end

  // second step, partial products of x1*e1
  logic [35:0] step_low;
  logic [34:0] step_high;

  assign step_low = estimate_1_5 * error_1_5[9:0];
  assign step_high = estimate_1_5 * error_1_5[18:10];

  // stage 6
  logic [TAG_W-1:0]  tag_6;
  logic [25:0]       estimate_1_6;
  logic [35:0]       step_low_6;
  logic [34:0]       step_high_6;
  logic              sign_6;
  logic signed [8:0] exp_6;
  kind_t             kind_6;

  always_ff @(posedge gclk) begin
    tag_6 <= tag_5;
    estimate_1_6 <= estimate_1_5;
    step_low_6 <= step_low;
    step_high_6 <= step_high;
    sign_6 <= sign_5;
    exp_6 <= exp_5;
    kind_6 <= kind_5;
  end

  // x2 with 34 fraction bits, always in (0.5, 1)
  logic [44:0] step_sum;
  logic [33:0] estimate_2;

  assign step_sum = {9'd0, step_low_6} + {step_high_6, 10'd0};
  assign estimate_2 = {estimate_1_6, 8'd0} + {15'd0, step_sum[44:26]};

  // stage 7
  logic [TAG_W-1:0]  tag_7;
  logic [33:0]       estimate_2_7;
  logic              sign_7;
  logic signed [8:0] exp_7;
  kind_t             kind_7;

  always_ff @(posedge gclk) begin
    tag_7 <= tag_6;
    estimate_2_7 <= estimate_2;
    sign_7 <= sign_6;
    exp_7 <= exp_6;
    kind_7 <= kind_6;
  end

  // round 2*x2 to nearest even
  logic              round_up;
  logic [24:0]       mantissa_rounded;
  logic signed [8:0] exp_rounded;
  logic [31:0]       packed_value;

  assign round_up = estimate_2_7[9] & ((|estimate_2_7[8:0]) | estimate_2_7[10]);
  assign mantissa_rounded = {1'b0, estimate_2_7[33:10]} + {24'd0, round_up};
  assign exp_rounded = exp_7 + $signed({8'd0, mantissa_rounded[24]});

  always_comb begin
    if (kind_7 == KIND_NAN) begin
      packed_value = QUIET_NAN;
    end else if (kind_7 == KIND_INFINITY) begin
      packed_value = {sign_7, 8'hFF, 23'd0};
    end else if (kind_7 == KIND_ZERO || exp_rounded <= 9'sd0) begin
      packed_value = {sign_7, 31'd0};
    end else begin
      packed_value = {sign_7, exp_rounded[7:0], mantissa_rounded[22:0]};
    end
  end

  // stage 8
  always_ff @(posedge gclk) begin
    out_tag <= tag_7;
    result <= packed_value;
  end

endmodule
