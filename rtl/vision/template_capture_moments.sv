// Gradient moments of one template: a = sum gx^2, b = sum gx*gy, c = sum gy^2
module template_capture_moments (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic grad_valid,
  input  logic grad_last,
  input  logic signed [7:0] grad_x,
  input  logic signed [7:0] grad_y,
  output logic complete,
  output logic [20:0] moment_a,
  output logic signed [21:0] moment_b,
  output logic [20:0] moment_c
);

  // products
  // The gradient registers hold still between takes, so the products load
  // every cycle and only the valid flag follows the take.
  logic product_valid;
  logic product_last;
  logic [14:0] product_xx;
  logic signed [15:0] product_xy;
  logic [14:0] product_yy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= grad_valid;
      product_last <= grad_last;
    end
  end

  // A square of an 8-bit signed value is at most 2^14, so 15 bits hold it.
  always_ff @(posedge clk) begin
    product_xx <= 15'(grad_x * grad_x);
    product_xy <= grad_x * grad_y;
    product_yy <= 15'(grad_y * grad_y);
  end

  // Accumulate in halves. The high half adds a cycle after the low half, with the low half's carry
  // registered between them, and complete follows the high half's last add.
  logic high_valid;
  logic high_last;
  logic carry_a;
  logic carry_b;
  logic carry_c;
  logic [3:0] high_term_a;
  logic signed [4:0] high_term_b;
  logic [3:0] high_term_c;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      high_valid <= 1'b0;
      high_last <= 1'b0;
    end else begin
      high_valid <= product_valid;
      high_last <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    high_term_a <= product_xx[14:11];
    high_term_b <= product_xy[15:11];
    high_term_c <= product_yy[14:11];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      {carry_a, moment_a[10:0]} <= '0;
      {carry_b, moment_b[10:0]} <= '0;
      {carry_c, moment_c[10:0]} <= '0;
    end else if (product_valid) begin
      {carry_a, moment_a[10:0]} <= {1'b0, moment_a[10:0]} + {1'b0, product_xx[10:0]};
      {carry_b, moment_b[10:0]} <= {1'b0, moment_b[10:0]} + {1'b0, product_xy[10:0]};
      {carry_c, moment_c[10:0]} <= {1'b0, moment_c[10:0]} + {1'b0, product_yy[10:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      moment_a[20:11] <= '0;
      moment_b[21:11] <= '0;
      moment_c[20:11] <= '0;
    end else if (high_valid) begin
      moment_a[20:11] <= moment_a[20:11] + 10'(high_term_a) + 10'(carry_a);
      moment_b[21:11] <= moment_b[21:11] + {{6{high_term_b[4]}}, high_term_b} + 11'(carry_b);
      moment_c[20:11] <= moment_c[20:11] + 10'(high_term_c) + 10'(carry_c);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      complete <= 1'b0;
    end else if (high_last) begin
      complete <= 1'b1;
    end
  end

endmodule
