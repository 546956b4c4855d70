// FP32 fused multiply-add lane, result = a*b + c with one rounding to nearest even.
// The first stage aligns the addend and reduces the 24 partial products to four rows. The second
// compresses the rows and the addend to a carry-save pair and adds the low half of the window, passing
// the low carries on. The third finishes the add and counts leading zeros, the fourth normalizes and the
// fifth rounds. Subnormal inputs and results are flushed to zero with their sign, and any NaN gives the
// canonical quiet NaN.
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

  // The hidden bits of a and b are set even for a zero exponent, to keep the zero test out of the
  // multiplier. A zero product is cleared in stage 2 instead.
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};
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
  logic [WINDOW_W:0]   addend_term;

  assign addend_shifted = {mant_c, 76'd0} >> shift_c;
  assign addend_window = {1'b0, addend_shifted[99:25], addend_shifted[24] | (|addend_shifted[23:0])};

  // The sum is formed one bit wider than the window in two's complement. For a subtraction the addend is
  // inverted, so the terms add up to product - addend - 1, and the same terms plus one give product - addend.
  assign addend_term = (sign_product ^ sign_c) ? ~{1'b0, addend_window} : {1'b0, addend_window};

  // partial product tree
  // Every row is non-negative and the rows add up to less than 2^48, so no carry ever leaves bit 47 and
  // the rows left after the tree add up to the exact product.
  localparam int ROWS = 24;
  localparam int LEVELS = 5;
  localparam int PRODUCT_ROWS = 4;

  function automatic int rows_at_level(input int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Each level has its own row array, so that no array feeds itself.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int LEVEL_ROWS = rows_at_level(level);

    wire [47:0] rows [LEVEL_ROWS];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = {24'd0, mant_a & {24{mant_b[row]}}} << row;
      end
    end else begin : g_reduce
      localparam int ROWS_IN = rows_at_level(level - 1);
      localparam int GROUPS = ROWS_IN / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        wire [47:0] first;
        wire [47:0] second;
        wire [47:0] third;
        wire [47:0] majority;

        assign first = g_level[level - 1].rows[3 * group];
        assign second = g_level[level - 1].rows[3 * group + 1];
        assign third = g_level[level - 1].rows[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = {majority[46:0], 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
        assign rows[row - GROUPS] = g_level[level - 1].rows[row];
      end
    end
  end

  // stage 1
  logic [TAG_W-1:0]    tag_1;
  logic [WINDOW_W-2:0] addend_term_1;
  logic                zero_product_1;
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
    addend_term_1 <= addend_term[WINDOW_W-2:0];
    zero_product_1 <= zero_product;
    subtract_1 <= sign_product ^ sign_c;
    sign_product_1 <= sign_product;
    sign_c_1 <= sign_c;
    exp_anchor_1 <= exp_anchor;
    kind_1 <= kind;
    kind_sign_1 <= kind_sign;
  end

  // product rows, registered and placed in the window
  // Only the bits that the tree can set are registered. The ranges follow from the tree's wiring above.
  localparam int ROW_LOW [PRODUCT_ROWS] = '{0, 6, 15, 22};
  localparam int ROW_HIGH [PRODUCT_ROWS] = '{46, 38, 46, 45};

  logic [WINDOW_W:0] row_window [PRODUCT_ROWS];

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_row
    logic [ROW_HIGH[row]:ROW_LOW[row]] product_row_1;

    always_ff @(posedge gclk) begin
      product_row_1 <= g_level[LEVELS].rows[row][ROW_HIGH[row]:ROW_LOW[row]];
    end

    assign row_window[row] = zero_product_1 ? '0 : (WINDOW_W + 1)'(product_row_1) << (ROW_LOW[row] + 2);
  end

  // four rows and the addend compressed to two
  // The top two bits of the addend term are both the subtract flag, because the window's top bit is zero.
  logic [WINDOW_W:0] addend_full;
  logic [WINDOW_W:0] first_sum;
  logic [WINDOW_W:0] first_majority;
  logic [WINDOW_W:0] second_sum;
  logic [WINDOW_W:0] second_majority;
  logic [WINDOW_W:0] compressed_sum;
  logic [WINDOW_W:0] compressed_majority;
  logic [WINDOW_W:0] compressed_carry;

  assign addend_full = {subtract_1, subtract_1, addend_term_1};
  assign first_sum = row_window[0] ^ row_window[1] ^ row_window[2];
  assign first_majority = (row_window[0] & row_window[1]) | (row_window[0] & row_window[2]) | (row_window[1] & row_window[2]);
  assign second_sum = first_sum ^ {first_majority[WINDOW_W-1:0], 1'b0} ^ row_window[3];
  assign second_majority = (first_sum & {first_majority[WINDOW_W-1:0], 1'b0}) | (first_sum & row_window[3]) | ({first_majority[WINDOW_W-1:0], 1'b0} & row_window[3]);
  assign compressed_sum = second_sum ^ {second_majority[WINDOW_W-1:0], 1'b0} ^ addend_full;
  assign compressed_majority = (second_sum & {second_majority[WINDOW_W-1:0], 1'b0}) | (second_sum & addend_full) | ({second_majority[WINDOW_W-1:0], 1'b0} & addend_full);
  assign compressed_carry = {compressed_majority[WINDOW_W-1:0], 1'b0};

  // low half of the add, with and without a carry in
  localparam int LOW_W = 36;
  localparam int HIGH_W = WINDOW_W + 1 - LOW_W;
  // The product rows end at bit 49 of the window, so no carry above bit 50 is ever set.
  localparam int CARRY_TOP = 50;

  // Both halves use an explicit prefix adder. A plain + was built as a ripple whenever synthesis relaxed
  // the block's clock, and the FMA then set the block's worst path.
  localparam int ADDER_W = HIGH_W;

  function automatic logic [2*ADDER_W-1:0] compound_add(input logic [ADDER_W-1:0] x, input logic [ADDER_W-1:0] y);
    logic [ADDER_W-1:0] half_sum;
    logic [ADDER_W-1:0] carry_generate;
    logic [ADDER_W-1:0] carry_propagate;
    logic [ADDER_W-1:0] sum;
    logic [ADDER_W-1:0] sum_plus_one;

    half_sum = x ^ y;
    carry_generate = x & y;
    carry_propagate = half_sum;
    for (int distance = 1; distance < ADDER_W; distance = 2 * distance) begin
      for (int i = ADDER_W - 1; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end

    sum = half_sum ^ {carry_generate[ADDER_W-2:0], 1'b0};
    sum_plus_one = half_sum ^ {carry_generate[ADDER_W-2:0] | carry_propagate[ADDER_W-2:0], 1'b1};
    return {sum_plus_one, sum};
  endfunction

  logic [2*ADDER_W-1:0] low_sums;
  logic [LOW_W:0]       low_sum;
  logic [LOW_W:0]       low_sum_plus_one;

  assign low_sums = compound_add(ADDER_W'(compressed_sum[LOW_W-1:0]), ADDER_W'(compressed_carry[LOW_W-1:0]));
  assign low_sum = low_sums[LOW_W:0];
  assign low_sum_plus_one = low_sums[ADDER_W+LOW_W:ADDER_W];

  // stage 2
  logic [TAG_W-1:0]       tag_2;
  logic [LOW_W-1:0]       low_sum_2;
  logic [LOW_W-1:0]       low_sum_plus_one_2;
  logic                   low_carry_2;
  logic                   low_carry_plus_one_2;
  logic [HIGH_W-1:0]      high_sum_2;
  logic [CARRY_TOP:LOW_W] high_carry_2;
  logic                   subtract_2;
  logic                   sign_product_2;
  logic                   sign_c_2;
  logic signed [10:0]     exp_anchor_2;
  kind_t                  kind_2;
  logic                   kind_sign_2;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    tag_2 <= tag_1;
    low_sum_2 <= low_sum[LOW_W-1:0];
    low_sum_plus_one_2 <= low_sum_plus_one[LOW_W-1:0];
    low_carry_2 <= low_sum[LOW_W];
    low_carry_plus_one_2 <= low_sum_plus_one[LOW_W];
    high_sum_2 <= compressed_sum[WINDOW_W:LOW_W];
    high_carry_2 <= compressed_carry[CARRY_TOP:LOW_W];
    subtract_2 <= subtract_1;
    sign_product_2 <= sign_product_1;
    sign_c_2 <= sign_c_1;
    exp_anchor_2 <= exp_anchor_1;
    kind_2 <= kind_1;
    kind_sign_2 <= kind_sign_1;
  end

  // high half of the add and the magnitude
  // When product - addend is negative, the magnitude addend - product is the complement of the sum
  // without the carry in.
  logic [2*ADDER_W-1:0] high_sums;
  logic [HIGH_W-1:0]    high_sum;
  logic [HIGH_W-1:0]    high_sum_plus_one;
  logic                 negative;
  logic [WINDOW_W-1:0]  magnitude;
  logic                 sign_sum;

  assign high_sums = compound_add(high_sum_2, HIGH_W'(high_carry_2));
  assign high_sum = low_carry_2 ? high_sums[2*ADDER_W-1:ADDER_W] : high_sums[ADDER_W-1:0];
  assign high_sum_plus_one = low_carry_plus_one_2 ? high_sums[2*ADDER_W-1:ADDER_W] : high_sums[ADDER_W-1:0];
  assign negative = subtract_2 & high_sum_plus_one[HIGH_W-1];

  always_comb begin
    if (!subtract_2) begin
      magnitude = {high_sum[HIGH_W-2:0], low_sum_2};
      sign_sum = sign_product_2;
    end else if (negative) begin
      magnitude = ~{high_sum[HIGH_W-2:0], low_sum_2};
      sign_sum = sign_c_2;
    end else begin
      magnitude = {high_sum_plus_one[HIGH_W-2:0], low_sum_plus_one_2};
      sign_sum = sign_product_2;
    end
  end

  // leading zero count
  // A tree over 128 bits, with a one placed just below the window so that a zero magnitude counts 77.
  // It is written out for the same reason as the adders.
  function automatic logic [6:0] leading_zero_count(input logic [WINDOW_W-1:0] value);
    logic [127:0] padded;
    logic [127:0] block_valid;
    logic [6:0]   block_count [128];

    padded = {value, 1'b1, 50'd0};
    for (int i = 0; i < 128; i++) begin
      block_valid[i] = padded[127 - i];
      block_count[i] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        block_count[i] = block_valid[2 * i] ? block_count[2 * i] : block_count[2 * i + 1] | 7'(1 << level);
        block_valid[i] = block_valid[2 * i] | block_valid[2 * i + 1];
      end
    end
    return block_count[0];
  endfunction

  logic [6:0] leading_zeros;
  logic       exact_zero;

  assign leading_zeros = leading_zero_count(magnitude);
  assign exact_zero = magnitude == '0;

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
    magnitude_3 <= magnitude;
    leading_zeros_3 <= leading_zeros;
    exact_zero_3 <= exact_zero;
    sign_3 <= sign_sum;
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
