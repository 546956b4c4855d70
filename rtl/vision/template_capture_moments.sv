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

  // accumulate
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      moment_a <= '0;
      moment_b <= '0;
      moment_c <= '0;
    end else if (product_valid) begin
      moment_a <= moment_a + 21'(product_xx);
      moment_b <= moment_b + 22'(product_xy);
      moment_c <= moment_c + 21'(product_yy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      complete <= 1'b0;
    end else if (product_last) begin
      complete <= 1'b1;
    end
  end

endmodule
