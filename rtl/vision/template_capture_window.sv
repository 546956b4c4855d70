// Capture window match, two-row line delay and central differences
//
// Window pixels enter a 20-deep shift chain in stream order. When window
// pixel (r, w) arrives, the chain holds row r-1 complete and row r-2 from
// column w on, so template pixel (r-1, w) is formed from the chain and the
// new pixel. The chain and the gradient registers sit on the engine's gated
// clock, which ticks only for a taken pixel, so they need no load enable.
module template_capture_window (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic abandon,

  input  logic px_valid,
  input  logic [1:0] px_cam,
  input  logic [1:0] px_frame,
  input  logic [9:0] px_row,
  input  logic [10:0] px_col,
  input  logic [9:0] px_data,
  input  logic px_sol,
  input  logic px_masked_sol,

  input  logic [1:0] camera,
  input  logic [1:0] frame,
  input  logic [9:0] row_first,
  input  logic [10:0] column_first,
  input  logic waiting,
  input  logic capturing,

  output logic start,
  output logic start_masked,
  output logic take,
  output logic grad_valid,
  output logic grad_last,
  output logic row_done,
  output logic [2:0] row_index,
  output logic [7:0] grad_t,
  output logic [7:0] grad_x,
  output logic [7:0] grad_y
);

  // window compare
  logic [9:0] row_offset;
  logic [10:0] column_offset;

  assign row_offset = px_row - row_first;
  assign column_offset = px_col - column_first;

  logic match_stream;
  logic match_masked;
  logic match_row;
  logic match_column;
  logic match_sol;
  logic [3:0] match_row_offset;
  logic [3:0] match_column_offset;
  logic [9:0] match_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_stream <= 1'b0;
      match_masked <= 1'b0;
    end else begin
      match_stream <= px_valid && (px_cam == camera) && (px_frame == frame);
      match_masked <= px_masked_sol && (px_cam == camera) && (px_frame == frame);
    end
  end

  always_ff @(posedge clk) begin
    match_row <= (row_offset < 10'd10);
    match_column <= (column_offset < 11'd10);
    match_sol <= px_sol;
    match_row_offset <= row_offset[3:0];
    match_column_offset <= column_offset[3:0];
    match_data <= px_data;
  end

  // take decision
  logic template_pixel;

  assign start = waiting && match_stream && match_sol && match_row && (match_row_offset == 4'd0);
  assign start_masked = waiting && match_masked && match_row && (match_row_offset == 4'd0);
  assign take = (capturing || start) && match_stream && match_row && match_column;
  assign template_pixel = (match_row_offset >= 4'd2) && (match_column_offset >= 4'd1) && (match_column_offset <= 4'd8);

  // line delay
  logic [9:0] chain [20];

  always_ff @(posedge gclk) begin
    chain[0] <= match_data;
    for (int i = 1; i < 20; i++) begin
      chain[i] <= chain[i-1];
    end
  end

  // central differences
  logic signed [10:0] difference_x;
  logic signed [10:0] difference_y;

  assign difference_x = $signed({1'b0, chain[8]}) - $signed({1'b0, chain[10]});
  assign difference_y = $signed({1'b0, match_data}) - $signed({1'b0, chain[19]});

  // The arithmetic shift by three is the top eight bits of the difference.
  always_ff @(posedge gclk) begin
    grad_t <= chain[9][9:2];
    grad_x <= difference_x[10:3];
    grad_y <= difference_y[10:3];
  end

  // flags for the cycle after a take
  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      grad_valid <= 1'b0;
      grad_last <= 1'b0;
      row_done <= 1'b0;
    end else begin
      grad_valid <= take && template_pixel;
      grad_last <= take && (match_column_offset == 4'd8) && (match_row_offset == 4'd9);
      row_done <= take && (match_column_offset == 4'd9) && (match_row_offset >= 4'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      row_index <= 3'(match_row_offset - 4'd2);
    end
  end

endmodule
