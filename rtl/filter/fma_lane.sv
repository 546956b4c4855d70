// FP32 fused multiply-add lane, result = a*b + c with one rounding to nearest even.
// The product is formed as two partial products and added to the aligned addend in a 77-bit window
// anchored at the product, so only one carry-propagate add sits between the multiplier and the
// normalizer. Subnormal inputs and results are flushed to zero with their sign, and any NaN gives the
// canonical quiet NaN. Latency is five cycles with one new operation every cycle.
module fma_lane #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      a,
  input  logic [31:0]      b,
  input  logic [31:0]      c,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int WINDOW_W = 77;

  typedef enum logic [1:0] {
    KIND_NUMBER,
    KIND_NAN,
    KIND_INFINITY,
    KIND_ZERO
  } kind_t;

  // clock gate
  logic gclk;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic lane_busy;

  assign lane_busy = in_valid | valid_1 | valid_2 | valid_3 | valid_4 | out_valid | ~rst_n;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(lane_busy),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // unpack with flush to zero
  logic       sign_a;
  logic       sign_b;
  logic       sign_c;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic       zero_a;
  logic       zero_b;
  logic       zero_c;
  logic       inf_a;
  logic       inf_b;
  logic       inf_c;
  logic       nan_a;
  logic       nan_b;
  logic       nan_c;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = exp_a == 8'hFF && a[22:0] == 23'd0;
  assign inf_b = exp_b == 8'hFF && b[22:0] == 23'd0;
  assign inf_c = exp_c == 8'hFF && c[22:0] == 23'd0;
  assign nan_a = exp_a == 8'hFF && a[22:0] != 23'd0;
  assign nan_b = exp_b == 8'hFF && b[22:0] != 23'd0;
  assign nan_c = exp_c == 8'hFF && c[22:0] != 23'd0;
  assign mant_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, b[22:0]};
  assign mant_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // result kind
  // A zero product with a nonzero addend goes through the datapath, which returns the addend exactly.
  logic  sign_product;
  logic  zero_product;
  logic  inf_product;
  logic  invalid;
  kind_t kind;
  logic  kind_sign;

  assign sign_product = sign_a ^ sign_b;
  assign zero_product = zero_a | zero_b;
  assign inf_product = inf_a | inf_b;
  assign invalid = nan_a | nan_b | nan_c | (inf_product & zero_product) | (inf_product & inf_c & (sign_product != sign_c));

  always_comb begin
    if (invalid) begin
      kind = KIND_NAN;
      kind_sign = 1'b0;
    end else if (inf_product) begin
      kind = KIND_INFINITY;
      kind_sign = sign_product;
    end else if (inf_c) begin
      kind = KIND_INFINITY;
      kind_sign = sign_c;
    end else if (zero_product && zero_c) begin
      kind = KIND_ZERO;
      kind_sign = sign_product & sign_c;
    end else begin
      kind = KIND_NUMBER;
      kind_sign = 1'b0;
    end
  end

  // exponents and addend shift
  // The anchor exponent is the product's, raised to exp_c - 27 when the addend is far larger. The
  // product then stands in for any value below a quarter of the addend's last place, which rounds alike.
  // A zero product takes the addend's anchor too.
  logic signed [10:0] exp_product;
  logic signed [10:0] exp_difference;
  logic signed [10:0] exp_anchor;
  logic [6:0]         shift_c;

  assign exp_product = $signed({3'd0, exp_a}) + $signed({3'd0, exp_b}) - 11'sd127;
  assign exp_difference = exp_product - $signed({3'd0, exp_c}) + 11'sd27;

  always_comb begin
    if (!zero_product && (zero_c || exp_difference >= 11'sd0)) begin
      exp_anchor = exp_product;
    end else begin
      exp_anchor = $signed({3'd0, exp_c}) - 11'sd27;
    end
  end

  always_comb begin
    if (zero_product || exp_difference <= 11'sd0) begin
      shift_c = 7'd0;
    end else if (exp_difference >= 11'sd76) begin
      shift_c = 7'd76;
    end else begin
      shift_c = exp_difference[6:0];
    end
  end

  // addend alignment
  // Bits shifted out below the window are ORed into bit 0. That rounds the sum to odd at least two places
  // below the final rounding point, so the final rounding is the same as that of the exact sum.
  logic [99:0]         addend_shifted;
  logic [WINDOW_W-1:0] addend_window;

  assign addend_shifted = {mant_c, 76'd0} >> shift_c;
  assign addend_window = {1'b0, addend_shifted[99:25], addend_shifted[24] | (|addend_shifted[23:0])};

  // partial products
  logic [35:0] partial_low;
  logic [35:0] partial_high;

  assign partial_low = mant_a * mant_b[11:0];
  assign partial_high = mant_a * mant_b[23:12];

  // stage 1
  logic [TAG_W-1:0]    tag_1;
  logic [35:0]         partial_low_1;
  logic [35:0]         partial_high_1;
  logic [WINDOW_W-1:0] addend_1;
  logic                subtract_1;
  logic                sign_product_1;
  logic                sign_c_1;
  logic signed [10:0]  exp_anchor_1;
  kind_t               kind_1;
  logic                kind_sign_1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    tag_1 <= in_tag;
    partial_low_1 <= partial_low;
    partial_high_1 <= partial_high;
    addend_1 <= addend_window;
    subtract_1 <= sign_product ^ sign_c;
    sign_product_1 <= sign_product;
    sign_c_1 <= sign_c;
    exp_anchor_1 <= exp_anchor;
    kind_1 <= kind;
    kind_sign_1 <= kind_sign;
  end

  // product and addend summed in both orders
  logic [47:0]         product;
  logic [WINDOW_W-1:0] product_window;
  logic [WINDOW_W-1:0] sum_add;
  logic [WINDOW_W:0]   sum_product_first;
  logic [WINDOW_W-1:0] sum_addend_first;
  logic [WINDOW_W-1:0] magnitude;
  logic                sign_sum;

  assign product = {12'd0, partial_low_1} + {partial_high_1, 12'd0};
  assign product_window = {27'd0, product, 2'd0};
  assign sum_add = product_window + addend_1;
  assign sum_product_first = {1'b0, product_window} - {1'b0, addend_1};
  assign sum_addend_first = addend_1 - product_window;

  always_comb begin
    if (!subtract_1) begin
      magnitude = sum_add;
      sign_sum = sign_product_1;
    end else if (sum_product_first[WINDOW_W]) begin
      magnitude = sum_addend_first;
      sign_sum = sign_c_1;
    end else begin
      magnitude = sum_product_first[WINDOW_W-1:0];
      sign_sum = sign_product_1;
    end
  end

  // stage 2
  logic [TAG_W-1:0]    tag_2;
  logic [WINDOW_W-1:0] magnitude_2;
  logic                sign_2;
  logic signed [10:0]  exp_anchor_2;
  kind_t               kind_2;
  logic                kind_sign_2;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    tag_2 <= tag_1;
    magnitude_2 <= magnitude;
    sign_2 <= sign_sum;
    exp_anchor_2 <= exp_anchor_1;
    kind_2 <= kind_1;
    kind_sign_2 <= kind_sign_1;
  end

  // leading zero count
  logic [6:0] leading_zeros;
  logic       exact_zero;

  always_comb begin
    leading_zeros = 7'd77;
    for (int i = 0; i < WINDOW_W; i++) begin
      if (magnitude_2[i]) begin
        leading_zeros = 7'(WINDOW_W - 1 - i);
      end
    end
  end

  assign exact_zero = magnitude_2 == '0;

  // stage 3
  logic [TAG_W-1:0]    tag_3;
  logic [WINDOW_W-1:0] magnitude_3;
  logic [6:0]          leading_zeros_3;
  logic                exact_zero_3;
  logic                sign_3;
  logic signed [10:0]  exp_anchor_3;
  kind_t               kind_3;
  logic                kind_sign_3;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge gclk) begin
    tag_3 <= tag_2;
    magnitude_3 <= magnitude_2;
    leading_zeros_3 <= leading_zeros;
    exact_zero_3 <= exact_zero;
    sign_3 <= sign_2;
    exp_anchor_3 <= exp_anchor_2;
    kind_3 <= kind_2;
    kind_sign_3 <= kind_sign_2;
  end

  // normalize
  // Bit 76 of the window weighs 2^28 times the product's leading bit, hence the +28.
  logic [WINDOW_W-1:0] normalized;
  logic signed [10:0]  exp_normalized;
  logic                sticky;

  assign normalized = magnitude_3 << leading_zeros_3;
  assign exp_normalized = exp_anchor_3 + 11'sd28 - $signed({4'd0, leading_zeros_3});
  assign sticky = |normalized[51:0];

  // stage 4
  logic [TAG_W-1:0]   tag_4;
  logic [23:0]        mantissa_4;
  logic               round_4;
  logic               sticky_4;
  logic               exact_zero_4;
  logic               sign_4;
  logic signed [10:0] exp_4;
  kind_t              kind_4;
  logic               kind_sign_4;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge gclk) begin
    tag_4 <= tag_3;
    mantissa_4 <= normalized[76:53];
    round_4 <= normalized[52];
    sticky_4 <= sticky;
    exact_zero_4 <= exact_zero_3;
    sign_4 <= sign_3;
    exp_4 <= exp_normalized;
    kind_4 <= kind_3;
    kind_sign_4 <= kind_sign_3;
  end

  // round to nearest even
  logic               round_up;
  logic [24:0]        mantissa_rounded;
  logic signed [10:0] exp_rounded;
  logic [31:0]        packed_value;

  assign round_up = round_4 & (sticky_4 | mantissa_4[0]);
  assign mantissa_rounded = {1'b0, mantissa_4} + {24'd0, round_up};
  assign exp_rounded = exp_4 + $signed({10'd0, mantissa_rounded[24]});

  // range
  // An exponent field of 0 with 24 ones rounds up to the smallest normal under IEEE subnormal rounding,
  // so that case gives 2^-126 even when the round bit is clear, to match the flushed reference.
  always_comb begin
    if (kind_4 == KIND_NAN) begin
      packed_value = QUIET_NAN;
    end else if (kind_4 == KIND_INFINITY) begin
      packed_value = {kind_sign_4, 8'hFF, 23'd0};
    end else if (kind_4 == KIND_ZERO) begin
      packed_value = {kind_sign_4, 31'd0};
    end else if (exact_zero_4) begin
      packed_value = 32'd0;
    end else if (exp_rounded >= 11'sd255) begin
      packed_value = {sign_4, 8'hFF, 23'd0};
    end else if (exp_4 >= 11'sd1) begin
      packed_value = {sign_4, exp_rounded[7:0], mantissa_rounded[22:0]};
    end else if (exp_4 == 11'sd0 && mantissa_4 == 24'hFF_FFFF) begin
      packed_value = {sign_4, 8'd1, 23'd0};
    end else begin
      packed_value = {sign_4, 31'd0};
    end
  end

  // stage 5
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_4;
    end
  end

  always_ff @(posedge gclk) begin
    out_tag <= tag_4;
    result <= packed_value;
  end

endmodule
